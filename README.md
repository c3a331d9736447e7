# Taurage-ICC

Taurage-ICC is the integrity-tree counter cache of one DDR5 channel in a
server processor's memory encryption engine. It returns the encryption counter
of every 64-byte line, caches the leaves of the channel's counter tree, has
every fetched node verified by the MAC engine against its parent, and keeps the
tree consistent when dirty nodes are written back. Each bank keeps five leaf
misses in flight, forty for the block. It is built in ASAP7 as
eight identical hardened cache-bank partitions (`icc_bank`) under a top
partition (`icc_top`), with 64 SRAM macros, in two revisions: the base, and
the final revision with key-ID way reservation. The block that is handed
over is release 2.0, signed off for a core clock of 900 MHz (DDR5-7200) and
run at 800 MHz on a DDR5-6400 channel (section Status).

<img src="runs/img/release7_top_base.png" width="560" alt="icc_top of release 2.0 routed, eight banks in two rows with the channel between them">

The picture is release 2.0's routed base top from the run record "Release
run 7" (`runs/2026-12-28-release-7.rst`), drawn without its supply nets.

## Status

### Release 2.0: the handed-over release

**Release 2.0 is declared at commit `2533212`: both revisions are signed off
and pass the release bars.** It is the release that is handed over (`make
handoff`, `doc/integration.rst`, section Handover): release 1.2's function
in both revisions, laid out again from RTL for a core clock of 1.111 ns
(900 MHz, DDR5-7200) on release 1.2's outlines, pins, pin order, partition
ports and bank places, so that it drops into a floorplan made for release
1.2. It also runs at 1.25 ns (DDR5-6400): the port budgets are absolute
delays, every setup check gains the longer period and no hold check depends
on it (sign-off was run at 1.111 ns alone; the testbench passes at both
periods). `ID` reads 0x1CC0_0200 in the base and 0x1CC0_0201 in the final.

The register port mend reaches the handed-over block as release 2.0, not by
a change to the 800 MHz release 1.2. In release 2.0 a register write in
flight at a core reset takes effect after the reset and its `reg_ack` never
rises while `rst_n` is low (interface specification, section Resets); the
register port's access strobe is one flop fed by synchronizers without a
clear; and `scan_in[16]` and `scan_out[16]` are timed on `reg_clk` with
their hold checked (design review R8-1 to R8-3).

The figures come from the run record "Release run 7"
(`runs/2026-12-28-release-7.rst`), on a clean checkout of `2533212` with an
empty `build/`: the layout of all three levels by `make signoff`, the whole
sign-off of each level with `--record`, then `signoff run --release` on each
in a folder of its own, the project's own scripts of both revisions, and
the hand-off of both revisions (`make handoff-base-900 handoff-final-900`,
which `make handoff` runs).

