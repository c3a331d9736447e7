First pass to GDS at both levels
================================

This pass took the bank with ``FILL_ENTRIES`` = 5 through the clock tree,
routing, fill, GDS and a whole sign-off run, and took the top, still on the
bank with four entries, to GDS and part of a sign-off run, which was stopped
in DRC once the bank's outline had changed.

Bank
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
   * - placement
     - +0.128 ns
     - 0
     - +5.1 ps
   * - clock tree
     - +0.096 ns
     - 0
     - +10.0 ps
   * - global route
     - +0.072 ns
     - 0
     - +5.2 ps
   * - after repair
     - +0.073 ns
     - 0
     - +9.8 ps
   * - detailed route
     - +0.099 ns
     - 0
     - +8.9 ps
   * - sign-off, slow / fast corner
     - +0.124 ns
     -
     - +8.9 ps

The clock tree keeps the SRAM clock pins on the register tree. Taking them
off before the tree, as first planned, left the data SRAMs 100 um or more
from the nearest free branch and raised the skew to 48.6 ps. With them left
on, the tree builder gave each SRAM its own leaf buffer at the depth of the
registers. The project's insertion script reads, at the slow corner from the
bank's clock pin:

.. list-table::
   :header-rows: 1

   * - database
     - insertion
     - skew
   * - after the clock tree
     - 196.7 to 212.3 ps
     - 15.6 ps
   * - final, extracted
     - 187.8 to 209.3 ps
     - 21.5 ps

Both are inside the bank's share of 250 ps and 40 ps. Global routing left no
edge over its real track count (57 gcell edges over the 25% derated
capacity), and the router left no violation.

The sign-off run failed one check::

   FAIL  electrical
         fail slew/func/SS: 39 pins over; worst u_output.u_response_queue.storage[3][89]$_DFFE_PP_/SE 0.3404 ns (at most 0.32)
         fail slew/shift/SS: 39 pins over; worst ...storage[3][89]$_DFFE_PP_/SE 0.3404 ns (at most 0.32)
   PASS  slack        setup +0.124 ns (SS), hold +0.009 ns (FF)
   PASS  clocks       latency 180 ps, skew 18.6 ps, clock slew 33 ps
   PASS  mutants      27 of 30 and 18 of 20 caught
   PASS  coverage     lines 100%, branches 99.6%
   PASS  gatesim, equiv, rtl, drc, lvs, ir (0.60%), routing

The scan enable reaches 6,460 scan flops, and its tree lost its margin once
the bank grew to five entries. Freeing ``scan_en`` from case analysis before
repair changed nothing. The die is 139.54 x 139.32 um, with 23,436 cells
from synthesis and 27,810 placed, at 52.1% utilization at the floorplan and
54.8% after routing.

.. image:: img/bank_fe5_final.png
   :width: 300

Top
---

The top's trunk runs on M6 along the channel and reaches the bank clock pins
at 329.1 to 345.3 ps after routing, 16.2 ps apart. That is 5 ps over the
plan's share of 340 ps, with 250 ps left in the bank's share that the bank
uses only up to 212 ps, so the requirement of 600 ps from the port holds. A
hand-built balanced trunk put all eight pins within 1.7 ps but at 374 ps, and
left the gated top registers unbalanced, so it was dropped.

The first detailed route left 145 violations beside the north banks' pins,
where the channel's M5 straps met the bank edges. Ending the straps 0.54 um
short of the banks cleared them. The partial sign-off run (stopped in DRC)
showed:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, hold
     - +0.024 ns, +0.010 ns
   * - structure, unread inputs
     - ``cnt_req_data[5:0]``, the byte offset that the specification leaves unread
   * - crossings with no entry
     - 655 in 10 groups
   * - slew at the slow corner
     - 34 pins over, worst 0.340 ns (limit 0.32)
   * - equivalence of bank inputs
     - 16 ``u_bank*/scan_in`` pins, driven by the scan stitching

Each stands in the pending list until the next pass.
