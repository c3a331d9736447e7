# Taurage-ICC

Taurage-ICC is the integrity-tree counter cache of one DDR5-6400 channel in a
server processor's memory encryption engine. It returns the encryption counter
of every 64-byte line, caches the leaves of the channel's counter tree, has
every fetched node verified by the MAC engine against its parent, and keeps the
tree consistent when dirty nodes are written back. Each bank keeps five leaf
misses in flight, forty for the block. It is built in ASAP7 at 800 MHz as
eight identical hardened cache-bank partitions (`icc_bank`) under a top
partition (`icc_top`), with 64 SRAM macros, in two revisions: the base, and
the final revision with key-ID way reservation.

<img src="runs/img/top_base_11.png" width="560" alt="icc_top of release 1.1 routed, eight banks in two rows with the channel between them">

The picture is the routed base top of release 1.1 from the run record
"Release 1.1: integrity stop and spares by ECO"; the release run of release
1.1 ("Release run 3", `runs/2026-12-26-release-3.rst`) drew the same picture,
pixel for pixel.

## Status

**Release 1.1 is declared at commit `dac0254`: both revisions are signed
off.** Release 1.1 adds the integrity stop (design review R4-1): from the
edge that records a failed verification to a core reset, no counter is
handed out on the counter response or re-encryption ports (interface
specification, section Integrity stop). It also puts spare cells into every
level (R4-6), gives the base's flat hold path its margin (R4-4) and reports
the top's own density by region (R4-5). Each 1.1 level is made from its
release 1.0 routed database by a scripted ECO stage, every other cell left
in place, and `doc/integration.rst` (section Release 1.1: what changed) says
what changes for an integrator.

