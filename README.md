# Taurage-ICC

Taurage-ICC is the integrity-tree counter cache of one DDR5-6400 channel in a
server processor's memory encryption engine. It returns the encryption counter
of every 64-byte line, caches the leaves of the channel's counter tree, has
every fetched node verified by the MAC engine against its parent, and keeps the
tree consistent when dirty nodes are written back. Each bank keeps five leaf
misses in flight, forty for the block. It is built in ASAP7 at 800 MHz as
eight identical hardened cache-bank partitions (`icc_bank`) under a top
partition (`icc_top`), with 64 SRAM macros, in two revisions: the base, and
the final revision with key-ID way reservation. A 900 MHz grade for
DDR5-7200 channels, both revisions laid out again from RTL as a drop-in for
release 1.2, is signed off level by level and waits for its release bars
(release 2.0, section Status).

<img src="runs/img/release6_top_base.png" width="560" alt="icc_top of the 900 MHz grade routed, eight banks in two rows with the channel between them">

The picture is the routed base top of the 900 MHz grade from the run record
"Release run 6" (`runs/2026-12-28-release-6.rst`), drawn without its
supply nets. Release 1.2's base top is in the run record "Release run 4".

## Status

### Release 2.0: the 900 MHz grade

**Release 2.0 is not declared: its release bars have not run.** Its three
levels (`icc_bank_900`, `icc_top_900`, `icc_top_final_900`) are laid out
again from RTL at a core period of 1.111 ns on release 1.2's outlines, pins,
partition ports and bank places. Since the register port mend (design review
R8-1 to R8-3) the grade performs a register write in flight at a core reset
after the reset, takes the register port's access strobe from one flop, and
times `scan_in[16]` and `scan_out[16]` on `reg_clk` with their hold checked.

The figures come from the run record "Release run 6"
(`runs/2026-12-28-release-6.rst`): one `make signoff` from a clean checkout of
`dc3b47c` with an empty `build/`, moved to `10ce809` (a corrected fault
command) before the final's sign-off. The bank and the final top gave SIGNOFF
PASS with `--record`. The base top's whole sign-off in that run passed 30
checks and failed `faults` on one item, whose build command at `dc3b47c`
named its patch by a wrong path (mended at `10ce809`). Repeated whole with
`--record` on the same databases at `168c815`, it gave SIGNOFF PASS, 31
checks (14 faults caught), with the same recorded figures.
The project's own scripts passed for both revisions.
`signoff run --release` has not been run on any grade level, and the grade's
hand-off (`make handoff-900`) has not been built.

