First whole sign-off of the bank
================================

The bank (``FILL_ENTRIES`` = 4) was taken through the clock tree, routing,
fill and GDS, and ``signoff run signoff/icc_bank.toml`` was run whole, three
times, in both modes.

The first run failed two checks::

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage2 (clk)
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 102 ports meet logic with no buffer or pad between: cnt_credit, fill_valid, init_done, ...

The reset input is asynchronous by the specification and reaches only the
bank's reset synchronizer, so it was listed as a reset crossing. The ports
met logic directly, so placement now buffers every port. The third run passed
every check but the record of figures, which is written by the first accepted
run with ``--record``::

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      (26 of 30 and 14 of 20 required) 93.3% and 90.0%
   SIGNOFF OPEN icc_bank

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.138 ns
   * - hold slack, fast corner
     - +0.006 ns
   * - clock latency, slow corner
     - 172 ps (bank share 250 ps)
   * - clock skew
     - 16 ps (bank share 40 ps)
   * - static IR drop
     - 0.60% (bank share 1.5%)
   * - router violations, DRC
     - 0, 0
   * - utilisation after routing
     - 54.1%
   * - cells (logic)
     - 21,105
   * - power at the workload (typical corner)
     - 28.7 mW, of which 25.5 mW is the SRAMs' stated load
   * - line and branch coverage
     - 100%, 99.6%

The SRAM timing is an estimate, because the kit's SRAM views are the same at
every corner. The kit has no LVS deck for ASAP7, so LVS traced metal and vias
to the cells' pins and extracted no device.

.. image:: img/bank_fe4_final.png
   :width: 300

This database was superseded when ``FILL_ENTRIES`` was set to 5.
