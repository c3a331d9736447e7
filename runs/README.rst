Runs
====

One row per run that decided something. Slacks are at the slow corner for
setup and at the fast corner for hold. Overflow is the global router's, in
gcell edges over real capacity. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `Trial placement <2026-12-25-trial-placement.rst>`_, 4 entries
     - ``icc_bank``
     - global placement
     - +0.135 ns
     - 0
     -
     -
     -
     - 18,754 um2
   * - same, one OR at the channel mouth
     - ``icc_top``
     - global route
     - -0.264 ns
     - -11.2 ns
     -
     - 651 edges, 1,487 tracks
     -
     - 193,691 um2
   * - same, OR per column
     - ``icc_top``
     - global route
     - +0.030 ns
     - 0
     -
     - 0
     -
     - 193,691 um2
   * - `Bank sign-off 1 <2026-12-25-bank-signoff-1.rst>`_, 4 entries
     - ``icc_bank``
     - whole sign-off, OPEN
     - +0.138 ns
     - 0
     - +0.006 ns
     - 0
     - 0
     - 18,754 um2
   * - `First pass <2026-12-25-first-pass.rst>`_, 5 entries
     - ``icc_bank``
     - whole sign-off, FAIL (slew)
     - +0.124 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same, on the 4-entry bank
     - ``icc_top``
     - route, partial sign-off
     - +0.024 ns
     - 0
     - +0.010 ns
     - 0
     - 0
     - 193,691 um2
   * - `Second pass <2026-12-25-second-pass.rst>`_
     - ``icc_bank``
     - whole sign-off, PASS
     - +0.114 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``
     - whole sign-off, PASS
     - +0.032 ns
     - 0
     - +0.011 ns
     - 0
     - 0
     - 199,372 um2
   * - `Concurrent misses <2026-12-26-concurrent-misses.rst>`_, RTL 4a3775c
     - ``icc_top``
     - route, partial sign-off
     - +0.019 ns
     - 0
     - +0.010 ns
     - 0
     - 0
     - 199,372 um2
   * - same, final revision, first layout
     - ``icc_top`` final
     - route
     - +0.024 ns
     - 0
     -
     - 0
     -
     - 199,372 um2
   * - `make signoff, first clean run <2026-12-26-make-signoff-1.rst>`_, 2120488
     - ``icc_bank``
     - whole sign-off, PASS
     - +0.114 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``
     - whole sign-off, PASS
     - +0.049 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top`` final
     - whole sign-off, stopped after FAIL (frozen pins)
     -
     -
     -
     -
     -
     - 199,372 um2
   * - `Release run <2026-12-26-release-1.0.rst>`_, 15fa6a4
     - ``icc_bank``
     - whole sign-off and release bars, PASS
     - +0.114 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``
     - whole sign-off and release bars, PASS
     - +0.049 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 199,372 um2
   * - same, after 019b5ad and be177b5
     - ``icc_top`` final
     - whole sign-off, PASS; flat timing -0.1 ps
     - +0.024 ns
     - 0
     - +0.010 ns
     - 0
     - 0
     - 199,372 um2
   * - `Final revision: ECO stage <2026-12-26-final-eco.rst>`_, 9c2d25d on the release build of be177b5
     - ``icc_top`` final
     - ECO, partial sign-off (slack and electrical passed); flat timing +43.7 ps
     - +0.052 ns
     - 0
     - +0.010 ns
     - 0
     -
     - 199,372 um2
   * - `Release run 2 <2026-12-26-release-2.rst>`_, b1e403c
     - ``icc_bank``
     - whole sign-off and release bars, PASS
     - +0.114 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``
     - whole sign-off and release bars, PASS
     - +0.049 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top`` final
     - whole sign-off and release bars, PASS
     - +0.052 ns
     - 0
     - +0.010 ns
     - 0
     - 0
     - 199,372 um2

   * - `Release 1.1 ECO <2026-12-26-release-1-1-eco.rst>`_, development build
     - ``icc_bank`` with spares
     - whole sign-off, PASS, frozen against 1.0
     - +0.114 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``, base 1.1
     - whole sign-off, PASS, frozen against 1.0
     - +0.047 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top``, final 1.1
     - whole sign-off, PASS, frozen against 1.0
     - +0.044 ns
     - 0
     - +0.010 ns
     - 0
     - 0
     - 199,372 um2
   * - same, the base's cone copy on the final (not kept)
     - ``icc_top``, final 1.1
     - ECO stage, routed with violations
     - -0.098 ns
     - -8.06 ns
     - +0.008 ns
     -
     - 5,428 router markers
     - 199,372 um2

   * - `Release run 3 <2026-12-26-release-3.rst>`_, 01eac93
     - ``icc_bank`` with spares
     - make signoff, whole sign-off and release bars, PASS
     - +0.114 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``, base 1.1
     - make signoff, whole sign-off and release bars, PASS
     - +0.047 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top``, final 1.1
     - make signoff, whole sign-off and release bars, PASS
     - +0.044 ns
     - 0
     - +0.010 ns
     - 0
     - 0
     - 199,372 um2
   * - `Release 1.2 ECO <2026-12-27-release-1-2-eco.rst>`_, development build
     - ``icc_top``, base 1.2
     - metal-only ECO, sign-off without the function groups, PASS
     - +0.047 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top``, final 1.2
     - the same; power and drop could not build the testbench of that day
     - +0.044 ns
     - 0
     - +0.010 ns
     - 0
     - 0
     - 199,372 um2
   * - `Release run 4 <2026-12-27-release-4.rst>`_, d4b3785
     - ``icc_bank`` with spares, unchanged from 1.1
     - make signoff, whole sign-off and release bars, PASS
     - +0.114 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``, base 1.2
     - make signoff, whole sign-off and release bars, PASS
     - +0.047 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top``, final 1.2
     - make signoff, whole sign-off and release bars (run later), PASS
     - +0.044 ns
     - 0
     - +0.010 ns
     - 0
     - 0
     - 199,372 um2
   * - `900 MHz timing study <2026-12-27-study-900.rst>`_, routed 1.2 at 1.111 ns
     - ``icc_bank``, 1.1 bank
     - routed database timed again
     - -0.021 ns
     - -0.098 ns
     - +0.010 ns
     -
     -
     - 19,440 um2
   * - same
     - flat, base 1.2
     - routed databases timed again
     - -0.084 ns
     - -9.97 ns
     - +0.002 ns
     -
     -
     - 199,372 um2
   * - same
     - flat, final 1.2
     - routed databases timed again
     - -0.092 ns
     - -9.26 ns
     - +0.004 ns
     -
     -
     - 199,372 um2
   * - same, placed trial at 1.111 ns
     - ``icc_bank``
     - placement with repair
     - +0.050 ns
     - 0
     -
     -
     -
     - 19,440 um2
   * - same
     - ``icc_top``, base 1.2
     - placement with repair
     - +0.007 ns
     - 0
     -
     -
     -
     - 199,372 um2
   * - `900 MHz grade bank <2026-12-27-grade900-bank.rst>`_, at 1.111 ns
     - ``icc_bank``
     - whole sign-off, FAIL (record only)
     - +0.099 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - `900 MHz grade top <2026-12-27-grade900-top.rst>`_
     - ``icc_top``, base
     - routed, ECO and views
     - +0.012 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top``, final
     - routed, ECO and views
     - +0.021 ns
     - 0
     - +0.007 ns
     - 0
     - 0
     - 199,372 um2
   * - `Release run 5 <2026-12-27-release-5.rst>`_, 53d36de, 900 MHz grade
     - ``icc_bank``
     - make signoff, whole sign-off, PASS
     - +0.099 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``, base
     - make signoff, whole sign-off, FAIL (faults: disk full); repeated, PASS
     - +0.024 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top``, final
     - make signoff, whole sign-off, PASS
     - +0.026 ns
     - 0
     - +0.010 ns
     - 0
     - 0
     - 199,372 um2
   * - `Release run 6 <2026-12-28-release-6.rst>`_, dc3b47c, 10ce809 and 168c815, register port mend
     - ``icc_bank``
     - make signoff, whole sign-off, PASS
     - +0.099 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``, base
     - make signoff, whole sign-off, FAIL (faults: one fault command's patch path); repeated at 168c815, PASS
     - +0.018 ns
     - 0
     - +0.005 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top``, final
     - make signoff, whole sign-off, PASS
     - +0.017 ns
     - 0
     - +0.008 ns
     - 0
     - 0
     - 199,372 um2
   * - `Release run 7 <2026-12-28-release-7.rst>`_, 2533212, release 2.0 (ID 0x1CC0_0200 and 0x1CC0_0201)
     - ``icc_bank``
     - make signoff layout; whole sign-off PASS; release bars PASS
     - +0.099 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 19,440 um2
   * - same
     - ``icc_top``, base
     - whole sign-off PASS; release bars PASS, 32 checks
     - +0.013 ns
     - 0
     - +0.008 ns
     - 0
     - 0
     - 199,372 um2
   * - same
     - ``icc_top``, final
     - whole sign-off PASS; release bars PASS (first run FAIL, faults: disk full; repeated)
     - +0.019 ns
     - 0
     - +0.007 ns
     - 0
     - 0
     - 199,372 um2

The run record `Release 1.2 bench at other core periods
<2026-12-27-bench-periods.rst>`_ holds testbench and sign-off function runs
alone, with no layout, so it has no row.

The pictures in ``img/`` are the flow's pictures (``flow/picture.tcl``, in
``build/LEVEL/final.png``) scaled down for the repository with ImageMagick,
``convert final.png -resize 1200x -colors 64`` (500 wide for a bank). The
pictures of used spares (``img/*_spares_12.png``) are
``scripts/picture_eco.py``'s, as written.
The grade tops' pictures (``img/grade900*_top.png``, ``img/release5_top_*.png`` to ``img/release7_top_*.png``) are drawn at that size by
``flow/grade900/top/picture.tcl``, with the supply nets hidden.
