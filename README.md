# Taurage-ICC

Taurage-ICC is the integrity-tree counter cache of one DDR5-6400 channel in a
server processor's memory encryption engine. It returns the encryption counter
of every 64-byte line, caches the leaves of the channel's counter tree, has
every fetched node verified by the MAC engine against its parent, and keeps the
tree consistent when dirty nodes are written back. It is built in ASAP7 at
800 MHz as eight identical hardened cache-bank partitions (`icc_bank`) under a
top partition (`icc_top`), with 64 SRAM macros.

<img src="runs/img/top_final_small.png" width="560" alt="icc_top routed, eight banks in two rows with the channel between them">

The picture is the routed top of the first pass, built on the bank with four
fill/evict entries (run record `runs/2026-12-25-first-pass.rst`).

## Status

The figures below come from commit `8ad984e` and the runs recorded in
`runs/`. The design is **not signed off** yet.

| item | state |
|---|---|
| specification, interface, design review, protocol models | written; both models pass (`make model`) |
| RTL, both levels, full size | complete; `FILL_ENTRIES` = 5 |
| testbench, twelve runs | all pass in 8.1 s; mutants and coverage pass at both levels |
| bank `icc_bank`, whole sign-off | SIGNOFF FAIL on one item: 39 scan-enable pins over the 0.32 ns slew limit at the slow corner (worst 0.340 ns); every other check passes |
| top `icc_top`, whole sign-off | not run on the 5-entry bank yet; a partial run on the 4-entry bank left unread inputs, crossing entries, slew and two scan-input items open |
| own sign-off scripts | scan shift through every chain, SLVT share and utilization pass on the placed and routed levels; flat timing and the flat clock check wait for the top's extracted netlist |
| RTL freeze | not declared |

Every open item stands in `signoff/pending` with its figure.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz | bank setup slack +0.124 ns; top +0.024 ns (partial run) | first pass |
| hold | 0 ps | bank +8.9 ps (FF); top +10 ps (partial run) | first pass |
| register clock, scan shift | 100 MHz each | timed in `func` and `shift` | first pass |
| uncertainty | 40 ps setup, 8 ps hold | in both SDCs | |
| port budgets | counter 500 ps, DRAM 625 ps, MAC 560 ps, re-encryption 680 ps, register 5 ns | in the top's SDC, from the mean clock arrival; sign-off `sdc` passes | first pass |
| SLVT share | at most 25% of cells | bank 1.2%, top 1.8% | first pass |
| clock insertion, port to any flop or SRAM | at most 600 ps | trunk 329 to 345 ps plus bank 188 to 209 ps, at most 554 ps (sum of the two levels, not yet measured flat) | first pass |
| clock skew | at most 100 ps | bank 21.5 ps, trunk 16.2 ps (not yet measured flat) | first pass |
| bank utilization, near-square | 52% | 52.1% at the floorplan, 137.38 x 137.16 um core | first pass |
| top outline, channels | 2.2:1, channels at most 12 um | 652.75 x 296.73 um (2.20), channel 11.88 um | trial placement |
| layers | bank M1 to M6, top M1 to M7 | as set in the flow and checked by sign-off `routing` | first pass |
| static IR drop | 2.5% per rail (bank 1.5%, top 1.0%) | bank 0.60% | first pass |
| throughput | one response per cycle | 100% | bench `workload` |
| hit latency | at most 9 cycles | 8 cycles | bench `workload` |
| same-node bubbles | 0 | 0 | bench `same_node` |
| bank size | 24,000 cells (estimate), 8 SRAMs | 23,436 cells, 8 SRAMs | first pass |
| top size | 16,000 cells of its own (estimate) | 16,148 cells after synthesis | trial placement |

SRAM timing rests on the kit's SRAM views, which are the same at every
corner, so the slacks of SRAM paths are estimates.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, then
the bank's flow through global placement (with the top placed on it) with its
checks, equivalence of the placed bank with the RTL, `signoff run --early` on
both levels and the floorplan and scan checks.

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs in the simulator |
| `make xreset` | the four-state reset check |
| `make model` | the two protocol models (outside CI) |
| `make -f flow/flow.mk bank-final top-final` | both levels to GDS |
| `make signoff` | empties `build/`, rebuilds both levels to GDS, signs both off and runs the project's own sign-off scripts |

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `rumur` (Debian package) runs the
protocol models.

## Where things are

| path | contents |
|---|---|
| `rtl/` | the RTL: `common/` wrappers, `bank/`, `top/` |
| `tb/`, `tests/` | the top-level testbench, its stimulus generator and cases |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | one SDC per level, for the modes `func` and `shift` |
| `flow/` | the layout flow (floorplan, grid, scan, placement, clock tree, routing, views) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions of both levels |
| `doc/` | specification, interface, microarchitecture, integration notes, protocol models, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the tools, with their versions |