| item | `icc_bank_900` | `icc_top_900` (base) | `icc_top_final_900` (final) |
|---|---|---|---|
| whole sign-off, recorded | PASS, 29 checks | PASS, 31 checks (14 faults caught) | PASS, 31 checks (15 faults caught) |
| release bars (`--release`) | PASS, 30 checks | PASS, 32 checks | PASS, 32 checks (a first run could not run `faults`, the disk having run full, and was repeated) |
| frozen against release 1.2: ports, pins, pin order, outline | PASS | PASS | PASS |
| setup slow, hold fast (alone) | +0.099 ns, 9.1 ps | +0.013 ns, 8.3 ps | +0.019 ns, 7.1 ps |
| chain 16 in shift mode at FF: hold of `scan_in[16]`, `scan_out[16]` | | 17.0 ps, 99.5 ps | 16.3 ps, 100.3 ps |
| flat timing with the banks, setup slow and hold fast | | +8.1 ps, 8.4 ps | +23.2 ps, 7.2 ps |
| flat clock, insertion and skew | | 461.9 to 513.6 ps, 51.7 ps | 441.8 to 477.1 ps, 35.3 ps |
| register writes across core resets (sign-off's testbench) | 132 trials, 0 wrong | 132 trials, 0 wrong | 220 trials, 0 wrong |
| hit latency, throughput (sign-off's testbench) | 8 cycles, 100% | 8 cycles, 100% | 8 cycles, 100% |
| own scripts | scan shift (2 chains, 6,479 flops) and its fixture, SLVT share: pass | scan shift (17 chains, 61,129 flops), drop-in and its fixture, bank places, SLVT share, flat timing, flat clock, port groups, utilization, four-state reset of RTL and netlists: pass | the same (61,976 flops), and the macro comparisons against release 1.2 and the grade's base with their fixture: pass |
| hand-off (`make handoff`) | in both | 22 files with a manifest and `TREE` | 22 files with a manifest and `TREE` |

Each revision's sources are `rtl/`, `tb/`, `tests/` and `model/` (release
1.0) with the patches of `eco/` applied in order: release 1.1's and 1.2's,
then the grade's (`eco/grade900.patch`), the register port mend
(`eco/grade900_reg_port.patch`) and release 2.0's identification
(`eco/grade900_id.patch`), and the final's counterparts ending in
`_final`. All of it is in the top (microarchitecture, section 900 MHz
grade); the bank's RTL is release 1.0's. The testbench of release 2.0 is
`tb/grade/icc_tb.sv` of each patched tree: the locked release 1.2 testbench
of that revision with `eco/grade900_bench.patch` or
`eco/grade900_bench_final.patch`, which adds the sweep of register writes
across core resets (run `reg_reset`, and a phase of `reset_core`) and
expects release 2.0's `ID`. The locked testbench unchanged expects 1.2's
`ID` and fails on release 2.0 at each read of `ID` (runs `registers` and
`reset_core`, run record "Release run 7"); every run of the grade's sources
uses the grade's testbench. Sign-off's `bench` of each level runs the
sweep, and so does CI (`make ci`).

### Earlier releases

| release | commit | `ID`, base and final | core clock | what it added | run record |
|---|---|---|---|---|---|
| 1.2 | `d4b3785` | 0x1CC0_0120, 0x1CC0_0121 | 1.25 ns | `STATUS.STRAY_FILL` (R5-1), made in the metal layers M1 to M4 alone from release 1.1's spare cells | "Release run 4" |
| 1.1 | `dac0254` | 0x1CC0_0110, 0x1CC0_0111 | 1.25 ns | the integrity stop (R4-1) and spare cells, by ECO stages on the routed 1.0 levels | "Release run 3" |
| 1.0 | `b1e403c` | 0x1CC0_0100, 0x1CC0_0101 | 1.25 ns | the block, both revisions | "Release run 2" |

Releases 1.0 to 1.2 keep the three faults that release 2.0 mends (design
review R8-1 to R8-3): a register write in flight at a core reset can be
cleared by the reset while its `reg_ack` still rises, the register port's
access strobe is combinational on both asynchronously asserted resets, and
`scan_in[16]` and `scan_out[16]` are constrained on `clk`, so their hold is
never checked. They are not laid out again. Each earlier release is rebuilt
as released by checking out its commit and running `make signoff` there. In
this tree, `make signoff-12` repeats release 1.2's whole sign-off and `make
signoff-10` release 1.0's, and `make handoff HANDOFF_REVISIONS="base-12
final-12"` gathers release 1.2.

### Revisions

The final revision is the base with `eco/final.patch` applied. The patch
changes the top alone: a 64-entry table of way masks written through the
register port, looked up by the request's key ID, and sixteen 32-bit miss
counts by key-ID group. The bank already honours the mask, so both tops use
the same hardened bank, with the same outline, pins and ports, and the base is
a drop-in fallback (`doc/integration.rst`, Falling back to the base). In
release 2.0 the final's top is laid out by the grade's top flow on the
grade's bank, and its sign-off freezes ports, pins, pin order and outline
against release 1.2's final top; `make grade900-compare-macros` compares its
banks and SRAMs with release 1.2's and with the grade's base.

| | base 1.0 | final 1.0 | base 1.1 | final 1.1 | base 1.2 | final 1.2 | base 2.0 | final 2.0 |
|---|---|---|---|---|---|---|---|---|
| top, cells from synthesis | 25,263 | 28,358 | 25,072 | 28,378 | 25,726 | 28,158 | 24,659 | 28,722 |
| bank, cells from synthesis | 23,007 | the same bank | 23,007 | the same bank | the 1.1 bank | the 1.1 bank | 23,206 | the same bank |
| `ID` register | 0x1CC0_0100 | 0x1CC0_0101 | 0x1CC0_0110 | 0x1CC0_0111 | 0x1CC0_0120 | 0x1CC0_0121 | 0x1CC0_0200 | 0x1CC0_0201 |

The 1.1 and 1.2 synthesis counts are of the resynthesized RTL of that
release, which the ECO stages and sign-off's equivalence check compare
with; the routed 1.1 and 1.2 tops are the 1.0 tops changed by ECO stages.
Release 2.0's levels are synthesized and laid out again from its RTL.

The RTL was frozen at commit `242879c` and reopened by review findings
alone: R3-1 (the walk tracker split into a sequencer and a leaf path), R4-1
(the integrity stop, release 1.1), R5-1 (`STATUS.STRAY_FILL`, release 1.2),
the 900 MHz grade's timing changes (R7-1, R7-2) and the register port mend
(R8-1 to R8-3), each later change as patches in `eco/` so that every earlier
release still builds. The outlines, pins, bank placement and partition ports
stayed frozen throughout.

| level | die (um) | core (um) | die area (um2) |
|---|---|---|---|
| `icc_bank` | 139.536 x 139.320 | 137.376 x 137.160 | 19,440 |
| `icc_top` | 662.256 x 301.050 | 660.096 x 298.890 | 199,372 |

## Targets

Figures of release 2.0 from the run record "Release run 7"
(`runs/2026-12-28-release-7.rst`), commit `2533212`. Every target of the
requirements stands, with the core clock at 900 MHz and the SRAM power at
1.69 mW and 0.34 mW a macro. Release 1.2's figures are in the run record
"Release run 4", release 1.1's in "Release run 3" and release 1.0's in
"Release run 2".

| target | limit | base | final | how measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | setup slack bank +0.099 ns, top +0.013 ns, flat +8.1 ps | top +0.019 ns, flat +23.2 ps | sign-off `slack`, flat timing |
| hold, fast corner | 0 | bank +0.009 ns, top +0.008 ns, flat +8.4 ps | top +0.007 ns, flat +7.2 ps | sign-off `slack`, flat timing |
| uncertainty | 40 ps setup, 8 ps hold | in both modes' SDC | the same SDC | sign-off `sdc` |
| scan shift, register clock | 100 MHz each | flat shift setup +4.70 ns; chain 16's ports on `reg_clk`, hold 17.0 ps at FF | flat shift setup +4.70 ns; chain 16's ports on `reg_clk`, hold 16.3 ps at FF | sign-off, flat timing |
| port budgets | counter 500 ps, DRAM 625 ps, MAC 560 ps, re-encryption 680 ps, register 5 ns | met; port groups flat +8.1 to +123.3 ps at SS | met; port groups flat +23.2 to +135.5 ps at SS | sign-off `sdc`, `slack`, own port check |
| SLVT share | at most 25% of each level's cells | bank 1.9%, top 11.5% | top 10.8% | own script |
| clock insertion, port to any flop or SRAM | at most 600 ps | 461.9 to 513.6 ps flat | 441.8 to 477.1 ps flat | own flat clock check |
| clock skew | at most 100 ps | 51.7 ps flat | 35.3 ps flat | own flat clock check |
| drop-in: outline, pins, pin order, ports, bank and SRAM places | as release 1.2 | sign-off `frozen` 4 of 4, macro comparison of the 8 banks against release 1.2 | the same, and the final's banks against the grade's base | sign-off `frozen`, own scripts |
| bank utilization | 52% at the floorplan (outline as released) | 54.8% routed with spares | the same bank | own script |
| top's own density, west region and channel mouth | 60% and 55% | 25.5% and 18.2% | 28.4% and 18.3% | own utilization script |
| layers | bank M1 to M6, top M1 to M7 | sign-off `routing` passes | passes | sign-off `routing` |
| static IR drop | 2.5% per rail (bank 1.5%, top 1.0%) | bank 0.67%, top 0.85% | top 0.85% | sign-off `ir` |
| throughput, hit latency, same-node bubbles, misses per bank | 100%, at most 9, 0, 5 | 100%, 8, 0, 5 | 100%, 8, 0, 5 | sign-off `bench` |
| register writes in flight at a core reset | take effect after the reset, `reg_ack` never in the reset | 132 trials, 0 wrong | 220 trials, 0 wrong | sign-off `bench` (grade testbench) |
| bank and top size | 24,000 and 16,000 cells (estimates) | bank 23,206, top 24,659 from synthesis | top 28,722 from synthesis | synthesis |
| whole block | about 208,000 cells, 64 SRAMs | 209,896 cells, 64 SRAMs | 213,959 cells, 64 SRAMs | sign-off `levels` |
| power at the workload, typical corner | | bank 32.6 mW, top 267.4 mW | top 268.6 mW | sign-off `power` |

The top's own cells are over the estimate of 16,000: the leaf path, which
serves the forty misses in flight, holds about 4,000 flops of records,
parent registers and landing buffers, and the grade adds port registers and
copies. The limit, twice the estimate, is 32,000.

SRAM timing rests on the kit's SRAM views, which are the same at every
corner, so the slacks of SRAM paths are estimates. LVS traced metal and vias
to the cells' pins and extracted no device, because the kit has no LVS deck
for ASAP7.

## Open items

The pending list is `tb/pending`, and it is empty.

### Release 2.0

- The register port's `ack_q` is the one flop at which a falling `rst_n`
  meets `reg_clk`: for a reset inside its setup and hold window that flop
  decides whether `reg_ack` rose before the reset. Its arming flop
  `u_reg_port.armed_q` clears asynchronously and is off the scan chains,
  since the kit has no scan flop with a clear, so scan does not test it.
- The testbench's sweep of register writes across core resets runs at one
  phase of the clocks with the block idle. Reads in flight at a core reset,
  longer resets and `reg_rst_n` with `rst_n` are not swept, and a write of 1
  to `STATUS.STRAY_FILL` cannot show whether it was performed after the
  reset.
- Sign-off ran at 1.111 ns alone. Use at 1.25 ns rests on the constraints
  (absolute port budgets, no hold check that depends on the period) and on
  the testbench's 19 runs of each revision at 1.25 ns, not on a sign-off run
  at that period.
- The locked release 1.2 testbench expects 1.2's `ID` and fails on release
  2.0 at each read of `ID`; release 2.0's testbench is the locked one with
  its patch, which besides its additions changes three lines of the locked
  text: the expected `ID`, the watchdog of the reset run and the case file
  name of `reg_reset`.
- The re-encryption ready does not land on a skid stage's flop (design
  review R7-1). A queue that sees `reenc_req_ready` a cycle late must leave
  the port idle after every transfer, and the locked testbench fails that
  (`overflow_leaf` and `stop_in_flight`: the re-encryption is not held after
  two transfers). `reenc_req_ready` reaches the valid register and the data
  register's load select through one gate instead. A pair of output
  registers selected by a flop would take the load select off the port as
  well, and was not built.
