Release run 7: release 2.0, the handed-over release
===================================================

Release 2.0, the 900 MHz grade of both revisions, becomes the release that is
handed over, so that the block an integrator receives carries the register
port mend (design review R8-1 to R8-3). Release 1.2 is not laid out again.

What changed before the run
---------------------------

**Release 2.0 identifies itself.** The grade read release 1.2's ``ID`` values,
so software could not tell the release with the mend from release 1.2.
``eco/grade900_id.patch`` and ``eco/grade900_id_final.patch``, applied last
to each revision's grade sources, set ``ID`` to 0x1CC0_0200 (base) and
0x1CC0_0201 (final) in the register file and the reference model (interface
specification, section Identification). Both tops were synthesized and laid
out again; the bank's RTL and layout did not change.

**Release 2.0's testbench.** The grade's testbench (``tb/grade/icc_tb.sv`` of
each patched tree, the locked release 1.2 testbench with
``eco/grade900_bench.patch`` or ``eco/grade900_bench_final.patch``) expects
the new values. Every run of the grade's sources uses it: the 19 runs of
``make grade900-bench`` and ``make grade900f-bench``, the grade's fault runs
and sign-off's bench of all three levels (the bank's through the base top).
The locked release 1.2 testbench, unchanged, was built on release 2.0's base
sources at commit ``2533212`` and run in a scratch copy: it fails
``registers`` and ``reset_core``, and each of its 31 and 3 failing checks is
a read of ``ID``::

   FAIL registers (.638718046 s): BENCH FAIL [178 ns, cycle 160] register 00 (ID) reads 1cc00200, expected 1cc00120
   FAIL reset_core (.491620802 s): BENCH FAIL [4658 ns, cycle 4189] ID read across the core reset returned 1cc00200

The other 17 runs were not run with it.

**Hand-off.** ``make handoff`` gathers release 2.0 (``base-900``,
``final-900``); ``HANDOFF_REVISIONS`` selects an earlier release.

Development checks at ``2533212``, in a build of its own: 19 of 19 runs of
each revision at 1.111 ns and at 1.25 ns (``make grade900-bench
grade900f-bench``, and with ``GRADE900_PERIOD_NS=1.25``); sign-off's
function groups with faults on both tops (``make function-top-900
function-top-final-900``): SIGNOFF PARTIAL, 6 of 6 passed each (14 and 15
faults caught).

The run
-------

All on a clean checkout of ``2533212`` with ``build/`` a link to an empty
folder, eight sign-off workers unless said.

- ``make signoff`` (17:28 to 17:46) was started with
  ``GRADE900_SIGNOFF_FLAGS="--record --release"``. Sign-off refuses the two
  flags together (``SIGNOFF ERROR: CI and releases compare figures with the
  record; write it in a run of your own``), so its three sign-off steps ran
  nothing, and the own scripts that read the bank's sign-off run failed for
  want of it. It laid out the bank and both tops from synthesis to GDS,
  views and pictures, which every later step used unchanged.
