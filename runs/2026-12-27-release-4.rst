Release run 4: make signoff of release 1.2, and the release bars
================================================================

``make signoff`` ran as one command on a clean checkout of commit d4b3785,
with ``build/`` a link to an empty folder, from 06:39 to 09:22
(163 minutes). It built release 1.0's databases of both revisions
from synthesis to GDS, put the spare groups into the 1.0 bank and signed off
that bank (``icc_bank_11``), made both 1.1 tops by their ECO stages, made the
base's 1.2 top by the metal-only stage on the 1.1 base top and signed it off
(``icc_top_12``), ran the base's own scripts, then made the final's 1.2 top
on the 1.1 final top, signed it off (``icc_top_final_12``) and ran the
final's own scripts with the macro comparison. Each sign-off was a whole run
with ``--record``. Every step passed, and the command exited 0.

The release bars (``signoff run --release``, which compares every figure
with the record that the runs above wrote) ran on each configuration into a
folder of its own (``build/signoff/release_<configuration>``), each as soon
as make signoff had passed that configuration's step, beside the later
steps. The bank's ran from 07:21 to 07:53 and the base top's from 08:17 to
09:48, both on four workers. The final's started at 09:29 on six workers and
had not ended when the session that ran it stopped, so it gave no result
(design review R6-1). It was run again later (section Release bars of the
final). ``make release-function`` ran on another clean checkout, of commit
3924fc7, whose build inputs are the same: the function checks of releases
1.0 and 1.1, the stray-fill run on the 1.1 RTL and the four fault patches.

A first release run, on a checkout of 3924fc7 from 04:57, was stopped at
06:38. Its release-bar run of ``icc_bank_11`` had written into the bank's
recorded run folder, which a run empties first, at the moment the base
top's sign-off read that folder for its ``levels`` check, which then found
no passing run of the bank. The bank (29 checks) and every other check of
the base top had passed. The run was started again from scratch, with the
release bars in folders of their own.

Results
-------

Sign-off's last lines in ``make signoff``::

   SIGNOFF PASS icc_bank_11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icc_top_12: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS icc_top_final_12: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars::

   SIGNOFF PASS icc_bank_11: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS icc_top_12: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS icc_top_final_12: 32 passed; not applicable: antenna, rebuilt

The final's line comes from the later run below.

``make release-function``::

   SIGNOFF PARTIAL icc_bank, icc_top, icc_top_final, icc_top_11, icc_top_final_11: 5 passed each (lock, design, bench, coverage, mutants)
   r11-stray: release 1.1 fails the stray-fill run, as it must
   BENCH FAIL [2238 ns, cycle 1791] STATUS.STRAY_FILL not set by a stray fill of the sequencer, the tag of its last fetch, none in flight (tag 02, STATUS 00000005)
   faults12: every fault made a run fail
   release-function: pass

Frozen against release 1.1 (both tops)::

   PASS  frozen       17 of 17 items passed
           note: clock_tree: frozen.except allows 2 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 39 (base), 38 (final)

The base's own scripts::

   scan_shift: 12 clocked flops off the chains, and 22 with a tied clock pin
     off the chains: spare_04_dffhqn_0, the register u_reg_file.stray_fill_q$_DFFE_PP_
     off the chains: spare_07_dffhqn_0, the register u_dram_end.fill_taken$_SDFF_PP0_
   scan_shift: PASS, 17 chains shift all 60970 scan flops
   scan-off-chain-fixture: the list without spare_07_dffhqn_0 was rejected, as it must be
   flat_timing: func  slow worst setup slack     55.4 ps, worst hold slack     26.4 ps
   flat_timing: func  fast worst setup slack    256.6 ps, worst hold slack      1.4 ps
   flat_timing: shift slow worst setup slack   4747.6 ps, worst hold slack     26.4 ps
   flat_clock: insertion min 499.0 ps, max 539.9 ps, skew 40.9 ps
   check_except: pass, the except list is the record's
   check-except-fixture: the list with an extra name was rejected, as it must be
   eco_paths: func mode, fast min: worst slack 10.7 ps through spare_07_ao22_0, dram_fill_valid to spare_07_dffhqn_0/D
   r12-scripts: pass