- The gathered buses of columns 2 and 3 run on M4 and M6 along the channel,
  held to M4 to M7, rather than on M7 over the banks as planned (R4-3): M7
  runs north and south in this grid and carries the supply straps every
  10.8 um.
- Six of the top's sixteen functional chains (4, 5, 6, 7, 12 and 14) enter
  banks of columns 2 and 3 from the west region, so the stitch still
  crosses the die there.
- The DRAM end compares a fill's tag a cycle after it arrives. A fill at the
  same edge as its own sequencer fetch, which the interface forbids, would
  be taken as a match; no run sends one. The landing register is clocked
  every cycle while a sequencer fetch is outstanding, and that power was not
  measured apart from sign-off's workload figure.
- Mutants that survive sign-off's draw: in the bank, `u_entry.error` stuck
  at 0 in `candidate_error` (`icc_bank.sv`); in both tops, the select of
  `node_level_q` in the walk tracker's dispatch, answered by an argument in
  the testbench notes, not a test; in the final top, `u_running_sync.d`
  stuck at 1 in the logic of `u_reg_file.group_miss_q`, which was not
  analysed and has no test. The locked testbench cannot get a new check,
  and release 2.0's testbench got none for them.
- Random misses are served one ancestor walk at a time (design review R4-2,
  about 1.4 misses per 1,000 cycles for the block, derived, not measured).
