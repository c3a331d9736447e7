Release run 6: the register port mend, 900 MHz grade laid out again
===================================================================

Three faults of the register port crossing and of the top's constraints,
shared by both revisions of releases 1.0 to 1.2 and by the 900 MHz grade's
sources (design review R8-1 to R8-3), were mended in the grade's sources and
constraints. Both grade tops were then laid out again from RTL by one ``make
signoff`` on a clean checkout, and every level was signed off. The bank's
RTL, scripts and layout did not change.

Causes and fixes
----------------

**A write in flight at a core reset was lost.** ``icc_reg_port`` performed an
access at the first core edge after the request was synchronized, long before
its acknowledge had crossed back to ``reg_ack``. A core reset between that
edge and the rise of ``reg_ack`` cleared the written register, while neither
``state_q`` nor ``ack_core_q`` saw the reset, so ``reg_ack`` still rose and
nothing performed the write again. Now a core reset clears the register
side's arming flop ``armed_q`` at once, through ``u_core_reset_reg``, a new
synchronizer of ``rst_n`` on ``reg_clk``, and ``reg_ack`` can rise only while
it is set. The core withdraws its acknowledge on a core reset and performs
the access again after the reset, unless ``reg_ack`` has risen, which drops
the request that the core sees (``pending_q``).

**The access strobe was combinational on asynchronously asserted resets.**
``access = (state_q == READY) && request_sync && core_rst_n`` could be cut by
either reset between edges while it loaded flops that only the other reset
clears. The strobe is now one flop with no reset (``access_q``), and the
crossing's synchronizers have no clear, so its inputs move only at edges of
``clk``. The core performs an access one edge later than before.

**Chain 16's ports were never checked for hold.** Every ``scan_in`` and
``scan_out`` was referenced to ``clk`` while chain 16 runs through the
``reg_clk`` flops, and the clock-wide exceptions between the two clocks
dropped the hold check of ``scan_in[16]`` and ``scan_out[16]``. Both ports are
now timed on ``reg_clk`` with 40% of its period, and the exceptions start at
the handshake's registers alone.

The testbench of the grade is the locked 1.2 testbench of each revision with
one patch (``eco/grade900_bench.patch``, ``eco/grade900_bench_final.patch``),
which adds a sweep of register writes across core resets, run alone as
``reg_reset`` and as the last phase of ``reset_core``. The first version of
the sweep lowered ``reg_req`` as soon as ``reg_ack`` rose, and the fault
``request_kept`` (the request not dropped when ``reg_ack`` rises) passed it;
trials that hold ``reg_req`` up to ten ``reg_clk`` cycles past ``reg_ack``
were added, and the fault now fails it in both revisions.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - check
     - before the mend
     - after
   * - register-write sweep, base at 1.111 ns (``DRAM_BASE``)
     - 24 of 35 writes acknowledged after ``rst_n`` fell lost, ``reg_ack``
       rose in the reset in 8 trials
     - 132 trials, 0 wrong, no ``reg_ack`` in a reset
   * - the same, final (``KEY_WAYS``, ``GROUP_MISS`` too)
     - 24 of 35 lost for each kind
     - 220 trials, 0 wrong
   * - ``make grade900-strobe-resets``
     - FAIL, 8 of 8 registers loaded through the strobe not cleared by
       every reset that can cut it (release 1.2's sources, the fixture)
     - PASS, the strobe is cut by no reset (9 registers in the base, 11 in
       the final)
   * - hold of ``scan_in[16]`` in shift mode, FF
     - not checked (the exceptions dropped it)
     - base +5.5 ps, final +7.6 ps
   * - hold of ``scan_out[16]`` in shift mode, FF
     - not checked
     - base +80.6 ps, final +131.4 ps

Sign-off's faults of both tops plant the unmended port (the mend's patch
reversed) and three faults of the mended port. Each made a run fail::

   register_port_unmended: core resets across DRAM_BASE writes: 24 of the 35 writes acknowledged after rst_n fell were lost or read back wrong after the clear
   armed_kept:             core resets across DRAM_BASE writes: 1 of the 35 writes acknowledged after rst_n fell were lost or read back wrong after the clear
   acknowledge_kept:       no reg_ack for the DRAM_BASE write of 93e7f077 in a core reset trial
   request_kept:           core resets across DRAM_BASE writes: 2 of the 4 writes held past reg_ack were not cleared by the reset or broke the handshake