The final's own scripts::

   scan_shift: 12 clocked flops off the chains, and 22 with a tied clock pin
     off the chains: spare_05_dffhqn_0, the register u_reg_file.stray_fill_q$_SDFFE_PP0P_
     off the chains: spare_07_dffhqn_0, the register u_dram_end.fill_taken$_SDFF_PP0_
   scan_shift: PASS, 17 chains shift all 61746 scan flops
   utilization: pass, icc_top channel mouth 51.8%, limit 55%
   flat_timing: func  slow worst setup slack     43.0 ps, worst hold slack     22.0 ps
   flat_timing: func  fast worst setup slack    252.0 ps, worst hold slack      3.7 ps
   flat_clock: insertion min 497.7 ps, max 554.9 ps, skew 57.2 ps
   compare_macros: PASS, 16 macros alike in master, location and orientation
   compare-macros-fixture: the moved bank was rejected, as it must be
   eco_paths: func mode, fast min: worst slack 13.0 ps through spare_07_ao22_0, dram_fill_valid to spare_07_dffhqn_0/D
   r12f-scripts: pass

The figures equal those of the development build (run record "Release 1.2:
stray-fill status in metal alone"). The base's least flat hold, 1.4 ps, is
the new fill transfer register's port path: the port's minimum delay counts
from a reference register that the clock reaches at 314.6 ps flat, and the
new register is clocked at 373.7 ps, 59 ps later, so the 10.7 ps that the top
has alone shrink by about 9 ps, as on the paths of design review R4-4.
The final's least flat hold, 3.7 ps, is the same path there. Both are
positive, so flat timing passes, but they are the thinnest margins of
release 1.2 (README, section Open items).

.. image:: img/top_base_12.png
   :width: 560

The routed base top of release 1.2, from ``flow/picture.tcl``. It looks as
release 1.1's does, since only lower-layer wires of a few nets changed.

Release bars of the final
-------------------------

``signoff run signoff/icc_top_final_12.toml --release -j 8 --out
build/signoff/release_icc_top_final_12`` ran on a new clone of d4b3785 whose
``build/`` is the build folder of the make signoff above, so the databases
are those signed off there. Two files were added to that clone before the
run. The locked limits of the 900 MHz grade (``signoff/icc_bank_900.limits.toml``
and ``signoff/icc_top_900.limits.toml``), which a later commit holds, because
the ``lock`` check compares the whole set of locked limits and failed
without them (the first start, stopped at once). And ``runs/signoff.csv``
with the rows that make signoff recorded, as committed in 7a8124c, because
the release bars compare every figure with the recorded row.

A first run from 10:48 to 11:54 (66 minutes) without those rows passed 31
checks and failed ``record`` alone::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for icc_top_final_12: run once with --record, and commit it
   SIGNOFF FAIL icc_top_final_12 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

With the recorded rows in place, the run from 11:58 to 13:03 (65 minutes,
eight workers) passed::

   PASS  record       19 of 19 items passed, 0 s
   figures: ... period_ns=1.25 setup_slack_ns=0.044024 hold_slack_ns=0.009916 timed_endpoints=44229 ...
   SIGNOFF PASS icc_top_final_12: 32 passed; not applicable: antenna, rebuilt

Its ``mutants`` check named one survivor, the select of ``node_level_q`` in
the walk tracker, the same as in the base's release bars and in every
release since 1.0 (README, section Open items).

Hand-off
--------

``make handoff`` ran in the same checkout after make signoff, from 09:29 to
09:33, and found every stage up to date. It gathered 22 files and a
manifest for each of ``base-12`` (the 1.1 bank and the base's 1.2 top) and
``final-12`` (the same bank and the final's 1.2 top). The manifests give
commit d4b3785 with the tree marked dirty, because the recorded sign-off
runs had appended their figures to ``runs/signoff.csv``, which a later
commit holds.

Since commit bf45e3a each hand-off lists the files of the work tree that
differ from its commit in ``TREE`` beside ``MANIFEST`` (design review R6-3).
To see it on the case above, a scratch commit on top of 5873cb7 dropped
the rows of ``icc_bank_11`` from ``runs/signoff.csv``, a whole sign-off of
``icc_bank_11`` with ``--record`` then ran on release run 4's bank database
(13:48 to 14:07, SIGNOFF PASS, 29 checks) and wrote them back, and ``make
handoff-base-12`` gathered the 1.2 base's views. Its ``TREE`` reads::

   file              state     sha256                                                            commit
   runs/signoff.csv  modified  4589bda3427f629c9930cf4819e1e92bbaaf4cf8a49cd94d7cabe38614405e30  905a152...

The checksum is that of ``runs/signoff.csv`` as committed, and the
manifest's tree column gives "differs in 1 files (TREE)". The scratch
commit was not kept.
