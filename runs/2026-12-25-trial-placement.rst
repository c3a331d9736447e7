Trial placement of both levels at 1.25 ns
=========================================

This run took both levels from synthesis to global placement on the first
floorplans, with scan flops swapped in, chains stitched, 5% derates and the
uncertainty in, and then ran a global route of the top (``make -f
flow/flow.mk flow``). It used ``FILL_ENTRIES`` = 4, before the entry count was
chosen.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - registers
   * - ``icc_bank`` (4 entries)
     - 21,117
     - 5,766
   * - ``icc_top`` (own logic)
     - 16,148
     - 5,334

The bank was then synthesized with 5 and 6 entries: 23,448 and 26,193 cells.
Five entries come nearest the planned 24,000, so ``FILL_ENTRIES`` was set to
5. Each entry costs about 2,400 to 2,700 cells, against the plan's 1,300,
because an entry holds a 512-bit buffer with its shift logic and a four-deep
waiting list.

Floorplans
----------

The bank's core is sized for 52% from 3,541.1 um2 of cells (every flop at its
scan flop's area) and 5,864.8 um2 of SRAM, which gives 18,088 um2 and a core
of 134.57 x 135.00 um (51.8%). The top's die is 652.75 x 296.73 um (2.2:1),
with an 11.88 um channel and an 83.84 um west region.

.. image:: img/trial_bank_place.png
   :width: 300

Global route of the top
-----------------------

The first global route of the top overflowed in the channel. The RTL gathered
the eight banks' RSP and NODE buses with one OR at the channel mouth, so every
bank's copy of each bus ran the length of the channel.

.. list-table::
   :header-rows: 1

   * - channel figure
     - one OR at the mouth
     - OR per column
   * - nets crossing the mouth and the three column gaps
     - 503, 662, 793, 459
     - 460, 343, 323, 303
   * - congested gcell edges in the channel
     - 651
     - 0
   * - tracks over capacity in the channel
     - 1,487
     - 0
   * - worst setup slack after global route (slow corner)
     - -0.264 ns
     - +0.030 ns
   * - total negative slack
     - -11.2 ns
     - 0

The channel has 742 raw horizontal tracks on M2, M4 and M6. The fix gathers
column by column: each column ORs its two banks into the sum from further
east (``icc_gather_column``, kept apart in synthesis), so the channel carries
one copy of each bus. After it the router's layer table reads 0 overflow on
every layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1708478        132323            7.75%             0 /  0 /  0
   M4             1535468        174195           11.34%             0 /  0 /  0
   M6             1006723         96911            9.63%             0 /  0 /  0
   Total         12287623        656623            5.34%             0 /  0 /  0
   channel: 0 congested gcell edges, 0 tracks over capacity

.. image:: img/trial_top_place_before_gather.png
   :width: 600

The picture shows the top placed before the fix, with the west region and the
banks in two rows.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - worst setup slack
     - TNS
     - worst path
   * - ``icc_bank``
     - global placement
     - +0.135 ns
     - 0
     - ``grant_q`` to ``rsp_valid``
   * - ``icc_top``
     - global placement
     - +0.101 ns
     - 0
     - walk tracker child count to node address (a ripple carry)
   * - ``icc_top``
     - global route
     - +0.030 ns
     - 0
     -

Both levels are inside the 5% target (-0.06 ns) at the slow corner. The top
was timed with the placed bank's slow timing view, so hold at the bank pins
was not judged in this run.
