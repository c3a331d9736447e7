# Taurage-ICC

Taurage-ICC is the integrity-tree counter cache of one DDR5-6400 channel in a
server processor's memory encryption engine. It returns the encryption counter
of every 64-byte line, caches the leaves of the channel's counter tree, has
every fetched node verified by the MAC engine against its parent, and keeps the
tree consistent when dirty nodes are written back. It is built in ASAP7 at
800 MHz as eight identical hardened cache-bank partitions (`icc_bank`) under a
top partition (`icc_top`), with 64 SRAM macros.

<img src="runs/img/top_final_small.png" width="560" alt="icc_top routed, eight banks in two rows with the channel between them">

The picture is the routed top of the second pass (`runs/2026-12-25-second-pass.rst`).

## Status

The figures below come from the second pass, run on the RTL, flow and
constraints of commit `242879c` (the commits after it add records and
documents only). **Both levels are signed off: `signoff` gave SIGNOFF PASS
for `icc_bank` and for `icc_top`**, each recorded in `runs/signoff.csv`, and
the project's own scripts pass (scan shift through every chain, SLVT share,
utilization, flat timing, flat clock insertion and skew).

| item | state |
|---|---|
| `icc_bank`, whole sign-off in both modes | SIGNOFF PASS |
| `icc_top`, whole sign-off in both modes | SIGNOFF PASS |
| own scripts (`make signoff`) | pass: scan shift (2 and 17 chains), SLVT share, utilization, flat timing at both corners in both modes, flat clock |
| open own item | the trunk reaches the bank clock pins at 352.6 to 354.9 ps against the plan's share of 340 ps; the requirement's 600 ps and 100 ps hold flat (546 ps, 42 ps). It stands in `signoff/pending` |
| `make signoff` from an empty `build/` | not run as one command; its steps were run one by one in the second pass |
| final revision (key-ID way reservation) | not started |
| release | not made; the base revision is the candidate |

### RTL freeze

The RTL is frozen at commit `242879c`. A later change to `rtl/` needs a reason
from a report, a review or a failing test. The frozen outlines are:

| level | die (um) | core (um) | die area (um2) |
|---|---|---|---|
| `icc_bank` | 139.536 x 139.320 | 137.376 x 137.160 | 19,440 |
| `icc_top` | 662.256 x 301.050 | 660.096 x 298.890 | 199,372 |

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 800 MHz | setup slack bank +0.114 ns, top +0.032 ns, flat +0.021 ns | second pass |
| hold | 0 | bank +0.009 ns, top +0.011 ns, flat +0.005 ns (fast corner) | second pass |
| register clock, scan shift | 100 MHz each | timed in `func` and `shift`, flat shift setup +4.77 ns | second pass |
| uncertainty | 40 ps setup, 8 ps hold | in both SDCs, checked by sign-off `sdc` | second pass |
| port budgets | counter 500 ps, DRAM 625 ps, MAC 560 ps, re-encryption 680 ps, register 5 ns | from the mean clock arrival, sign-off `sdc` and `slack` pass | second pass |
| SLVT share | at most 25% of cells | bank 1.8%, top 7.6% | second pass |
| clock insertion, port to any flop or SRAM | at most 600 ps | 504 to 546 ps flat | second pass |
| clock skew | at most 100 ps | 42.0 ps flat | second pass |
| bank utilization, near-square | 52% | 52.0% at the floorplan, 137.38 x 137.16 um core | second pass |
| top outline, channels | 2.2:1, channels at most 12 um | 662.256 x 301.050 um (2.20), channel 11.88 um | second pass |
| layers | bank M1 to M6, top M1 to M7 | sign-off `routing` passes with those top layers | second pass |
| static IR drop | 2.5% per rail (bank 1.5%, top 1.0%) | bank 0.60%, top 0.76% | second pass |
| throughput | one response per cycle | 100% | bench `workload` |
| hit latency | at most 9 cycles | 8 cycles | bench `workload` |
| same-node bubbles | 0 | 0 | bench `same_node` |
| bank size | 24,000 cells (estimate), 8 SRAMs | 23,007 cells, 8 SRAMs, `FILL_ENTRIES` = 5 | second pass |
| top size | 16,000 cells of its own (estimate) | 16,512 cells of its own | second pass |
| whole block | about 208,000 cells, 64 SRAMs | 200,517 cells, 64 SRAMs | second pass |

SRAM timing rests on the kit's SRAM views, which are the same at every
corner, so the slacks of SRAM paths are estimates. LVS traced metal and vias
to the cells' pins and extracted no device, because the kit has no LVS deck
for ASAP7.

The bank was synthesized with 4, 5 and 6 fill/evict entries: 21,109, 23,448
and 26,193 cells. Five come nearest the planned 24,000. The drain change of
the second pass brought the five-entry bank to 23,007.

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
| `make model` | the three protocol models (outside CI) |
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