The strobe check on release 1.2's sources (the fixture) and on the grade's::

   u_reg_file.dram_base                        32  EN           rst_n                  FAIL, not cleared by reg_rst_n
   u_reg_port.state_q                           2  D,EN         reg_rst_n              FAIL, not cleared by rst_n
   strobe_resets: FAIL: 8 of 8 registers loaded through u_reg_port.access are not cleared by every reset that can cut it (2.9 s)
   strobe_resets: resets that can cut the strobe: none
   strobe_resets: PASS: 9 registers loaded through u_reg_port.access, each cleared by every reset that can cut it (2.4 s)

The run
-------

``make signoff`` ran on a clean checkout of ``dc3b47c`` with ``build/`` a link
to an empty folder, from 06:26 to 09:16 (170 minutes), beside CI runs on clones of the same and later commits. It
laid out and signed off the bank (``icc_bank_900``, to 06:53), laid out the
base top and signed it off (``icc_top_900``, 06:57 to 07:51), ran the base's
own scripts, laid out the final top and signed it off
(``icc_top_final_900``, from 07:55), and ran the final's own scripts.

The base's whole sign-off failed one check, ``faults``, on one item: the
build command of ``register_port_unmended`` named the reversed patch by a
path that ``patch -d`` reads from inside the patched tree, so the fault was
never built. Commit ``10ce809`` gives the path from there; the checkout was
brought to it at 07:05, before the final's sign-off started, so the final ran
with the corrected command. On the base's databases ``signoff run
signoff/icc_top_900.toml --only faults`` then passed 14 of 14 (07:53 to
08:22). Every other check of the base's whole run passed. The base's whole
sign-off was then repeated (section Repeat of the base top's sign-off).

::

   SIGNOFF PASS icc_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ERROR faults       13 of 14 items passed, 437 s
           error register_port_unmended: the fault's build failed, which is no catch (where the build itself must refuse the fault, give it as command, with says): patch: **** Can't open patch file eco/grade900_reg_port.patch : No such file or directory
   SIGNOFF FAIL icc_top_900 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record
   SIGNOFF PASS icc_top_final_900: 31 passed; not applicable: antenna, rebuilt, record
   signoff: failed: signoff-top-900

Chain 16 in shift mode, from sign-off's timing reports (ns)::

   base  FF  hold          0.005466  u_reg_port.address_q[6]$_DFF_P_/SI  scan_in[16]
   base  FF  output hold   0.080599  scan_out[16]  u_reg_port.wdata_q[27]$_DFF_P_/QN
   base  SS  setup         5.867071  u_reg_port.address_q[6]$_DFF_P_/SI  scan_in[16]
   base  SS  output setup  5.754061  scan_out[16]  u_reg_port.wdata_q[27]$_DFF_P_/QN

.. list-table:: Sign-off figures, against release run 5
   :header-rows: 1

   * - figure
     - ``icc_bank_900``
     - ``icc_top_900``, run 5
     - ``icc_top_900``
     - ``icc_top_final_900``, run 5
     - ``icc_top_final_900``
   * - setup, func, SS (ns)
     - +0.099
     - +0.024
     - +0.018
     - +0.026
     - +0.017
   * - hold, func, FF (ns)
     - +0.009
     - +0.009
     - +0.005
     - +0.010
     - +0.008
   * - setup, shift, SS (ns)
     - +2.766
     - +4.710
     - +4.711
     - +4.712
     - +4.716
   * - IR drop, VDD (%)
     - 0.67
     - 0.85
     - 0.85
     - 0.85
     - 0.85
   * - power at the workload, TT (mW)
     - 32.6
     - 267.2
     - 267.5
     - 268.8
     - 268.7
   * - cells from synthesis
     - 23,206
     - 24,304
     - 24,707
     - 28,339
     - 28,394
   * - mutants caught, lines and branches covered (%)
     - 93.3, 99.4, 99.6
     - 100, 99.8, 99.7
     - 100, 99.8, 99.7
     - 100, 99.8, 99.7
     - 100, 99.8, 99.7

The base's least hold at FF in both modes is now ``scan_in[16]`` to the
chain's first flop (5.5 ps), which the old constraints did not check. The
base's top has 403 cells more from synthesis than in release run 5; the
difference was not broken down by cause.

Repeat of the base top's sign-off
---------------------------------

The checkout of the release run was brought to ``168c815`` (records and
documents only since ``10ce809``; no layout input changed, and ``make``
regenerated only the patched sources) and ``make
signoff-top-900`` ran the base top's whole sign-off again with ``--record``
on the release run's databases, from 14:17 to 15:11 (54 minutes, eight
workers, nothing else running). It wrote the same 17 figures to
``runs/signoff.csv`` as the release run::

   PASS  faults       14 of 14 items passed, 515 s
   PASS  drc          3 of 3 items passed, 2719 s
   figures: ... setup_slack_ns=0.018018 hold_slack_ns=0.005466 timed_endpoints=41041 exceptions=11 excepted_endpoints=492 max_delays_ns=11.111
   SIGNOFF PASS icc_top_900: 31 passed; not applicable: antenna, rebuilt, record