| item | `icc_bank_900` | `icc_top_900` (base) | `icc_top_final_900` (final) |
|---|---|---|---|
| whole sign-off, recorded, in `make signoff` | PASS, 29 checks | PASS, 31 checks (14 faults caught), repeated at `168c815` after a fault command's path was mended | PASS, 31 checks (15 faults caught) |
| release bars (`--release`) | not run | not run | not run |
| frozen against release 1.2: ports, pins, pin order, outline | PASS | PASS | PASS |
| setup slow, hold fast (alone) | +0.099 ns, 9.1 ps | +0.018 ns, 5.5 ps | +0.017 ns, 7.6 ps |
| chain 16 in shift mode at FF: hold of `scan_in[16]`, `scan_out[16]` | | 5.5 ps, 80.6 ps | 7.6 ps, 131.4 ps |
| flat timing with the banks, setup slow and hold fast | | +13.9 ps, 5.4 ps | +23.5 ps, 7.3 ps |
| flat clock, insertion and skew | | 469.4 to 515.6 ps, 46.2 ps | 483.8 to 526.2 ps, 42.3 ps |
| register writes across core resets (grade testbench) | | 132 trials, 0 wrong | 220 trials, 0 wrong |
| hit latency, throughput (sign-off's testbench) | 8 cycles, 100% | 8 cycles, 100% | 8 cycles, 100% |
| own scripts | scan shift (2 chains, 6,479 flops) and its fixture, SLVT share, utilization: pass | scan shift (17 chains, 61,129 flops), drop-in and its fixture, bank places, SLVT share, flat timing, flat clock, port groups, utilization, four-state reset of RTL and netlists: pass | the same (61,976 flops), and the macro comparisons against release 1.2 and the grade's base with their fixture: pass |

The grade's RTL is release 1.2's of each revision with one patch more
(`eco/grade900.patch`, `eco/grade900_final.patch`), all of it in the top
(microarchitecture, section 900 MHz grade): the re-encryption queue's enable
logic taken off `reenc_req_ready`, the DRAM end's landing clock gate enabled
from registers, the ingress's credits counted from the registered request,
the DRAM and MAC readies and the MAC result off wide enables, and in the
final a copy of the FILL data register for the east columns. Release
1.2's testbenches are locked, and all 19 runs of each revision pass at
1.111 ns on the grade's sources. Every fault patch of releases 1.1 and 1.2
and each of the grade's five new ones makes a run fail (`make
grade900-faults`, 21 faults). The register port mend is one patch more
for each revision (`eco/grade900_reg_port.patch`,
`eco/grade900_reg_port_final.patch`), and the grade's testbench is the
locked one with a sweep of register writes across core resets
(`eco/grade900_bench.patch`, `eco/grade900_bench_final.patch`, in
`tb/grade/icc_tb.sv` of each patched tree). No cycle was added to the hit path (design
review R7-2): the hit latency stays 8 cycles, since both hit-path classes
that could have asked for the ninth close after routing. The layout places
each interface's registers beside its pins (R7-1), lays the channel mouth
out anew (R4-3), clocks each port group from leaf nets of its own within
20 ps of the budgets' reference (R6-4) and gives every spare group a scan
flop on the chains (R5-2). `doc/integration.rst` (section 900 MHz grade:
what changed) says what changes for an integrator.

Releases 1.0 to 1.2 still build from this tree: `make signoff-12` repeats
release 1.2's whole sign-off, `make signoff-10` release 1.0's. To rebuild a
release as it was released, check out its commit (`d4b3785` for 1.2,
`dac0254` for 1.1, `b1e403c` for 1.0) and run `make signoff` there.

### Release 1.2

**Release 1.2 is declared at commit `d4b3785`: both revisions are signed
off.** It keeps three faults that releases 1.0 and 1.1 share and that the
900 MHz grade's sources mend (design review R8-1 to R8-3): a register write
in flight at a core reset can be cleared by the reset and still be
acknowledged, the register port's access strobe is combinational on both
asynchronously asserted resets, and `scan_in[16]` and `scan_out[16]` are
constrained on `clk`, so their hold is never checked. Release 1.2 is not
laid out again for them. Release 1.2 adds `STATUS.STRAY_FILL` (design review R5-1): bit 4 of
`STATUS` is set at the edge after a fill is discarded because its tag
matches no outstanding fetch, and is cleared by a write of 1 or a core reset
(interface specification, sections Node fetch and fill, Register port and
Hung fetches). Each 1.2 top is its revision's routed 1.1 top with spare
cells of release 1.1 connected in the metal layers M1 to M4 alone: no cell
is added, removed, resized or moved, and every shape from M5 and V4 up is
release 1.1's. The 1.1 bank serves both 1.2 tops unchanged.
`doc/integration.rst` (section Release 1.2: what changed) says what changes
for an integrator.

The figures come from the run record "Release run 4"
(`runs/2026-12-27-release-4.rst`): one `make signoff` from a clean checkout
of `d4b3785` with an empty `build/` (163 minutes), which built release 1.0's
databases of both revisions and the 1.1 bank and tops, made both 1.2 tops by
the metal-only stage, signed off `icc_bank_11`, `icc_top_12` and
`icc_top_final_12` with `--record`, ran the project's own scripts and exited
0. `signoff run --release` passed on `icc_bank_11` (30 checks) and
`icc_top_12` (32 checks), each in a folder of its own beside the later
steps. That of `icc_top_final_12` had no result when the release was
declared (design review R6-1). Run again on the same databases and commit,
with the recorded figures that make signoff had written, it passed 32
checks (run record "Release run 4", section Release bars of the final).
`make handoff` then built 22 files with a manifest for each revision.
`make release-function` passed on a clean checkout of `3924fc7`, whose build
inputs are the same: the function checks of releases 1.0 and 1.1, the
stray-fill run on the 1.1 RTL (`r11-stray`) and the four fault patches
(`faults12`). `make ci` on a clone of `d4b3785` with an empty `HOME` passed
in 37 minutes on four sign-off workers, beside the release run. A first
release run at `3924fc7` was stopped in the base top's sign-off, whose
`levels` check failed because a release-bar run of `icc_bank_11` beside it
had emptied the bank's recorded run folder as the top read it; the run
record says more. The pending list was empty at that release.

| item | `icc_bank_11` | `icc_top_12` (base) | `icc_top_final_12` (final) |
|---|---|---|---|
| whole sign-off, recorded | PASS, 29 checks | PASS, 31 checks | PASS, 31 checks |
| release bars (`--release`) | PASS, 30 checks | PASS, 32 checks | PASS, 32 checks (run after the declaration, R6-1) |
| frozen against 1.1: ports, pins, pin order, outline, base layers, clock tree, masks M5 to M9 and V4 to V8 | (frozen against 1.0 in release 1.1) | PASS | PASS |
| cells added / removed / resized / moved | | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| nets rerouted (sign-off's count) | | 39 | 38 |
| shapes changed, removed / added | | M2 103 / 134, M3 70 / 238, M4 10 / 163, vias V1 to V3 157 / 510, M1 and M5 up none | M2 72 / 110, M3 39 / 151, M4 5 / 80, vias V1 to V3 110 / 354, M1 and M5 up none |
| spares used / left | none / 231 | 19 of groups 04 and 07 / 245 | 18 of groups 05 and 07 / 246 |
| setup slow, hold fast (alone) | +0.114 ns, 9.5 ps | +0.047 ns, 9.3 ps | +0.044 ns, 9.9 ps |
| flat timing with the banks | | setup +55.4 ps, hold 1.4 ps | setup +43.0 ps, hold 3.7 ps |
| flat clock, the new sinks included | | 499.0 to 539.9 ps, skew 40.9 ps | 497.7 to 554.9 ps, skew 57.2 ps |
| own scripts | scan shift, SLVT share, utilization: pass | scan shift (17 chains, the off-chain flops named, and its fixture), four-state reset of RTL and netlists, SLVT share, utilization with its fixture, flat timing, flat clock, trunk, the change's paths, the except comparison and its fixture: pass | the same, and the macro comparison against the base on the 1.2 databases with its fixture: pass |
| sign-off's testbench, 12 runs with the stop and stray-fill cases as phases | | pass | pass |
| hand-off views (`make handoff`) | in both | 22 files with a manifest | 22 files with a manifest |

The base uses 19 spare cells, nine in the group beside the register file and
ten beside the fill port (four NAND2, three NOR2, three INV, two each of
AO22, AOI22 and OAI22, a BUF and two flops), and the final 18. The two flops
become the fill transfer's register and `STRAY_FILL`, each on its nearest
clock leaf net, and are off the scan chains (design review R5-2,
specification, section Scan). The run record "Release 1.2: stray-fill
status in metal alone" has the spares by group and cell, the shapes by
layer and the change's paths.

Releases 1.0 and 1.1 stay buildable from this tree, because their databases
are where the ECO stages start: `rtl/`, `tb/`, `tests/` and `model/` are
release 1.0, and each later revision's sources are a copy with its patches
from `eco/` applied. To rebuild release 1.0 as it was released, check out
`b1e403c` and run `make signoff` there; for release 1.1, check out `dac0254`.
In this tree, `make signoff-10` repeats release 1.0's whole sign-off, and
`make signoff-top-11 signoff-top-final-11` those of the 1.1 tops.

### After release 1.2: the testbench at any core period, and the 900 MHz study

No design changed after release 1.2: the RTL, the layouts and the hand-off
views are those of `d4b3785`. Four things followed it.

**Release 1.2's testbench was revised (design review R6-2).** Run at a core
period of 1.111 ns, whose ratio to `reg_clk`'s 10 ns is not whole, the 1.2
testbench failed the clear-edge check of `misses` in both revisions. The
cause lay in the testbench: it counted each trial's offsets from the core
edges seen 0.1 ns after a free-running `reg_clk` edge, and at such a ratio
that edge drifts against `clk`, so a trial that started just before a `clk`
edge counted from one edge late. In every access the register port
performed the access at the third `clk` edge after the `reg_clk` edge that
took the request in. Since commit `bd569ba` (merged at `4509a41`) each
trial holds `reg_clk` low until a quarter or three quarters of a core
period after a `clk` edge, so both sweeps of a phase start at the same
phase at any period. Only the testbench hunks of `eco/stray_fill.patch` and
`eco/stray_fill_final.patch` changed; the RTL they give is byte for byte
the signed-off RTL. The run record "Release 1.2 bench at other core
periods" (`runs/2026-12-27-bench-periods.rst`) has the trace and the table.

| check, revised bench | base 1.2 | final 1.2 |
|---|---|---|
| 19 runs at 1.0, 1.111, 1.25, 1.3 and 1.4285714 ns (`make bench12-periods`, `459f4d5`) | 19 of 19 at each | 19 of 19 at each |
| the same bench before the revision | 18 at 1.111, 17 at 1.3, 18 at 1.4285714 ns | the same |
| four fault patches at 1.111 and 1.25 ns (`make faults12-periods`) | each made a run fail at both | (base sources) |
| sign-off `--only lock,design,bench,coverage,mutants,gatesim` on the committed copies (`5873cb7`) | SIGNOFF PARTIAL, 6 of 6 passed (15 minutes, six workers) | SIGNOFF PARTIAL, 6 of 6 passed (18 minutes) |

The whole sign-off of release 1.2 (release run 4) ran the testbench as it
was at `d4b3785`. It was not repeated with the revised testbench, because
the RTL and layouts did not change; the function groups and gate-level
simulation above were.

**Release 1.2's testbenches are committed files.** `tb/r12/icc_tb.sv` and
`tests/cases/r12/*.hex` (base) and `tb/r12f/icc_tb.sv` and
`tests/cases/r12f/*.hex` (final), 19 case files each, are generated by
`make bench12-copies` from `tb/`, `tests/` and the patches in `eco/`. The
1.2 configurations read them, and CI compares them with fresh copies
(`make bench12-copies-check`, whose fixture changes one byte of a copy and
must fail). CI also runs the 19 runs of both revisions at 1.111 ns.

**The hand-off names the files that differ from its commit (R6-3).** Each
revision's folder holds `TREE` beside `MANIFEST`, listing every modified,
added, deleted or untracked file with its sha256. Gathered after a
recorded sign-off run of `icc_bank_11` on a commit without that
configuration's rows, the `base-12` hand-off named `runs/signoff.csv` alone
(run record "Release run 4", section Hand-off).

**A timing study for a 900 MHz grade (DDR5-7200)** timed the routed 1.2
databases at a core period of 1.111 ns and placed a trial of the bank and
the base top at that period (run record "900 MHz timing study",
`runs/2026-12-27-study-900.rst`). At the slow corner the routed databases
fail setup by up to 21.1 ps in the bank and 83.7 ps (base) and 92.0 ps
(final) flat, nearly all of it on the top's port paths, whose budgets are
absolute, and on the channel buses from the far bank column. No hold path
fails. The placed trial, repaired at the new period, meets setup in every
class after placement (bank +49.8 ps, top +7.2 ps, SLVT 1.1% and 11.9%),
and `signoff run --early` on it passed every early check of the new
configurations `icc_bank_900` and `icc_top_900` (SIGNOFF PARTIAL, 5
passed each). The record's plan gives a fix at the cause of each failing
class with the gain expected from the trial; the grade that followed it is
in section Release 2.0. The study's early runs were made with the grade
configurations as they then stood, on the trial's files, which now name the
grade's own build. The study's files are named `study900`
(`constraints/study900/`, `flow/study900/`, `scripts/study900_*`).

### Release 1.1

**Release 1.1 was declared at commit `dac0254`, with both revisions signed
off.** It added the integrity stop (design review R4-1): from the edge that
records a failed verification to a core reset, no counter is handed out on
the counter response or re-encryption ports. It also put spare cells into
every level (R4-6), gave the base's flat hold path its margin (R4-4) and
reported the top's own density by region (R4-5). Each 1.1 level was made
from its release 1.0 routed database by a scripted ECO stage, every other
cell left in place. The figures come from the run record "Release run 3"
(`runs/2026-12-26-release-3.rst`), one `make signoff` from a clean checkout
of `01eac93`, and `signoff run --release` passed on all three configurations
at `dac0254`.

| item | `icc_bank_11` | `icc_top_11` (base) | `icc_top_final_11` (final) |
|---|---|---|---|
| whole sign-off, recorded | PASS, 29 checks | PASS, 31 checks | PASS, 31 checks |
| release bars (`--release`) | PASS, 30 checks | PASS, 32 checks | PASS, 32 checks |
| frozen against 1.0: ports, pins, pin order, outline, placement, clock tree | PASS | PASS | PASS |
| cells added / removed / resized / moved | 273 / 0 / 0 / 0 | 1,313 / 839 / 0 / 0 | 540 / 32 / 0 / 0 |
| nets rerouted | 56 | 3,693 | 1,544 |
| setup slow, hold fast (alone) | +0.114 ns, 9.5 ps | +0.047 ns, 9.3 ps | +0.044 ns, 9.9 ps |
| flat timing with the banks | | setup +55.6 ps, hold 4.4 ps | setup +43.0 ps, hold 6.3 ps |

Commit `72dded7`, after that release, added a testbench check that catches
two bank error-path mutants that had survived in the release's sign-off of
both 1.1 tops (section Open items).

### Release 1.0

**Release 1.0 was declared at commit `b1e403c`, with both revisions signed
off.** The figures come from the run record "Release run 2"
(`runs/2026-12-26-release-2.rst`): one `make signoff` from a clean checkout
of `b1e403c` with an empty `build/`, which built both revisions to GDS,
signed off every level of both with `--record`, ran the project's own
scripts and the macro comparison, and exited 0. `signoff run --release` then
passed on all three configurations, and `make handoff` built the views of
both revisions. The pending list was empty. The commits after `b1e403c`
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
which is the 1.0 bank with spares. In release 1.2 each top takes one more
patch for the stray-fill status (`eco/stray_fill.patch` after the base's,
`eco/stray_fill_final.patch` after the final's), and both keep the 1.1 bank.

| | base 1.0 | final 1.0 | base 1.1 | final 1.1 | base 1.2 | final 1.2 |
|---|---|---|---|---|---|---|
| top, cells from synthesis | 25,263 | 28,358 | 25,072 | 28,378 | 25,726 | 28,158 |
| bank, cells from synthesis | 23,007 | the same bank | 23,007 | the same bank | the 1.1 bank | the 1.1 bank |
| `ID` register | 0x1CC0_0100 | 0x1CC0_0101 | 0x1CC0_0110 | 0x1CC0_0111 | 0x1CC0_0120 | 0x1CC0_0121 |

The 1.1 and 1.2 synthesis counts are of the resynthesized RTL of that
release, which the ECO stages and sign-off's equivalence check compare
with. The routed 1.1 tops are the 1.0 tops with the cells added and removed
that release 1.1's table gives, and the routed 1.2 tops hold exactly the
cells of the 1.1 tops.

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
Review finding R5-1 (a fill whose tag matches no outstanding fetch is
discarded without a trace) reopened it for release 1.2: `STATUS.STRAY_FILL`
changes the top's RTL of both revisions (commit `078b306`), again as
patches in `eco/` after the 1.1 patches, so that releases 1.0 and 1.1 still
build, and the bank did not change. The change was made in the metal layers
alone, and each 1.2 top's sign-off freezes its ports, pins, pin order,
outline, cells and places, clock tree and the masks from M5 and V4 up
against its 1.1 database.

| level | die (um) | core (um) | die area (um2) |
|---|---|---|---|
| `icc_bank` | 139.536 x 139.320 | 137.376 x 137.160 | 19,440 |
| `icc_top` | 662.256 x 301.050 | 660.096 x 298.890 | 199,372 |

## Targets

### 900 MHz grade

Figures of the grade from the run record "Release run 6"
(`runs/2026-12-28-release-6.rst`), `make signoff` at commits `dc3b47c` and
`10ce809`.
Every target of the 800 MHz grade stands, with the core clock at 900 MHz
and the SRAM power at 1.69 mW and 0.34 mW a macro.

| target | limit | base | final | how measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | setup slack bank +0.099 ns, top +0.018 ns, flat +13.9 ps | top +0.017 ns, flat +23.5 ps | sign-off `slack`, flat timing |
| hold, fast corner | 0 | bank +0.009 ns, top +0.005 ns, flat +5.4 ps | top +0.008 ns, flat +7.3 ps | sign-off `slack`, flat timing |
| scan shift, register clock | 100 MHz each | flat shift setup +4.70 ns; chain 16's ports on `reg_clk`, hold 5.5 ps at FF | flat shift setup +4.72 ns; chain 16's ports on `reg_clk`, hold 7.6 ps at FF | sign-off, flat timing |
| port budgets | counter 500 ps, DRAM 625 ps, MAC 560 ps, re-encryption 680 ps, register 5 ns | met; port groups flat +13.9 to +118.3 ps at SS | met; port groups flat +23.5 to +107.7 ps at SS | sign-off `sdc`, `slack`, own port check |
| SLVT share | at most 25% of each level's cells | bank 1.9%, top 13.6% | top 11.3% | own script |
| clock insertion, port to any flop or SRAM | at most 600 ps | 469.4 to 515.6 ps flat | 483.8 to 526.2 ps flat | own flat clock check |
| clock skew | at most 100 ps | 46.2 ps flat | 42.3 ps flat | own flat clock check |
| drop-in: outline, pins, pin order, ports, bank and SRAM places | as release 1.2 | sign-off `frozen` 4 of 4, macro comparison 16 SRAMs and 8 banks | the same, and the final's banks against the grade's base | sign-off `frozen`, own scripts |
| bank utilization | 52% at the floorplan (outline as released) | 54.8% routed with spares | the same bank | own script |
| top's own density, west region and channel mouth | 60% and 55% | 26.1% and 15.4% | 28.2% and 18.3% | own utilization script |
| layers | bank M1 to M6, top M1 to M7 | sign-off `routing` passes | passes | sign-off `routing` |
| static IR drop | 2.5% per rail (bank 1.5%, top 1.0%) | bank 0.67%, top 0.85% | top 0.85% | sign-off `ir` |
| throughput, hit latency, same-node bubbles, misses per bank | 100%, at most 9, 0, 5 | 100%, 8, 0, 5 | 100%, 8, 0, 5 | sign-off `bench` |
| bank and top size | 24,000 and 16,000 cells (estimates) | bank 23,206, top 24,707 from synthesis | top 28,394 from synthesis | synthesis |
| whole block | about 208,000 cells, 64 SRAMs | 209,944 cells, 64 SRAMs | 213,631 cells, 64 SRAMs | sign-off `levels` |
| power at the workload, typical corner | | bank 32.6 mW, top 267.5 mW | top 268.7 mW | sign-off `power` |

### Release 1.2

Figures of release 1.2 from the run record "Release run 4"
(`runs/2026-12-27-release-4.rst`), commit `d4b3785`. Release 1.1's are in
the run record "Release run 3" and release 1.0's in "Release run 2".

| target | limit | base | final | how measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz | setup slack bank +0.114 ns, top +0.047 ns, flat +55.4 ps | top +0.044 ns, flat +43.0 ps | sign-off `slack`, flat timing |
| hold, fast corner | 0 | bank +0.009 ns, top +0.009 ns, flat +1.4 ps | top +0.010 ns, flat +3.7 ps | sign-off `slack`, flat timing |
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
| stray fills seen | `STATUS.STRAY_FILL` set by each, cleared by a write of 1 or a core reset | `stray_fill`, `stray_clear_edge`, `stray_reset` pass; `stray_fill` fails on the 1.1 RTL | the same | bench |
| bank size | 24,000 cells (estimate), 8 SRAMs | 23,007 cells, 8 SRAMs | the same bank | synthesis |
| top size | 16,000 cells of its own (estimate) | 25,726 | 28,158 | synthesis |
| whole block | about 208,000 cells, 64 SRAMs | 209,731 cells, 64 SRAMs | 212,163 cells, 64 SRAMs | sign-off `levels` |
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

The pending list is `tb/pending`, and it is empty. All three grade levels
have a recorded SIGNOFF PASS (run record "Release run 6", the base top's
from its repeat at `168c815`).

The grade's open items:

- Release 2.0's bars are not run: no `signoff run --release` on the three
  grade configurations, and no grade hand-off (`make handoff-900`).
- The register port's `ack_q` is the one flop at which a falling `rst_n`
  meets `reg_clk`: for a reset inside its setup and hold window that flop
  decides whether `reg_ack` rose before the reset. Its arming flop
  `u_reg_port.armed_q` clears asynchronously and is off the scan chains,
  since the kit has no scan flop with a clear. The testbench's sweep of
  register writes across core resets runs at one phase of the clocks with
  the block idle; reads in flight, longer resets and `reg_rst_n` with
  `rst_n` are not swept, and a write of 1 to `STATUS.STRAY_FILL` cannot show
  whether it was performed after the reset.
- Releases 1.0 to 1.2 keep the three register port and chain 16 faults
  (design review R8-1 to R8-3); they are not laid out again.
- The re-encryption ready does not land on a skid stage's flop (design
  review R7-1). A queue that sees `reenc_req_ready` a cycle late must leave
  the port idle after every transfer, and the locked testbench fails that
  (`overflow_leaf` and `stop_in_flight`: the re-encryption is not held after
  two transfers). The grade instead takes the enable logic off the port:
  `reenc_req_ready` reaches the valid register and the data register's load
  select through one gate. The re-encryption group meets setup flat by
  +23.2 ps. A pair of output registers selected by a flop would take the
  load select off the port as well, and was not built.
- The gathered buses of columns 2 and 3 run on M4 and M6 along the channel,
  held to M4 to M7, rather than on M7 over the banks as planned (R4-3): M7
  runs north and south in this grid and carries the supply straps every
  10.8 um. No buffer lies more than 100 um off its way and the mouth has no
  router marker.
- Six of the top's sixteen functional chains (4, 5, 6, 7, 12 and 14) enter
  banks of columns 2 and 3 from the west region, so the stitch still
  crosses the die there.
- The DRAM end compares a fill's tag a cycle after it arrives. A fill at the
  same edge as its own sequencer fetch, which the interface forbids, would
  now be taken as a match; no run sends one. The landing register is clocked
  every cycle while a sequencer fetch is outstanding, and that power was not
  measured apart from sign-off's workload figure.
- A mutant of the bank's error path (`icc_bank.sv`, `u_entry.error` stuck at
  0 in `candidate_error`) survives in the bank's sign-off on the grade's
  sources, as on release 1.2's; the locked testbench cannot get a new check.

The items below are not failures of a check, but they are not closed either.

- Release 1.2: the fill transfer's register and `STRAY_FILL` are spare
  flops without scan, so scan patterns cannot reach them or the gates
  between them and the chains (design review R5-2). The 900 MHz grade gives
  each spare group a scan flop on the chains.
- Release 1.2: the same-edge rule of `STRAY_FILL` (a write of 1 at the
  set's edge leaves it set) is tested from the ports by sweeping a stray
  fill against a read and a write of 1 with the same timing. The test rests
  on reads and writes raised at the same phase of `reg_clk` against `clk`
  being performed at the same core edge, which a diagnostic trace showed
  for every access of `misses` (R6-2) but no check asserts. Since the
  revised testbench each trial sets that phase itself. STATUS reads
  whose timing window overlaps a stray fill or a write are not decided
  (15 in `misses`), no fault checks that a register domain reset keeps the
  bit, and the two-cycle landing-buffer hold of a discarded leaf fill is
  not checked.
- Release 1.2: sign-off's draw of 51 mutants held none in the new logic.
  The mutants that never set the bit, never clear it, let the clear win or
  keep the bit over a core reset are planted by `make faults12`, where each
  made a run fail, and the first two are sign-off faults of both 1.2 tops.
- Release 1.2: the specification leaves unstated the edge at which
  `MISS_COUNT` counts a request (SF-20) and the first edge after a core
  reset at which a fill can be taken (SF-11), and no run sends a fill at
  the edge of its own fetch (SF-4) or a duplicate fill whose tag is in use
  again (SF-8). Recovering from a hung fetch needs a core reset, and the
  block keeps no record of the discarded tag (SF-18).
- Release 1.2: in the routing session of the metal-only stage, a new pin is
  tapped onto a held net through a window cut out of its old wire, so the
  router's markers between a tap and its own net at the window are left
  out there (14 in the base, 25 in the final). The finished layout's own
  check and sign-off's `routing` and `drc` judge the real layout and found
  nothing. The 1.2 database is read back from the spliced DEF, and only the
  cells' and nets' dont_touch flags are carried over from the 1.1 database.
- Release 1.2: the new register of the fill transfer has 10.7 ps of hold
  at the fast corner in the base top alone (13.0 ps in the final), through
  four spare cells added for it (three in the final), and 1.4 ps in flat
  timing with the banks (3.7 ps in the final), each revision's least flat
  hold. As on the paths of R4-4, the port's minimum delay
  counts from a reference register that the clock reaches at 314.6 ps flat,
  and the new register is clocked at 373.7 ps. The fill port's group has one
  cell left in the base, so more delay needs a third group. The spare groups
  beside the register file have two cells left in each revision.

- Release 1.2's testbench was revised after the release (R6-2). The
  release's whole sign-off ran the earlier testbench, and only the function
  groups and gate-level simulation were run again with the revised one.
- The 900 MHz study's control at 1.25 ns fails on the bank's setup figures
  (+114.13 against +113.72 ps at the slow corner, +218.23 against +225.41 ps
  at the fast), because the layout tool picks another reference register
  for the bank's port budgets than sign-off's timer does, so `make
  study900-routed` exits with an error. The flat figures and the bank's
  hold agree, and the bank's failing paths at 1.111 ns are internal. The
  study timed the functional mode alone, at the slow and fast corners, and
  the placed trial has an ideal clock and no hold repair.
- Design review R6-5 (the metal-only database read back from DEF with only
  dont_touch carried over) stays open. R6-4 (port registers clocked away
  from the port budgets' reference) is closed in the 900 MHz grade; release
  1.2 keeps it.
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
  which the 900 MHz grade leaves as it was. The final's channel mouth of
  releases 1.0 to 1.2 has more nets than tracks (R4-3, mouth density 51.3% in
  release 1.0's final and 51.8% in 1.1's, against a limit of 55%); the grade
  lays the mouth out anew.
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

It runs `signoff run --only lock,design,bench,coverage,mutants` on the
900 MHz grade's bank (`icc_bank_900`, through the base top) and, with the
`faults` group, on both grade tops (`icc_top_900`, `icc_top_final_900`), all
19 runs of each revision's locked testbench on the grade's sources at
1.111 ns, the comparison of the patched trees' testbenches with the locked
copies (and its fixture) and of the committed 1.2 testbenches with fresh
copies; the function checks of release 1.2, the declared release, on its
own sources: the 19 runs of both 1.2 revisions at 1.111 ns (`make
bench12-ci`) and `signoff run --only lock,design,bench` on `icc_top_12` and
`icc_top_final_12`; then the grade's flow: the bank to its views and both
tops through global placement, the floorplan and scan checks, the register
port's strobe check and its fixture, the drop-in and macro fixtures,
equivalence of the placed bank with its RTL and `signoff run --early` on all
three levels. Coverage and mutants of releases 1.0 to 1.2 run through `make
release-function`, not in CI. On a clean clone of `10ce809` with an empty
`HOME` it passed in 111 minutes on four sign-off workers, beside the release
run, and CI's own run on main at `168c815` passed in 79 minutes, against
CI's aim of 20 minutes.

| command | what it does |
|---|---|
| `make bench` | the testbench runs in the simulator |
| `make xreset` | the four-state reset check of the RTL |
| `make model` | the three protocol models (outside CI) |
| `make final-src`, `make final-bench` | the final revision's sources in `build/final/src`, and its testbench runs |
| `make -f flow/flow.mk bank-final top-final` | both levels of the base to GDS |
| `make final-flow` | the final revision's top to GDS |
| `make signoff` | empties `build/`, lays out the 900 MHz grade's bank and both tops from the grade's sources, signs off `icc_bank_900`, `icc_top_900` and `icc_top_final_900` with `--record`, and runs the project's own checks of each revision |
| `make grade900-src`, `make grade900f-src` | each revision's grade sources in `build/grade900/src` or `build/grade900f/src` |
| `make grade900-bank`, `make grade900-top`, `make grade900f-top` | the grade's bank, and each revision's top, from synthesis to GDS, views and picture |
| `make grade900-bench`, `make grade900f-bench`, `make grade900-faults` | the locked testbench's 19 runs of each revision on the grade's sources, and every fault patch of releases 1.1, 1.2 and the grade, each of which must make a run fail |
| `make grade900-scripts`, `make grade900f-scripts` | the project's own checks of each revision of the grade |
| `make handoff-900` | the grade's hand-off of both revisions under `build/handoff/base-900` and `final-900` |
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
| `make handoff` | gathers the hand-off views of both revisions of release 1.2 under `build/handoff/base-12` and `final-12`, each with a manifest (`HANDOFF_REVISIONS="base-11 final-11"` for release 1.1, `"base final"` for release 1.0's databases) |

The project needs the `signoff` command, which is the project's sign-off
(version 1.6d in the run records "Release run 2" to "Release run 5"), and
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