- ``signoff run signoff/icc_bank_900.toml --record``: 17:52 to 18:12.
- ``signoff run signoff/icc_top_900.toml --record``: 18:28 to 19:19.
- ``signoff run signoff/icc_bank_900.toml --release --out
  build/signoff/release_icc_bank_900`` (six workers, beside the base top's):
  18:33 to 18:55.
- ``make grade900-scripts`` and ``make handoff-base-900`` beside the final's
  sign-off, and ``signoff run signoff/icc_top_final_900.toml --record``:
  19:20 to 20:16.
- ``make grade900f-scripts``, ``make handoff-final-900`` and the pictures
  beside the base top's release bars, and ``signoff run
  signoff/icc_top_900.toml --release --out
  build/signoff/release_icc_top_900``: 20:16 to 21:15.
- ``signoff run signoff/icc_top_final_900.toml --release --out
  build/signoff/release_icc_top_final_900``: 21:17 to 22:07, beside a
  run of CI's ``.ci/run`` on a clone of ``7c0d432`` with an empty ``HOME``
  and four sign-off workers (20:24 to 22:02, which passed). The disk ran
  full while the final's sign-off copied the project for its faults, since
  the checkout's build, an older release run's databases, CI's build and a
  development build shared it; the older databases and CI's build were
  removed and the final's release bars started again at 22:10.
- ``signoff run signoff/icc_top_final_900.toml --release --out
  build/signoff/release_icc_top_final_900``, again, nothing else running:
  22:10 to 23:12.

Verdicts::

   SIGNOFF PASS icc_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icc_top_900: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS icc_top_final_900: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS icc_bank_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS icc_top_900: 32 passed; not applicable: antenna, rebuilt
   ERROR faults       0 of 2 items passed, 76 s
           error acknowledge_kept: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL icc_top_final_900 (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt
   PASS  faults       15 of 15 items passed, 574 s
   SIGNOFF PASS icc_top_final_900: 32 passed; not applicable: antenna, rebuilt

.. list-table:: Sign-off figures, against release run 6
   :header-rows: 1

   * - figure
     - ``icc_bank_900`` (unchanged)
     - ``icc_top_900``, run 6
     - ``icc_top_900``
     - ``icc_top_final_900``, run 6
     - ``icc_top_final_900``
   * - setup, func, SS (ns)
     - +0.099
     - +0.018
     - +0.013
     - +0.017
     - +0.019
   * - hold, func, FF (ns)
     - +0.009
     - +0.005
     - +0.008
     - +0.008
     - +0.007
   * - setup, shift, SS (ns)
     - +2.766
     - +4.711
     - +4.709
     - +4.716
     - +4.706
   * - IR drop, VDD (%)
     - 0.67
     - 0.85
     - 0.85
     - 0.85
     - 0.85
   * - power at the workload, TT (mW)
     - 32.6
     - 267.5
     - 267.4
     - 268.7
     - 268.6
   * - cells from synthesis
     - 23,206
     - 24,707
     - 24,659
     - 28,394
     - 28,722
   * - cells placed
     - 27,585
     - 41,726
     - 40,450
     - 46,062
     - 46,555
   * - mutants caught, control mutants caught, lines and branches covered (%)
     - 93.3, 100, 99.4, 99.6
     - 100, 95, 99.8, 99.7
     - 100, 95, 99.8, 99.7
     - 100, 90, 99.8, 99.7
     - 100, 90, 99.8, 99.7
   * - whole block, cells (sign-off ``levels``)
     -
     - 209,944
     - 209,896
     - 213,631
     - 213,959

Both tops were synthesized and laid out again for the new ``ID`` values;
the final top has 328 cells more from synthesis than in release run 6 and the
base 48 fewer, which was not broken down by cause. Each top's setup figure
moved by less than 6 ps. The final's sign-off names two mutants that survive
its draw, as in release run 6 (section What is left).


Register writes across core resets, from sign-off's ``bench`` of the base top
and, last line, of the final top (run ``reset_core``)::

   core resets across DRAM_BASE writes: 40 trials, rst_n falling after edges -8 to 31 (reg_ack at edge 27 without a reset): 35 acknowledged after rst_n fell, 35 as wanted; 5 acknowledged before, 5 as wanted; reg_ack rose in the reset 0 times; 4 held past reg_ack, 4 as wanted
   register writes across core resets: 132 trials, 0 wrong, 41360 cycles (46.0 us)
   register writes across core resets: 220 trials, 0 wrong, 68529 cycles (76.2 us)


Chain 16 in shift mode at FF, from sign-off's timing reports (ns)::

   base   hold          0.017044  u_reg_port.address_q[7]$_DFF_P_/SI  scan_in[16]
   base   output hold   0.099492  scan_out[16]  u_reg_port.reg_rdata[24]$_DFFE_PP_/QN
   final  hold          0.016252  u_reg_port.wdata_q[3]$_DFF_P_/SI  scan_in[16]
   final  output hold   0.100347  scan_out[16]  u_reg_port.wdata_q[1]$_DFF_P_/QN

Own scripts
-----------

::

   scan_shift: PASS, 2 chains shift all 6479 scan flops
   grade900-bank-scan-fixture: the broken chain was rejected, as it must be
   vt_share: PASS, icc_bank SLVT 1.9% of 27585 cells, limit 25%
   compare_macros: PASS, 8 macros alike in master, location and orientation
   vt_share: PASS, icc_top SLVT 11.5% of 40450 cells, limit 25%
   flat_timing: func  slow worst setup slack      8.1 ps, worst hold slack     24.0 ps
   flat_timing: func  fast worst setup slack    177.3 ps, worst hold slack      8.4 ps
   flat_timing: shift slow worst setup slack   4699.9 ps, worst hold slack     24.0 ps
   flat_clock: insertion min 461.9 ps at u_leaf_path.fill_valid[1]$_DFF_P_/CLK
   flat_clock: insertion max 513.6 ps at u_bank2/u_update.line_data[288]$_DFF_P_/CLK
   flat_clock: skew 51.7 ps
   flat_ports: port group cnt   setup    17.3 ps at SS, hold    32.7 ps at FF
   flat_ports: port group dram  setup    30.6 ps at SS, hold    17.2 ps at FF
   flat_ports: port group mac   setup   123.3 ps at SS, hold    30.5 ps at FF
   flat_ports: port group reenc setup     8.1 ps at SS, hold    26.3 ps at FF
   scan_shift: PASS, 17 chains shift all 61129 scan flops
   utilization: pass, icc_top west region 25.5%, limit 60%
   utilization: pass, icc_top channel mouth 18.2%, limit 55%
   grade900-scripts: pass
   compare_macros: PASS, 8 macros alike in master, location and orientation
   vt_share: PASS, icc_top SLVT 10.8% of 46555 cells, limit 25%
   flat_timing: func  slow worst setup slack     23.2 ps, worst hold slack     24.0 ps
   flat_timing: func  fast worst setup slack    188.4 ps, worst hold slack      7.2 ps
   flat_timing: shift slow worst setup slack   4700.7 ps, worst hold slack     24.0 ps
   flat_clock: insertion min 441.8 ps at u_bank7/spare_08_sdfh_0/CLK
   flat_clock: insertion max 477.1 ps at u_bank4/u_update.line_data[288]$_DFF_P_/CLK
   flat_clock: skew 35.3 ps
   flat_ports: port group cnt   setup    26.5 ps at SS, hold    29.0 ps at FF
   flat_ports: port group dram  setup    23.3 ps at SS, hold    14.8 ps at FF
   flat_ports: port group mac   setup   135.5 ps at SS, hold    22.9 ps at FF
   flat_ports: port group reenc setup    23.2 ps at SS, hold    17.6 ps at FF
   scan_shift: PASS, 17 chains shift all 61976 scan flops
   utilization: pass, icc_top west region 28.4%, limit 60%
   utilization: pass, icc_top channel mouth 18.3%, limit 55%
   compare_macros: PASS, 24 macros alike in master, location and orientation
   compare_macros: PASS, 8 macros alike in master, location and orientation
   grade900-compare-macros-fixture: the moved bank was rejected, as it must be
   grade900f-scripts: pass

Hand-off
--------

::

   handoff: base-900: wrote build/handoff/base-900/MANIFEST, 22 files at 2533212 (differs in 1 files (TREE))
   handoff: base-900: work tree differs from 2533212: runs/signoff.csv modified d05b0d3a789aeabe
   handoff: final-900: wrote build/handoff/final-900/MANIFEST, 22 files at 2533212 (differs in 1 files (TREE))
   handoff: final-900: work tree differs from 2533212: runs/signoff.csv modified 4a3152db162a5759

The one file that differs from the commit in each hand-off's ``TREE`` is
``runs/signoff.csv``, to which the recorded sign-off runs had written.

Pictures
--------

The routed bank and both tops, drawn without their supply nets:
``img/release7_bank.png``, ``img/release7_top_base.png`` and
``img/release7_top_final.png``.

.. image:: img/release7_top_base.png
   :width: 560

What is left
------------

- Sign-off ran at 1.111 ns alone; use at 1.25 ns rests on the constraints
  and on the testbench's runs at that period.
- ``ack_q`` decides the order of ``reg_ack`` and a falling ``rst_n`` inside
  its window; ``u_reg_port.armed_q`` is off the scan chains; the sweep runs
  at one phase with the block idle and writes only.
- The final top's mutant ``u_running_sync.d`` stuck at 1 in the logic of
  ``u_reg_file.group_miss_q`` survives sign-off's draw, as it did in release
  run 6, and was not analysed.
