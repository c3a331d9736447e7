Release 1.2: stray-fill status in metal alone
=============================================

Release 1.2 adds ``STATUS.STRAY_FILL`` (design review R5-1) to both
revisions, made from each revision's routed 1.1 top by connecting spare
cells of release 1.1: no cell is added, removed, resized or moved, and only
M1 to M4 and V1 to V3 change. This record covers the development build,
whose release 1.0 and 1.1 databases came from the clean ``make signoff`` of
release 1.1 (run record "Release run 3") and were brought up to date by
make. The sign-off runs below ran with ``--only logic,timing,layout,decks``
and without ``--record``; the function groups ran apart. The clean run of
release 1.2 is the run record "Release run 4".

The change in spares
--------------------

``scripts/eco_spares.py`` reads the change as spare gates
(``eco/stray_fill.spares`` and ``eco/stray_fill_final.spares``), finds every
signal that it needs in the routed database by simulating the database's
nets over 1024 random lanes, takes the cells from the two spare groups
nearest the fill port's registers and the register file, and proves with z3
that the four changed registers (``u_dram_end.fill_taken``,
``u_reg_file.stray_fill_q``, ``u_reg_port.rdata_core_q[5:4]``) take the
resynthesized 1.2 netlist's next state. Every other register keeps its next
state in the simulation.

Three points came out of the first attempts.

* The proof failed at first because the spare flops were renamed to the
  RTL's register names without the synthesis suffix, so the two netlists'
  leaves differed. The register is now renamed to the 1.2 netlist's full
  name for the proof.
* The fill transfer's register takes the port's valid almost straight from
  the input buffer. With one gate it missed hold at the fast corner by
  20.8 ps. Three spare cells in the path (a buffer and two NAND2 as
  inverters) left 1.3 ps in the base, and a fourth (the group's AO22 with
  its inputs joined) leaves 10.7 ps. The final, whose valid passes a hold
  buffer of 1.0, has 13.0 ps with three.
* Several signals of the final exist only on nets that reach M5 and above,
  so they cannot be routed again. Such a net keeps its wiring, and the new
  pin is tapped onto it (below).

.. list-table::
   :header-rows: 1

   * - revision
     - groups used
     - spares used
     - left in those groups
     - left in all groups
   * - base
     - 07 (fill port, 10 cells), 04 (register file, 9)
     - 19: 4 NAND2, 3 NOR2, 3 INV, 2 AO22, 2 AOI22, 2 OAI22, 1 BUF and 2
       DFFHQN
     - 1 in group 07, 2 in group 04
     - 245 of 264
   * - final
     - 07 (fill port, 9 cells), 05 (register file, 9)
     - 18: 4 NAND2, 2 NOR2, 3 INV, 2 AO22, 2 AOI22, 2 OAI22, 1 BUF and 2
       DFFHQN
     - 2 in group 07, 2 in group 05
     - 246 of 264

The record of each stage (``build/r12/icc_top/eco_spares.record``) names
every spare with its function and group. Both new registers go onto the
clock leaf net nearest their group (``clknet_leaf_66_clk`` and
``clknet_leaf_49_clk`` in the base).

The metal-only stage
--------------------

``flow/top/eco_metal.tcl`` applies the edits to the routed 1.1 database.
A net that an edited pin leaves, and each new net, is routed again, whole,
on M2 to M4. A net that pins only join keeps its wiring if it reaches above
M4 or carries a clock, and each new pin is tapped onto it. The routing
session (``flow/top/eco_metal_route.tcl``) reads the patched DEF, makes every
other net special with its wiring as special wires, so that the router
treats it as fixed metal, and routes the changed nets alone. Converting the
routed database itself crashed, as the closing notes of the sign-off
command had said. A tap is a scratch net from the new pins to a window cut
out of the held net's nearest wire on M2 to M4, and the splice adds its
wiring to the held net, dropping the stub that lies on the old wire. The
first splice kept that stub, and the layout check found three overlaps of a
net with itself at the windows.