- In the final revision a one-way mask can close the request port for every
  key ID for up to one miss latency (F-1), and the base bank already holds
  the mask logic, so both revisions share one bank (F-4). Both are stated,
  not changed.
- No run holds one late fill while all four parent registers are in use
  (CM-7), and several review rows are statements with no test (F-6, F-9,
  F-10, F-11). The specification leaves unstated the edge at which
  `MISS_COUNT` counts a request (SF-20) and the first edge after a core
  reset at which a fill can be taken (SF-11); no run sends a fill at the
  edge of its own fetch (SF-4) or a duplicate fill whose tag is in use again
  (SF-8). Recovering from a hung fetch needs a core reset, and the block
  keeps no record of the discarded tag (SF-18).
- The stop needs a re-encryption engine that knows the stop flag and
  buffers all five transfers, and the MAC key must change after a core
  reset, as the start-up steps say (design review S-2, S-6). No test covers
  these duties of the engine.
- Misses to leaves under two level-1 nodes that alternate in job order move
  slot 1 each time and are served at one ancestor fetch each. The
  `outstanding` run starts banks 4 to 7 120 cycles after banks 0 to 3 to
  reach five per bank. The miss bandwidth of random traffic is derived in
  the specification, not measured.
- The concurrent protocol model holds two banks of two entries and two
  requests in flight; the design's forty records, four landing buffers and
  four parent registers are never filled in it. The serial model's variant
  `EVICT_ENDS_AT_RESULT` is not seen to fail at its size, so `make
  model-variants` exits 1 on that listed miss.
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  LVS traced metal only (no ASAP7 LVS deck), and the hand-off SPEF files of
  the three corners come from the kit's single extraction model.
