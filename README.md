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

<img src="runs/img/top_base_release1.png" width="560" alt="icc_top routed, eight banks in two rows with the channel between them">

The picture is the routed base top of the run record "Release run"; the
release run of release 1.0 ("Release run 2", `runs/2026-12-26-release-2.rst`)
drew the same picture, pixel for pixel.

## Status

**Release 1.0 is declared at commit `b1e403c`: both revisions are signed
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

| | base | final |
|---|---|---|
| top, cells from synthesis | 25,263 | 28,358 |
| bank, cells from synthesis | 23,007 (the same bank) | 23,007 |
| `ID` register | 0x1CC0_0100 | 0x1CC0_0101 |

The requirements expected about 8% more unique logic for the drop. Counted
over the top and one bank, the final adds 6.4% (3,095 cells).

### RTL freeze

The RTL was frozen at commit `242879c`. Review finding R3-1 (misses served
one at a time, where the requirements set five outstanding misses per bank)
reopened it once: the walk tracker was split into a sequencer and a leaf path
(commit `4a3775c`), and the bank did not change. The outlines, pins, bank
placement and partition ports stayed frozen:

| level | die (um) | core (um) | die area (um2) |
|---|---|---|---|
| `icc_bank` | 139.536 x 139.320 | 137.376 x 137.160 | 19,440 |
| `icc_top` | 662.256 x 301.050 | 660.096 x 298.890 | 199,372 |

## Targets

Figures from the run record "Release run 2" (`runs/2026-12-26-release-2.rst`),
commit `b1e403c`.

| target | limit | base | final | how measured |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz | setup slack bank +0.114 ns, top +0.049 ns, flat +0.056 ns | top +0.052 ns, flat +43.7 ps | sign-off `slack`, flat timing |
| hold, fast corner | 0 | bank +0.009 ns, top +0.009 ns, flat +0.8 ps | top +0.010 ns, flat +6.3 ps | sign-off `slack`, flat timing |
| register clock, scan shift | 100 MHz each | timed in `func` and `shift`, flat shift setup +4.75 ns | flat shift setup +4.72 ns | sign-off, flat timing |
| uncertainty | 40 ps setup, 8 ps hold | in both SDCs | the same SDC | sign-off `sdc` |
| port budgets | counter 500 ps, DRAM 625 ps, MAC 560 ps, re-encryption 680 ps, register 5 ns | met | met | sign-off `sdc`, `slack` |
| SLVT share | at most 25% of cells | bank 1.8%, top 5.2% | top 9.1% | own script |
| clock insertion, port to any flop or SRAM | at most 600 ps | 498.6 to 538.6 ps flat | 497.7 to 554.5 ps flat | own flat clock check |
| clock skew | at most 100 ps | 40.0 ps flat | 56.8 ps flat | own flat clock check |
| trunk to the bank clock pins | 340 ps, 20 ps apart (plan) | 317.6 to 328.7 ps | 314.1 to 320.4 ps | own trunk report, routed |
| bank utilization, near-square | 52% | 52.0% at the floorplan, 54.6% routed | the same bank | floorplan check, own script |
| top outline, channels | 2.2:1, channels at most 12 um | 662.256 x 301.050 um (2.20), channel 11.88 um | identical (frozen) | floorplan, sign-off `frozen` |
| layers | bank M1 to M6, top M1 to M7 | sign-off `routing` passes | passes | sign-off `routing` |
| static IR drop | 2.5% per rail (bank 1.5%, top 1.0%) | bank 0.60%, top 0.76% | top 0.76% | sign-off `ir` |
| throughput | one response per cycle | 100% | 100% | bench `workload` |
| hit latency | at most 9 cycles | 8 cycles | 8 cycles | bench `workload` |
| same-node bubbles | 0 | 0 | 0 | bench `same_node` |
| outstanding misses per bank | 5 (the fill/evict entries) | 5 | 5 | bench `outstanding` |
| bank size | 24,000 cells (estimate), 8 SRAMs | 23,007 cells, 8 SRAMs | the same bank | synthesis |
| top size | 16,000 cells of its own (estimate) | 25,263 | 28,358 | synthesis |
| whole block | about 208,000 cells, 64 SRAMs | 209,268 cells, 64 SRAMs | 212,363 cells, 64 SRAMs | sign-off `levels` |
| power at the workload, typical corner | | bank 29.1 mW, top 237.8 mW | top 238.9 mW | sign-off `power` |

The top's own cells are 58% over the estimate of 16,000: the leaf path,
which serves the forty misses in flight, holds about 4,000 flops of records,
parent registers and landing buffers. The limit, twice the estimate, is
32,000.

SRAM timing rests on the kit's SRAM views, which are the same at every
corner, so the slacks of SRAM paths are estimates. LVS traced metal and vias
to the cells' pins and extracted no device, because the kit has no LVS deck
for ASAP7.

## Open items

No check of either revision has failed in the release run, and
`signoff/pending` is empty.

The items below are not failures of a check, but they are not closed either.

- The base's flat hold at the fast corner has 0.8 ps left, against 9 ps at
  each level alone. The path runs from the input port `dram_fill_data[514]`
  through two hold buffers and the input buffer to
  `u_leaf_path.g_buffer[1].tag[2]`; its minimum input delay counts from a
  reference register that the clock reaches at 314.2 ps flat at the fast
  corner, against 371.1 ps at the capturing register. The final's flat hold
  is 6.3 ps.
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
- After an integrity error, counters of the lost update can repeat once the
  altered node is restored; the integration notes make the error fatal for
  the keys in use, and no hardware stop exists (design review CM-3).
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
the base top and the final top, then the bank's flow through global
placement (with the top placed on it) with its checks, equivalence of the
placed bank with the RTL, `signoff run --early` on both levels and the
floorplan and scan checks.

| command | what it does |
|---|---|
| `make bench` | the testbench runs in the simulator |
| `make xreset` | the four-state reset check of the RTL |
| `make model` | the three protocol models (outside CI) |
| `make final-src`, `make final-bench` | the final revision's sources in `build/final/src`, and its testbench runs |
| `make -f flow/flow.mk bank-final top-final` | both levels of the base to GDS |
| `make final-flow` | the final revision's top to GDS |
| `make signoff` | empties `build/`, builds both revisions to GDS, signs off every level of both with `--record`, and runs the project's own checks |
| `make handoff` | gathers the hand-off views of both revisions under `build/handoff/` with a manifest |

The project needs the `signoff` command, which is the project's sign-off
(version 1.6d in the run record "Release run 2"), and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, Verilator, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `rumur` (Debian
package) runs the protocol models.

## Where things are

| path | contents |
|---|---|
| `rtl/` | the RTL of the base: `common/` wrappers, `bank/`, `top/` |
| `eco/` | the final revision's patch and its make include |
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