.. list-table::
   :header-rows: 1

   * - revision
     - nets routed again
     - nets tapped
     - router markers
     - setup, slow
     - hold, fast
   * - base
     - 36
     - 3 (two clock leaves, one decode)
     - 0
     - +51.1 ps
     - 9.6 ps
   * - final
     - 28
     - 10 (two clock leaves, eight signals on M5 to M7)
     - 0
     - +44.0 ps
     - 9.6 ps

``scripts/compare_layers.py`` compares the 1.1 and 1.2 DEFs shape by
shape. Every layer from M5 and V4 up is unchanged, and so are the cells,
the pins and the via definitions. Segments and vias removed and added:

.. list-table::
   :header-rows: 1

   * - layer
     - base removed / added
     - final removed / added
   * - M1
     - 0 / 0
     - 0 / 0
   * - V1
     - 62 / 79
     - 53 / 69
   * - M2
     - 103 / 134
     - 72 / 110
   * - V2
     - 78 / 128
     - 48 / 124
   * - M3
     - 70 / 238
     - 39 / 151
   * - V3
     - 17 / 303
     - 9 / 161
   * - M4
     - 10 / 163
     - 5 / 80
   * - M5 to M9, V4 to V9, fill
     - 0 / 0
     - 0 / 0

The change's paths
------------------

``scripts/eco_paths.tcl`` reports the worst path through each used spare in
each mode at the slow and the fast corner. The tightest is the fill
transfer's register in both revisions.

.. list-table::
   :header-rows: 1

   * - revision
     - mode
     - setup, slow
     - hold, fast
   * - base
     - func
     - +252.3 ps (``dram_fill_valid`` to the transfer register)
     - +10.7 ps (the same)
   * - base
     - shift
     - +9002.3 ps
     - +10.7 ps
   * - final
     - func
     - +190.9 ps (``address_q[3]`` to ``rdata_core_q[4]``)
     - +13.0 ps (``dram_fill_valid`` to the transfer register)
   * - final
     - shift
     - +8940.9 ps
     - +13.0 ps

Sign-off of the development build
---------------------------------

.. code-block:: text

   icc_top_12, --only logic,timing,layout,decks
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       17 of 17 items passed, 254 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  slack        45 of 45 items passed, 388 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  drc          3 of 3 items passed, 2305 s
   SIGNOFF PARTIAL icc_top_12 (not signed off): 22 passed; not applicable: antenna

   icc_top_final_12, --only logic,timing,layout,decks
   PASS  frozen       17 of 17 items passed, 263 s
   PASS  drc          3 of 3 items passed, 2378 s
   ERROR power        0 of 1 items passed, 341 s
           error run: the bench does not build: ... 'dut.u_reg_port'

Both report 0 cells added, removed, resized or moved, and 39 (base) and 38
(final) nets rerouted. The final's power and drop checks could not build the
testbench, which then reached into the design to aim the clear-edge trials,
and the function check of the base failed on the same line (``design``,
bench reaches inside the design). The clear-edge trials now find the write's
edge from the ports alone, by sweeping a stray fill against a read and
against a write of 1 at the same timing: the last fill that a read sees is
at offset 9 and the first that a write keeps at offset 10, one edge apart,
as the set-wins rule requires, and the fault that lets the clear win moves
it to 11 and fails. With the corrected testbench, the function groups of
``icc_top_12`` passed (design 14 of 14, bench 16 of 16, coverage, mutants 2
of 2). Sign-off's draw of 51 mutants held none in the new logic, so the
mutants that never set the bit, never clear it, let a clear win and keep the
bit over a core reset are planted by ``make faults12``, where each made a run
fail, and the first two are sign-off faults of both 1.2 configurations. The
one survivor is the old one in the walk tracker's ``node_level_q``. The
runs of the clean release took the corrected testbench.

.. image:: img/top_spares_12.png
   :width: 560

The used spares (black) of the base with the wiring of the changed nets and
taps on M2 (green), M3 (red) and M4 (purple), from ``scripts/picture_eco.py``.
The fill port's group is on the right, the register file's on the left,
and the wires down the left side run to the register port's read data.

.. image:: img/top_final_spares_12.png
   :width: 560

The same for the final.