Own scripts
-----------

The base's (``grade900-scripts``) and the final's (``grade900f-scripts``)
all passed::

   scan_shift: PASS, 2 chains shift all 6479 scan flops
   vt_share: PASS, icc_top SLVT 13.6% of 41726 cells, limit 25%
   flat_timing: func  slow worst setup slack     13.9 ps, worst hold slack     24.0 ps
   flat_timing: func  fast worst setup slack    182.2 ps, worst hold slack      5.4 ps
   flat_timing: shift fast worst setup slack   4839.4 ps, worst hold slack      5.4 ps
   flat_clock: skew 46.2 ps
   scan_shift: PASS, 17 chains shift all 61129 scan flops
   utilization: pass, icc_top west region 26.1%, limit 60%
   utilization: pass, icc_top channel mouth 15.4%, limit 55%
   grade900-scripts: pass
   vt_share: PASS, icc_top SLVT 11.3% of 46062 cells, limit 25%
   flat_timing: func  slow worst setup slack     23.5 ps, worst hold slack     24.0 ps
   flat_timing: func  fast worst setup slack    179.3 ps, worst hold slack      7.3 ps
   flat_clock: insertion min 483.8 ps at spare_14_sdfh_0/CLK
   flat_clock: insertion max 526.2 ps at u_bank3/u_update.line_data[288]$_DFF_P_/CLK
   flat_clock: skew 42.3 ps
   scan_shift: PASS, 17 chains shift all 61976 scan flops
   utilization: pass, icc_top channel mouth 18.3%, limit 55%
   compare_macros: PASS, 24 macros alike in master, location and orientation
   grade900f-scripts: pass

The scan check names the synchronizer stages, ``u_core_reset_reg`` and
``u_reg_port.armed_q`` as the flops expected off the chains. The base's flat
clock runs from 469.4 to 515.6 ps. Pictures of the routed tops:
``img/release6_top_base.png`` and ``img/release6_top_final.png``.

.. image:: img/release6_top_base.png
   :width: 560

What is left
------------

- ``ack_q`` is the one flop at which a falling ``rst_n`` meets ``reg_clk``.
  A reset that falls inside its setup and hold window may be taken as after
  or before the edge, so for such a reset the ordering of ``reg_ack`` and
  ``rst_n`` is decided by that flop, within its window.
- ``u_reg_port.armed_q`` clears asynchronously and is off the scan chains,
  because the kit has no scan flop with a clear, so its faults are untested
  by scan.
- The sweep runs at one phase of ``reg_clk`` against ``clk`` and of
  ``rst_n`` within a core cycle, with the block idle. Reads in flight at a
  core reset, longer resets and ``reg_rst_n`` with ``rst_n`` are not swept.
  A write of 1 to ``STATUS.STRAY_FILL`` cannot show whether it was performed
  after the reset, since the reset clears the bit too.
- Releases 1.0 to 1.2 keep the three faults. They are not laid out again.