- CI takes 72 to 98 minutes against its aim of 20 minutes (section Using
  the repository).

### Earlier releases

- Releases 1.0 to 1.2 keep R8-1 to R8-3 (section Status, Earlier releases).
- Release 1.2: the fill transfer's register and `STRAY_FILL` are spare
  flops without scan (R5-2); the metal-only database is read back from DEF
  with only dont_touch carried over (R6-5); port registers are clocked away
  from the port budgets' reference (R6-4), so the new fill register's flat
  hold is 1.4 ps (base) and 3.7 ps (final); its whole sign-off ran the
  testbench as it was before the revision for other core periods (R6-2),
  which only the function groups and gate-level simulation ran again. Run
  records "Release 1.2: stray-fill status in metal alone", "Release run 4"
  and "Release 1.2 bench at other core periods" say more.
- Release 1.1: two bank error-path mutants survived its sign-off (a check
  added at `72dded7` catches them); the final's ECO reached +44 ps against
  its 60 ps aim. Release 1.0: counters of the lost update can repeat after an
  integrity error once the altered node is restored (CM-3). Run records
  "Release run 3" and "Release run 2".
- The 900 MHz study's control at 1.25 ns fails on the bank's setup figures,
  because the layout tool picks another reference register for the bank's
  port budgets than sign-off's timer does, so `make study900-routed` exits
  with an error (run record "900 MHz timing study").

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the
900 MHz grade's bank (`icc_bank_900`, through the base top) and, with the
`faults` group, on both grade tops (`icc_top_900`, `icc_top_final_900`), all
19 runs of each revision's release 2.0 testbench on the grade's sources at
1.111 ns, the comparison of the patched trees' locked testbenches with the
committed copies (and its fixture) and of the committed 1.2 testbenches with
fresh copies; the function checks of release 1.2 on its own sources: the 19 runs of both 1.2 revisions at 1.111 ns (`make
bench12-ci`) and `signoff run --only lock,design,bench` on `icc_top_12` and
`icc_top_final_12`; then the grade's flow: the bank to its views and both
tops through global placement, the floorplan and scan checks, the register
port's strobe check and its fixture, the drop-in and macro fixtures,
equivalence of the placed bank with its RTL and `signoff run --early` on all
three levels. Coverage and mutants of releases 1.0 to 1.2 run through `make
release-function`, not in CI. CI's own runs on main passed in 72 minutes
at `4d94ae8` and 79 minutes at `168c815`, and `.ci/run` on a clean clone of
`7c0d432` with an empty `HOME` passed in 98 minutes on four sign-off
workers beside release run 7, against CI's aim of 20 minutes.

