Taurage-ICC integration
=======================

Taurage-ICC is handed over as one hardened block, ``icc_top``, which holds
eight instances of the hardened bank ``icc_bank``. There is one block per
DDR5-6400 channel. This page tells you what you receive and how to connect,
power, clock, start and test the block. Its ports and registers are specified
in the interface specification, and the plan behind the figures below is in
the specification.

Handover
--------

.. list-table::
   :header-rows: 1

   * - view
     - ``icc_bank``
     - ``icc_top``
   * - GDS
     - routed layout
     - routed layout with the banks' GDS in place
   * - LEF
     - abstract written after routing
     - not written yet
   * - Liberty
     - one timing view per corner (slow, typical, fast), each written with
       its own corner alone
     - not written yet
   * - netlist
     - final netlist without fillers and taps
     - final netlist without fillers and taps
   * - SPEF
     - slow and fast corners, from sign-off
     - slow and fast corners, from sign-off, which has not run yet
   * - SDC
     - functional and shift modes in one file, chosen by ``SIGNOFF_MODE``
     - functional and shift modes in one file, chosen by ``SIGNOFF_MODE``

The SRAMs are the placeholder macros of the ASAP7 platform (``fakeram_256x128``
and ``fakeram7_64x21``). They have no layout of their own, so their cells are
empty in the GDS, and their Liberty is a typical view that is read at every
corner. Timing and power figures that rest on them are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period or length
     - notes
   * - ``clk``
     - 1.25 ns
     - the memory controller's quarter-rate clock
   * - ``reg_clk``
     - 10 ns
     - asynchronous to ``clk``
   * - ``rst_n``
     - interface specification, section Resets
     - asserted asynchronously, released through a synchronizer in the top
       and in each bank
   * - ``reg_rst_n``
     - interface specification, section Resets
     - asserted asynchronously, released through synchronizers in both domains

Both clocks must run while a reset is asserted, because the minimum lengths are
counted in clock cycles and the resets are released through synchronizers. The
two resets may be released in either order. A register access whose ``reg_req``
rises after both have ended is performed normally. The effect of each reset
alone is in the interface specification, section Resets.

Start-up
--------

1. Start ``clk`` and ``reg_clk`` with ``scan_en`` and ``test_mode`` at 0.
2. Assert ``rst_n`` and ``reg_rst_n`` for their minimum lengths and release
   them.
3. Follow the interface specification, section Start-up: wait for
   ``STATUS.INIT_DONE``, let the DRAM and MAC links drain, write
   ``DRAM_BASE``, initialize the tree in DRAM, set ``ROOT_CLEAR`` and then
   ``ENABLE``.

Counter requests are refused until ``ENABLE`` is set. The root holds no valid
counters until ``ROOT_CLEAR`` has been written, so ``ENABLE`` must not be set
before it.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are the M7 straps over
the whole die, and your grid connects to them from above. Each bank's supply
pins are its M6 straps, which the top's M7 straps join, so the banks need no
connection of their own. The static IR-drop limit per rail is spent inside the
block, shared between the bank and the top. The straps and the shares are
given in the specification, section Power.

Pins
----

In the trial placement of 2026-12-25 the die is 652.75 x 296.73 um. It grows
with the bank's outline (specification, section Floorplan). ``clk`` is on M5 at
the south edge, 5 um from the southwest corner, where the clock spine should
end.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - counter request and response, register port, ``reg_clk``, ``rst_n``,
       ``reg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south
     - ``clk``, then node fetch and fill, MAC request and result between 7 um
       and 77.84 um from the southwest corner
   * - north
     - re-encryption request, within 77.84 um of the northwest corner
   * - east
     - none

Horizontal pins are on M4 and M6, vertical pins on M3 and M5. Signals route on
M2 to M7 inside the block.

Timing at the ports
-------------------

Every port is registered next to its pin behind a buffer. The budgets below
are the delays outside the block, counted from the mean clock arrival at the
block's registers, with 40 ps of setup and 8 ps of hold uncertainty, 5% OCV, a
BUFx4 driving every input and 4 fF on every output. The minimum delay outside
is 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``cnt_*``
     - ``clk``
     - 500 ps
   * - ``dram_*``
     - ``clk``
     - 625 ps
   * - ``mac_*``
     - ``clk``
     - 560 ps
   * - ``reenc_*``
     - ``clk``
     - 680 ps
   * - ``reg_*``
     - ``reg_clk``
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period, 500 ps in functional timing and 4 ns while shifting

The resets carry one core period from the port to their synchronizers and no
hold check. The register port crossing is bounded inside the block.

Scan
----

The block has 17 scan chains. Chains 0 to 15 each run through a share of the
top's core flops and then through one bank chain, and are clocked by ``clk``.
Chain 16 holds the register domain and is clocked by ``reg_clk``. Shift both
clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` holds
every reset synchronizer released, so the control registers are under scan
control. The chains invert between flops, because the kit's scan flop has only
an inverted output. Synchronizer stages are not on the chains.

Open items
----------

Both partitions are signed off. The README gives the sign-off status, the run
behind each figure and the items that stay open. These points remain.

* The top's clock trunk reaches the bank clock pins at about 355 ps, over the
  plan's share of 340 ps. The insertion from the clock port to every flop and
  SRAM, measured flat, is 546 ps at most with 42 ps of skew, inside the
  requirement's 600 ps and 100 ps.
* The SRAM views are the same at every corner, so timing and IR-drop figures
  of SRAM paths are estimates.
