Second pass: both levels signed off
===================================

This pass rebuilt both levels from synthesis with ``FILL_ENTRIES`` = 5, the
scan-enable repair and the drain of the write-back register in a free issue
slot, and ran the whole sign-off of the bank and then of the top, each with
``--record``, followed by the project's own scripts.

Changes since the first pass
----------------------------

The first pass failed the bank's electrical check on 39 scan-enable pins at
0.340 ns against 0.32 ns. The flow reads the SDC in the functional mode, where
``scan_en`` is held by case analysis, and the timer then gives that net no
slew, so every repair skipped its tree. Repair now frees ``scan_en`` and
``test_mode`` for the repair alone, with a 10% slew margin after global route.
The worst extracted SE slew fell from 0.347 ns to 0.258 ns.

A new testbench case sent twelve writes to one leaf right after a write to
another leaf and saw one idle response cycle in each burst, the slot that the
drain of the displaced node took::

   BENCH FAIL 2 idle response cycles in back-to-back writes to one leaf

The drain now waits for a slot that no ready request wants, which is the
order that the bank pipeline model already assumed. All twelve runs pass and
``same_node_bubbles`` is 0.

The top's configuration gained the crossing entries of the register port and
the resets, an allowance for the unread byte offset, and the banks' scan
inputs as inserted pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``icc_bank``
     - ``icc_top``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow corner
     - +0.114 ns
     - +0.032 ns
   * - hold slack, fast corner
     - +0.009 ns
     - +0.011 ns
   * - clock latency and skew of the level's own registers
     - 183 ps, 22.0 ps
     - 505 ps, 17.6 ps
   * - static IR drop
     - 0.60% (share 1.5%)
     - 0.76% (share 1.0%)
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - cells from synthesis
     - 23,007
     - 16,512 of its own, 200,517 with the banks
   * - die
     - 139.536 x 139.320 um
     - 662.256 x 301.050 um
   * - utilisation after routing
     - 54.6%
     - 81.0%
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 93.3%, 95.0%
   * - line and branch coverage
     - 100%, 99.6%
     - 99.8%, 99.2%
   * - power at the workload, typical corner
     - 29.0 mW
     - 236.2 mW

Sign-off's last lines::

   SIGNOFF PASS icc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS icc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own scripts::

   scan_shift: PASS, 2 chains shift all 6458 scan flops
   scan_shift: PASS, 17 chains shift all 56988 scan flops
   scan-fixture: the broken chain was rejected, as it must be
   vt_share: PASS, icc_bank SLVT 1.8% of 27447 cells, limit 25%
   vt_share: PASS, icc_top SLVT 7.6% of 27663 cells, limit 25%
   utilization: icc_bank 54.6%, icc_top 81.0% (cells, taps and macros over the core)
   flat_timing: func  slow worst setup slack 21.0 ps, worst hold slack 26.4 ps
   flat_timing: func  fast worst setup slack 266.9 ps, worst hold slack 4.5 ps
   flat_timing: func  slow u_bank3/rsp_data[*] setup slack 107.6 ps, u_bank7/rsp_data[*] 108.9 ps
   flat_timing: PASS, both modes meet setup and hold at both corners
   flat_clock: insertion min 504.4 ps, max 546.3 ps, skew 42.0 ps
   flat_clock: PASS, insertion at most 600 ps and skew at most 100 ps at the slow corner

The bank's own insertion script reads 203.9 to 218.4 ps with 14.4 ps of skew
on the clock-tree database, inside the bank's share of 250 ps and 40 ps. The
top's trunk reaches the bank clock pins at 352.6 to 354.9 ps, 2.3 ps apart,
which is over the plan's share of 340 ps. The bank's outline grew with the
fifth entry and lengthened the trunk. The flat figures meet the requirement,
so the share stays listed as an open item of the project's own checks.

The SRAM paths are estimates, because the kit's SRAM views are the same at
every corner. LVS traced metal and vias to the cells' pins and extracted no
device, since the kit has no LVS deck for ASAP7.

.. image:: img/bank_final.png
   :width: 300

.. image:: img/top_final_small.png
   :width: 600