| command | what it does |
|---|---|
| `make bench` | the testbench runs in the simulator |
| `make xreset` | the four-state reset check of the RTL |
| `make model` | the three protocol models (outside CI) |
| `make final-src`, `make final-bench` | the final revision's sources in `build/final/src`, and its testbench runs |
| `make -f flow/flow.mk bank-final top-final` | both levels of the base to GDS |
| `make final-flow` | the final revision's top to GDS |
| `make signoff` | empties `build/`, lays out release 2.0's bank and both tops from the grade's sources, signs off `icc_bank_900`, `icc_top_900` and `icc_top_final_900` with `--record`, and runs the project's own checks of each revision; `signoff run signoff/NAME.toml --release --out build/signoff/release_NAME` then applies the release bars to each level |
| `make grade900-src`, `make grade900f-src` | each revision's grade sources in `build/grade900/src` or `build/grade900f/src` |
| `make grade900-bank`, `make grade900-top`, `make grade900f-top` | the grade's bank, and each revision's top, from synthesis to GDS, views and picture |
| `make grade900-bench`, `make grade900f-bench`, `make grade900-faults` | release 2.0's testbench, 19 runs of each revision on the grade's sources (`GRADE900_PERIOD_NS`, 1.111 ns unless set), and every fault patch of releases 1.1, 1.2 and the grade, each of which must make a run fail |
| `make grade900-scripts`, `make grade900f-scripts` | the project's own checks of each revision of the grade |
| `make handoff`, `make handoff-900` | release 2.0's hand-off of both revisions under `build/handoff/base-900` and `final-900`, each with a manifest and `TREE` |
| `make signoff-12` | release 1.2's whole sign-off: release 1.0's databases, the 1.1 bank and tops, both 1.2 tops by the metal-only stage, `icc_bank_11`, `icc_top_12` and `icc_top_final_12` with `--record`, and their own checks |
| `make release-function` | the function checks of releases 1.0 and 1.1, coverage and mutants of release 1.2, `r11-stray` and `faults12`, which the release run makes in a checkout of its own |
| `make release12-ci` | in `make ci`: `bench12-ci`, and sign-off's lock, design and bench checks of both 1.2 tops (`bench-top-12`, `bench-top-final-12`) |
| `make r12-src`, `make r12f-src`, `make r12-bench`, `make r12f-bench` | each 1.2 revision's sources in `build/r12/src` or `build/r12f/src`, and its 19 testbench runs |
| `make r12-top`, `make r12f-top` | each 1.2 top by the metal-only stage, with its GDS, views, pictures, trunk report and except comparison |
| `make r11-stray`, `make faults12` | the stray-fill run on the 1.1 RTL, and the 1.2 testbench on each of the four fault patches, where it must fail |
| `make bench12-periods`, `make faults12-periods` | the 19 runs of both 1.2 revisions at 1.0, 1.111, 1.25, 1.3 and 1.4285714 ns with a table of runs passed, and `faults12` at 1.111 and 1.25 ns (`FAULTS12_PERIODS`) |
| `make bench12-ci`, `make bench12-copies`, `make bench12-copies-check` | in `make ci`: the 19 runs of both 1.2 revisions at 1.111 ns; the committed 1.2 testbenches `tb/r12`, `tb/r12f`, `tests/cases/r12`, `tests/cases/r12f` written from the patched sources, and compared with fresh copies (with `bench12-copies-check-fixture`) |
| `make study900-routed`, `make study900-place study900-timing` | the 900 MHz study: the routed 1.2 databases timed at 1.111 ns by path class (`STUDY_RELEASE_BUILD` names the build folder of a make signoff), and the placed trial of the bank and base top at that period; `make study900-early-bank study900-early-top` run `signoff run --early` on the trial |
| `make signoff-10` | release 1.0's whole sign-off, as it ran at `b1e403c` |
| `make r11-src`, `make r11f-src` | each 1.1 revision's sources in `build/r11/src` or `build/r11f/src` |
| `make r11-bench`, `make r11f-bench` | each 1.1 revision's testbench runs, with the three stop runs on their own |
| `make r10-cm3`, `make faults11` | the 1.1 testbench on the 1.0 RTL, and on each fault patch, where it must fail |
| `make r11-bank`, `make r11-top`, `make r11f-top` | the 1.1 bank with spares and the 1.1 tops by their ECO stages |
| `make handoff HANDOFF_REVISIONS=...` | `"base-12 final-12"` gathers release 1.2 under `build/handoff/base-12` and `final-12`, `"base-11 final-11"` release 1.1, `"base final"` release 1.0's databases |