The figures come from the run record "Release run 3"
(`runs/2026-12-26-release-3.rst`): one `make signoff` from a clean checkout
of `01eac93` with an empty `build/` (122 minutes), which built release 1.0's
databases of both revisions, made the 1.1 bank and both 1.1 tops by their
spare and ECO stages, signed off each 1.1 configuration with `--record`, ran
the project's own scripts and exited 0. Commit `dac0254` adds only the
hand-off's make rules for 1.1 and the integration section: at it, `make
handoff` found every stage up to date and built both revisions, and
`signoff run --release` passed on all three configurations, one at a time.
`signoff/pending` is empty.

| item | `icc_bank_11` | `icc_top_11` (base) | `icc_top_final_11` (final) |
|---|---|---|---|
| whole sign-off, recorded | PASS, 29 checks | PASS, 31 checks | PASS, 31 checks |
| release bars (`--release`) | PASS, 30 checks | PASS, 32 checks | PASS, 32 checks |
| frozen against 1.0: ports, pins, pin order, outline, placement, clock tree | PASS | PASS | PASS |
| cells added / removed / resized / moved | 273 / 0 / 0 / 0 | 1,313 / 839 / 0 / 0 | 540 / 32 / 0 / 0 |
| nets rerouted | 56 | 3,693 | 1,544 |
| spares | 21 groups, 231 cells | 24 groups, 264 cells | 24 groups, 264 cells |
| setup slow, hold fast (alone) | +0.114 ns, 9.5 ps | +0.047 ns, 9.3 ps | +0.044 ns, 9.9 ps |
| flat timing with the banks | | setup +55.6 ps, hold 4.4 ps | setup +43.0 ps, hold 6.3 ps |
| own scripts | scan shift, SLVT share, utilization: pass | trunk, scan shift (17 chains), four-state reset of RTL and netlists, SLVT share, utilization with its fixture, flat timing, flat clock: pass | the same, and the macro comparison against the base on the 1.1 databases: pass |
| sign-off's testbench, 12 runs with the stop cases as phases | | pass | pass |
| hand-off views (`make handoff`) | in both | 22 files with a manifest | 22 files with a manifest |

The base's 1,313 added cells are 711 of the change, 37 delay cells for R4-4,
312 spares and tie cells and 253 repair buffers. The final's 540 are 211 of
the change, 312 spares and tie cells and 17 repair buffers. Every removed
cell is an old gate of a changed register's next state, named under
`except` in the sign-off configuration. The spares' mix, density and places
are in the specification, section Spare cells.

Commit `72dded7`, after the release, adds a testbench check that catches the
two bank error-path mutants that survived in the release's sign-off of both
1.1 tops (section Open items). It changes no RTL, and CI runs it in the
function checks of both 1.1 tops. The layout hash of the patches now takes
their RTL sections alone, so a build made before that commit redoes the 1.1
ECO stages once, from the same inputs. With it, `make r11-bench` and `make
r11f-bench` (16 runs each, the stop runs on their own) pass, and `make ci`
on a clone of `72dded7` passed in about 56 minutes on four sign-off workers,
beside the release runs. The commits after it change only records and
documents.

Release 1.0 stays buildable from this tree, because its databases are where
the ECO stages start: `rtl/`, `tb/`, `tests/` and `model/` are release 1.0,
and each 1.1 revision's sources are a copy with its patches from `eco/`
applied. To rebuild release 1.0 as it was released, check out `b1e403c` and
run `make signoff` there. In this tree, `make signoff-10` repeats release
1.0's whole sign-off from the same sources.

### Release 1.0

**Release 1.0 was declared at commit `b1e403c`, with both revisions signed
off.** The figures come from the run record "Release run 2"
(`runs/2026-12-26-release-2.rst`): one `make signoff` from a clean checkout
of `b1e403c` with an empty `build/`, which built both revisions to GDS,
signed off every level of both with `--record`, ran the project's own
scripts and the macro comparison, and exited 0. `signoff run --release` then
passed on all three configurations, and `make handoff` built the views of
both revisions. `signoff/pending` is empty. The commits after `b1e403c`
change only the records and documents.

| item | base revision | final revision |
|---|---|---|
| whole sign-off in both modes, recorded | `icc_bank` PASS, `icc_top` PASS | `icc_top_final` PASS (with the base `icc_bank`, whose RTL is unchanged) |
| release bars (`--release`) | `icc_bank` PASS, `icc_top` PASS | `icc_top_final` PASS |
| frozen against the base top: ports, pins, pin order, outline | | PASS (4 of 4) |
| macro comparison, 8 banks and 8 SRAMs in each | | PASS, 16 macros alike; the fixture with a moved bank is rejected |
| own scripts | pass: trunk report, scan shift (2 and 17 chains), SLVT share, utilization, flat timing, flat clock, four-state reset of RTL and netlists | pass: trunk report, scan shift, four-state reset of the netlists, SLVT share, utilization, flat timing, flat clock, macro comparison |
| function checks in CI | bank and top: bench, coverage, mutants | final top: bench, coverage, mutants |
| hand-off views (`make handoff`) | built, 22 files with a manifest | built, 22 files with a manifest |

### Revisions

The final revision is the base with `eco/final.patch` applied. The patch
changes the top alone: a 64-entry table of way masks written through the
register port, looked up by the request's key ID, and sixteen 32-bit miss
counts by key-ID group. The bank already honours the mask, so both tops use
the same hardened bank, with the same outline, pins and ports, and the base is
a drop-in fallback (`doc/integration.rst`, Hand-off). The final's top is built
by the base top's stages on the base bank, with the base top's pin shapes,
a global routing adjustment of 0.40 (0.25 for the base) and one more stage
after routing, an ECO that repairs the routed top to a setup margin of 60 ps;
its sign-off freezes ports, pins, pin order and outline against the base
top, and `make compare-macros` compares all 16 macro placements.

In release 1.1 each revision's top takes one more patch for the integrity
stop (`eco/integrity_stop.patch` for the base, `eco/integrity_stop_final.patch`
after `eco/final.patch` for the final), and both tops take the 1.1 bank,
which is the 1.0 bank with spares.

| | base 1.0 | final 1.0 | base 1.1 | final 1.1 |
|---|---|---|---|---|
| top, cells from synthesis | 25,263 | 28,358 | 25,072 | 28,378 |
| bank, cells from synthesis | 23,007 | the same bank | 23,007 | the same bank |
| `ID` register | 0x1CC0_0100 | 0x1CC0_0101 | 0x1CC0_0110 | 0x1CC0_0111 |

The 1.1 synthesis counts are of the resynthesized 1.1 RTL, which the ECO
stages compare with; the routed 1.1 tops are the 1.0 tops with the cells
added and removed that the table in section Status gives.

The requirements expected about 8% more unique logic for the drop. Counted
over the top and one bank, the final adds 6.4% (3,095 cells).

### RTL freeze

The RTL was frozen at commit `242879c`. Review finding R3-1 (misses served
one at a time, where the requirements set five outstanding misses per bank)
reopened it once: the walk tracker was split into a sequencer and a leaf path
(commit `4a3775c`), and the bank did not change. The outlines, pins, bank
placement and partition ports stayed frozen. Review finding R4-1 (counters
can repeat after an integrity error once the altered node is restored)
reopened it for release 1.1: the integrity stop changes the top's RTL of
both revisions (commit `9148133`), as patches in `eco/` so that release 1.0
still builds, and the bank did not change. The change was made on the
routed 1.0 databases by ECO stages, and each 1.1 level's sign-off freezes
its ports, pins, pin order, outline, placement and clock tree against 1.0.

| level | die (um) | core (um) | die area (um2) |
|---|---|---|---|
| `icc_bank` | 139.536 x 139.320 | 137.376 x 137.160 | 19,440 |
| `icc_top` | 662.256 x 301.050 | 660.096 x 298.890 | 199,372 |

## Targets

Figures of release 1.1 from the run record "Release run 3"
(`runs/2026-12-26-release-3.rst`), commit `01eac93`. Release 1.0's are in
the run record "Release run 2".

| target | limit | base | final | how measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz | setup slack bank +0.114 ns, top +0.047 ns, flat +55.6 ps | top +0.044 ns, flat +43.0 ps | sign-off `slack`, flat timing |
| hold, fast corner | 0 | bank +0.009 ns, top +0.009 ns, flat +4.4 ps | top +0.010 ns, flat +6.3 ps | sign-off `slack`, flat timing |
| register clock, scan shift | 100 MHz each | timed in `func` and `shift`, flat shift setup +4.75 ns | flat shift setup +4.72 ns | sign-off, flat timing |
| uncertainty | 40 ps setup, 8 ps hold | in both SDCs | the same SDC | sign-off `sdc` |
| port budgets | counter 500 ps, DRAM 625 ps, MAC 560 ps, re-encryption 680 ps, register 5 ns | met | met | sign-off `sdc`, `slack` |
| SLVT share | at most 25% of cells | bank 1.8%, top 5.6% | top 9.1% | own script |
| clock insertion, port to any flop or SRAM | at most 600 ps | 499.0 to 539.9 ps flat | 497.7 to 554.9 ps flat | own flat clock check |
| clock skew | at most 100 ps | 40.9 ps flat | 57.2 ps flat | own flat clock check |
| trunk to the bank clock pins | 340 ps, 20 ps apart (plan) | 318.1 to 329.1 ps | 314.1 to 320.4 ps | own trunk report, routed |
| bank utilization, near-square | 52% | 52.0% at the floorplan, 54.8% routed with spares | the same bank | floorplan check, own script |
| top's own density, west region and channel mouth | 60% and 55% (placement density, own limit) | 24.1% and 30.4% | 25.6% and 51.8% | own utilization script |
| top outline, channels | 2.2:1, channels at most 12 um | 662.256 x 301.050 um (2.20), channel 11.88 um | identical (frozen) | floorplan, sign-off `frozen` |
| layers | bank M1 to M6, top M1 to M7 | sign-off `routing` passes | passes | sign-off `routing` |
| static IR drop | 2.5% per rail (bank 1.5%, top 1.0%) | bank 0.60%, top 0.76% | top 0.76% | sign-off `ir` |
| throughput | one response per cycle | 100% | 100% | bench `workload` |
| hit latency | at most 9 cycles | 8 cycles | 8 cycles | bench `workload` |
| same-node bubbles | 0 | 0 | 0 | bench `same_node` |
| outstanding misses per bank | 5 (the fill/evict entries) | 5 | 5 | bench `outstanding` |
| no counter after a failed verify | none until a core reset | `cm3`, `stop_in_flight`, `stop_reset` and the repeated-counter check pass | the same | bench |
| bank size | 24,000 cells (estimate), 8 SRAMs | 23,007 cells, 8 SRAMs | the same bank | synthesis |
| top size | 16,000 cells of its own (estimate) | 25,072 | 28,378 | synthesis |
| whole block | about 208,000 cells, 64 SRAMs | 209,077 cells, 64 SRAMs | 212,383 cells, 64 SRAMs | sign-off `levels` |
| power at the workload, typical corner | | bank 29.1 mW, top 237.7 mW | top 238.9 mW | sign-off `power` |

The top's own cells are 58% over the estimate of 16,000: the leaf path,
which serves the forty misses in flight, holds about 4,000 flops of records,
parent registers and landing buffers. The limit, twice the estimate, is
32,000.

SRAM timing rests on the kit's SRAM views, which are the same at every
corner, so the slacks of SRAM paths are estimates. LVS traced metal and vias
to the cells' pins and extracted no device, because the kit has no LVS deck
for ASAP7.

## Open items

No check of either revision failed in release 1.1's release run ("Release
run 3"), and `signoff/pending` is empty.

The items below are not failures of a check, but they are not closed either.

- The base's flat hold at the fast corner is 4.4 ps in release 1.1, against
  about 9 ps at each level alone. The path runs from `scan_in[0]` through
  the input buffer and two buffers to the scan input of
  `u_mac_end.mac_req_data[503]`, in both modes. As on the path of R4-4, the
  input's minimum delay counts from a reference register that the clock
  reaches at 314.6 ps flat, and the capturing flop is clocked at 374.0 ps.
  The R4-4 path itself (`dram_fill_data[514]` to
  `u_leaf_path.g_buffer[1].tag[2]`, 0.8 ps in release 1.0) has 8.5 ps. The
  final's flat hold is 6.3 ps.
- The final's top reaches its setup slack through an ECO stage after
  routing: some nets that leave the crowded channel mouth go round over the
  banks on M7, and the ECO sizes their buffer chains for that way (run record
  "Final revision: ECO stage for flat timing"). The detours stay.
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  and LVS traced metal only (no ASAP7 LVS deck).
- Misses to leaves under two level-1 nodes that alternate in job order move
  slot 1 each time and are served at one ancestor fetch each. The
  `outstanding` run starts banks 4 to 7 120 cycles after banks 0 to 3 to
  reach five per bank. The miss bandwidth of random traffic is derived in
  the specification, not measured.
- In release 1.0, counters of the lost update can repeat after an
  integrity error once the altered node is restored (design review CM-3);
  its integration notes make the error fatal for the keys in use. Release
  1.1 stops handing out counters instead. The 1.1 testbench's
  repeated-counter check fails with the `cm3` case on the 1.0 RTL (`make
  r10-cm3`).
- Release 1.1: the stop needs a re-encryption engine that knows the stop
  flag and buffers all five transfers, and the MAC key must change after a
  core reset, as the start-up steps say (design review S-2, S-6). No test
  covers these duties of the engine.
- Release 1.1: two mutants of the bank's error path (`d_error` stuck at 0,
  and the install-error condition of an entry) survived in the release's
  sign-off of both 1.1 tops, because the stop puts the error on every
  response after a failed verify. Commit `72dded7`, after the release, adds
  a check that a lone request for a leaf whose verify failed fetches it
  again, which catches both in the bench and mutants groups of both 1.1
  tops; the release's whole sign-off ran without it. A fault that changes
  only the bank's error bit on its response bus still shows at no port of a
  1.1 top. It could show only in the bank's own sign-off, whose testbench
  runs the bank under the 1.0 top. A write of 1 to
  `INTEGRITY_ERROR` at the recording edge is not tested.
- Release 1.1: the final's ECO reaches +44 ps at its stage, below the 60 ps
  margin its repair aims at. The final's port registers are written as a
  mask on their old next state, because the base's cone copy did not route
  in the final's channel mouth.
- Random misses are served one ancestor walk at a time (design review R4-2,
  about 1.4 misses per 1,000 cycles for the block, derived, not measured),
  and the final's channel mouth has more nets than tracks (R4-3, mouth
  density 51.3% in release 1.0's final and 51.8% in 1.1's, against a limit
  of 55%). Both need a revision that is laid
  out again.
- In the final revision a one-way mask can close the request port for every
  key ID for up to one miss latency (F-1), and the base bank already holds
  the mask logic, so both revisions share one bank (F-4). Both are stated,
  not changed.
- No run holds one late fill while all four parent registers are in use
  (CM-7), and several review rows are statements with no test (F-6, F-9,
  F-10, F-11).
- The concurrent protocol model holds two banks of two entries and two
  requests in flight; the design's forty records, four landing buffers and
  four parent registers are never filled in it. The serial model's variant
  `EVICT_ENDS_AT_RESULT` is not seen to fail at its size, so `make
  model-variants` exits 1 on that listed miss.
- One mutation survivor (the select of `node_level_q` in the walk tracker's
  dispatch) is answered by an argument in the testbench notes, not a test.
- The hand-off SPEF files of the three corners come from the kit's single
  extraction model.
- The flow pins every layout session to eight threads, so `THREADS` does not
  lower it.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the bank,
the base top and the final top of release 1.0 and on the three release 1.1
configurations, then the bank's flow through global
placement (with the top placed on it) with its checks (the utilization
fixture among them), equivalence of the placed bank with the RTL, `signoff run --early` on both levels and the
floorplan and scan checks.

| command | what it does |
|---|---|
| `make bench` | the testbench runs in the simulator |
| `make xreset` | the four-state reset check of the RTL |
| `make model` | the three protocol models (outside CI) |
| `make final-src`, `make final-bench` | the final revision's sources in `build/final/src`, and its testbench runs |
| `make -f flow/flow.mk bank-final top-final` | both levels of the base to GDS |
| `make final-flow` | the final revision's top to GDS |
| `make signoff` | empties `build/`, builds release 1.0's databases, makes the 1.1 bank and both 1.1 tops by their ECO stages, signs off the three 1.1 configurations with `--record`, and runs the project's own checks |
| `make signoff-10` | release 1.0's whole sign-off, as it ran at `b1e403c` |
| `make r11-src`, `make r11f-src` | each 1.1 revision's sources in `build/r11/src` or `build/r11f/src` |
| `make r11-bench`, `make r11f-bench` | each 1.1 revision's testbench runs, with the three stop runs on their own |
| `make r10-cm3`, `make faults11` | the 1.1 testbench on the 1.0 RTL, and on each fault patch, where it must fail |
| `make r11-bank`, `make r11-top`, `make r11f-top` | the 1.1 bank with spares and the 1.1 tops by their ECO stages |
| `make handoff` | gathers the hand-off views of both revisions of release 1.1 under `build/handoff/base-11` and `final-11`, each with a manifest (`HANDOFF_REVISIONS="base final"` for release 1.0's databases) |

The project needs the `signoff` command, which is the project's sign-off
(version 1.6d in the run records "Release run 2" and "Release run 3"), and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, Verilator, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `rumur` (Debian
package) runs the protocol models.

## Where things are

| path | contents |
|---|---|
| `rtl/` | the RTL of the base: `common/` wrappers, `bank/`, `top/` |
| `eco/` | the final revision's patch, the release 1.1 patches, their make includes and the stop's fault patches |
| `tb/`, `tests/` | the top-level testbench, its stimulus generator and cases |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | one SDC per level, for the modes `func` and `shift` |
| `flow/` | the layout flow (floorplan, grid, scan, placement, clock tree, routing, views, hand-off) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both levels and of the final top, and the locked limits |
| `designs/` | the design descriptions of both levels and of the final top |
| `doc/` | specification, interface, microarchitecture, integration notes, protocol models, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the tools, with their versions and hooks |
