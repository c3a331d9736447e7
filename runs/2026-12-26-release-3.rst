Release run 3: make signoff of release 1.1, and the release bars
================================================================

``make signoff`` ran as one command on a clean checkout of commit 01eac93,
with ``build/`` a link to an empty folder, from 21:20 to 23:22 (122
minutes). It built release 1.0's databases of both revisions from synthesis
to GDS, put the spare groups into the 1.0 bank, signed off that bank
(``icc_bank_11``), made the base's 1.1 top by its ECO stage on the 1.0 base
top and signed it off (``icc_top_11``), ran the base's own scripts, then made
the final's 1.1 top by its ECO stage on the 1.0 final top, signed it off
(``icc_top_final_11``) and ran the final's own scripts with the macro
comparison. Each sign-off was a whole run with ``--record``. Every step
passed, and the command exited 0.

The same checkout was then moved to commit dac0254, which adds only the
hand-off's make rules for release 1.1 and the integration guide's section on
what changed. ``make handoff`` found every stage up to date and gathered both
revisions, and the release bars (``signoff run --release``, which compares
every figure with the record that the runs above wrote) ran on each of the
three configurations, one at a time, each into a folder of its own
(``build/signoff/release_<configuration>``).

Results
-------

Sign-off's last lines in ``make signoff``::

   SIGNOFF PASS icc_bank_11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icc_top_11: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS icc_top_final_11: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars::

   SIGNOFF PASS icc_bank_11: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS icc_top_11: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS icc_top_final_11: 32 passed; not applicable: antenna, rebuilt

The three release runs ran one after the other from 23:30 and ended at 00:09,
00:54 and 01:41. The bank's ran on three workers beside the hand-off and a
check of CI on another clone, the tops' on eight.

The final top's release run, in part (every group passed)::

   PASS  equiv        6 of 6 items passed, 170 s
   PASS  frozen       7 of 7 items passed, 236 s
   PASS  slack        45 of 45 items passed, 416 s
   PASS  faults       2 of 2 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 1970 s
   PASS  drc          3 of 3 items passed, 2705 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The records that ``--record`` wrote equal those of the development build
(run record "Release 1.1: integrity stop and spares by ECO"), figure for
figure, so ``runs/signoff.csv`` did not change. The three pictures of the
run are pixel for pixel those of the development build, shown in that
record.

The frozen checks, in part::

   icc_bank_11       PASS  frozen       7 of 7 items passed, 84 s
                             note: clock_tree: frozen.except allows 21 changes
   icc_top_11        PASS  frozen       7 of 7 items passed, 191 s
                             note: placement: frozen.except allows 839 changes
                             note: clock_tree: frozen.except allows 25 changes
   icc_top_final_11  PASS  frozen       7 of 7 items passed, 214 s
                             note: placement: frozen.except allows 32 changes
                             note: clock_tree: frozen.except allows 25 changes

.. list-table::
   :header-rows: 1

   * - figure
     - ``icc_bank_11``
     - ``icc_top_11`` base
     - ``icc_top_final_11`` final
   * - cells added, removed, resized, moved
     - 273, 0, 0, 0
     - 1,313, 839, 0, 0
     - 540, 32, 0, 0
   * - nets rerouted
     - 56
     - 3,693
     - 1,544
   * - setup slack, slow corner
     - +0.114 ns
     - +0.047 ns
     - +0.044 ns
   * - hold slack, fast corner
     - +0.009 ns
     - +0.009 ns
     - +0.010 ns
   * - shift setup, slow corner
     - +2.74 ns
     - +4.75 ns
     - +4.72 ns
   * - placed cells
     - 27,720
     - 39,438
     - 45,121
   * - cells of every level
     - 23,003
     - 209,077
     - 212,383
   * - utilization
     - 54.8%
     - 82.1%
     - 82.5%
   * - power at the workload, typical
     - 29.1 mW
     - 237.7 mW
     - 238.9 mW
   * - static IR drop
     - 0.60%
     - 0.76%
     - 0.76%
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - lines, branches covered
     - 100%, 100%
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 93.3%, 95.0%
     - 93.3%, 95.0%

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - base
     - final
   * - scan shift
     - pass, 17 chains, 60,970 flops; bank 2 chains, 6,458 flops; the
       broken-chain fixture is rejected
     - pass, 17 chains, 61,746 flops
   * - four-state reset, RTL and routed netlists
     - pass
     - pass
   * - SLVT share
     - bank 1.8%, top 5.6%
     - top 9.1%
   * - utilization, west region and channel mouth
     - 24.1% and 30.4% (limits 60% and 55%); the fixture is rejected at 78.8%
     - 25.6% and 51.8%
   * - flat timing, func
     - setup +55.6 ps, hold 4.4 ps
     - setup +43.0 ps, hold 6.3 ps
   * - flat timing, shift
     - setup +4.75 ns, hold 4.4 ps
     - setup +4.72 ns, hold 6.3 ps
   * - flat clock, slow corner
     - 499.0 to 539.9 ps, skew 40.9 ps
     - 497.7 to 554.9 ps, skew 57.2 ps
   * - trunk to the bank clock pins
     - 318.1 to 329.1 ps, 10.9 ps apart
     - 314.1 to 320.4 ps, 6.4 ps apart
   * - macro comparison, final against base, 1.1 databases
     -
     - pass, 16 macros alike; the fixture with a moved bank is rejected

The base's worst flat hold, 4.4 ps at the fast corner in both modes, runs
from ``scan_in[0]`` through the input buffer and two buffers to the scan
input of ``u_mac_end.mac_req_data[503]``, the first flop of core chain 0.
Its cause is the one of design review R4-4: the input's minimum delay counts
from the port budget's reference register, which the clock reaches at 314.6
ps flat, and the capturing flop is clocked at 374.0 ps, so the hold buffers
that gave the path its margin in the top alone leave 4.4 ps flat. The ECO
stage did not touch this path. Release 1.0's flat run listed the five worst
hold paths of the core clock at the fast corner, down to 4.1 ps, and this
one was not among them.

Hand-off
--------

``make handoff`` at dac0254 ran from 23:30 to 23:32, since every stage was
up to date:

.. code-block:: text

   handoff: base-11: every input is present
   handoff: base-11: wrote build/handoff/base-11/MANIFEST, 22 files at dac0254 (clean)
   handoff: final-11: every input is present
   handoff: final-11: wrote build/handoff/final-11/MANIFEST, 22 files at dac0254 (clean)

CI
--

``make ci`` ran through ``.ci/run`` with an empty ``HOME`` on a clone of
commit 72dded7, which adds the testbench check of failed leaves after this
run, from 23:05 to 00:01 on four sign-off workers, beside the final's whole
sign-off and the release runs. It exited 0, with the function checks of the
three 1.0 and the three 1.1 configurations passing.

Not run or not met
------------------

- The final's ECO reaches +44 ps at its stage, below the 60 ps margin that
  its repair aims at.
- In this run, two mutants of the bank's error path (27, ``u_bank3.d_error``
  stuck at 0, and 28, the install-error condition of ``u_bank7``) survived
  at both 1.1 tops, with the old survivor 96 (``slot_match[0]`` in the walk
  tracker). A testbench check added after this run catches 27 and 28; it
  ran in the bench and mutants groups only, not in this run.
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  and LVS traced metal only.