The project needs the `signoff` command, which is the project's sign-off
(version 1.6d in the run records "Release run 2" to "Release run 7"), and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, Verilator, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `rumur` (Debian
package) runs the protocol models.

## Where things are

| path | contents |
|---|---|
| `rtl/` | the RTL of the base: `common/` wrappers, `bank/`, `top/` |
| `eco/` | the final revision's patch, the release 1.1, 1.2 and 900 MHz grade patches, the 1.2 change in spare cells (`*.spares`), their make includes and the fault patches |
| `tb/`, `tests/` | the top-level testbench, its stimulus generator and cases; `tb/r12*` and `tests/cases/r12*` hold release 1.2's generated testbenches |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | one SDC per level, for the modes `func` and `shift`; `grade900/` holds the 900 MHz grade's and `study900/` the 900 MHz study's, both at 1.111 ns |
| `flow/` | the layout flow (floorplan, grid, scan, placement, clock tree, routing, views, hand-off); `grade900/` holds the 900 MHz grade's bank and top flows and release 1.2's outline, pin and macro references, `study900/` the study's placed trial |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of each release's levels and of the 900 MHz grade, and the locked limits of both grades |
| `designs/` | the design descriptions of each release's levels and of the 900 MHz grade |
| `doc/` | specification, interface, microarchitecture, integration notes, protocol models, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the tools, with their versions and hooks |
