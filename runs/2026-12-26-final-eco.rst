Final revision: ECO stage for flat timing
=========================================

The release run's final top (commit be177b5) signed off alone at +0.024 ns,
but its flat timing with the eight banks missed setup by 0.1 ps at the slow
corner, on ``u_rsp_return.cnt_rsp_data[79]`` to its port. This record reads
that path, tells what was tried on the routed database of that run, and what
the ECO stage (commit 9c2d25d) gave. Everything here ran on the release
build of be177b5; the release run of the fixed tree is recorded separately
(run record "Release run 2").

The path
--------

The register sits in the channel at (148, 147) um, 148 um east of its pin on
the west edge. The repair after detailed routing had grown its first buffer
to BUFx24 and added ``load_slew19198`` at (80, 7) and ``max_length19262`` at
(81, 92): the wire from the register's buffer to the next buffer on the way,
29 um to the west, ran 222 um south over ``u_bank0`` on M7, west along the
die's southern edge and back north. The bank's abstract blocks M1 to M6, so
a net that leaves the channel can only run north or south on M7 until it
reaches free M6 at an edge.

Laid out alone, the top saw the path at +32 ps. Flat, the launching register's
clock arrives 25 ps later (the banks' parasitics and the signoff extraction),
and the port budget's reference register lies in ``u_bank3``, whose clock
path shares less with the launching register's (clock reconvergence
pessimism 23.9 ps against 38.9 ps), so flat timing read 0.1 ps short.

Why the nets go round
---------------------

A search for buffers with one load that lie more than 100 um off the
Manhattan way from their driver to that load found 43 in the final top and
4 in the base top. 41 of the 43 were added by the repair after detailed
routing, which had found 42 long wires and 78 pins at or over their limits
(the base: none). The detailed router's last markers before that repair lay
in the channel's mouth (x 135 to 155 um, y 144 to 155 um), the area where
the banks' buses meet the west region, which in the final carries the way
mask to all eight banks and 3,100 more cells behind it.

Trials on the routed database
-----------------------------

Each trial opened the release run's ``route.odb`` in a session of its own.

.. list-table::
   :header-rows: 1

   * - trial
     - what was done
     - result
   * - 1
     - all 41 buffers off the way taken out (two rounds), their 38 nets routed
       again incrementally
     - 2,900 routing violations at the end, most at x 138 to 142 um, y 144 to
       149 um, marked "more nets than tracks"; the nets themselves routed in
       8 to 110 um. Dropped.
   * - 2
     - only the 11 buffers on paths with less than 100 ps of setup slack taken
       out, their 10 nets routed first (``-first_nets``)
     - 771 violations at the end, at x 136 to 142 um, y 148 to 155 um,
       "more nets than tracks". Dropped.
   * - 3
     - the routed database repaired again to a setup margin of 60 ps (the
       route stage's repair used 20 ps)
     - four rounds, two kept: the first added 26 buffers and resized 94
       cells, the second added 14 and resized 13; rounds 3 and 4 were undone
       by the tool, which said the rounds ended short of its target on limits
       (two pins at or over them by its count; the stage's own count of pins
       over their limits is 0); route clean; worst setup in the layout
       tool's extraction from +24.1 to +61.0 ps, hold unchanged at +9.5 ps
       (slow and fast corners). Adopted as the ECO stage.

The mouth holds no room for the nets to come back, so the detour stays, and
trial 3 sizes the chains for the way they take. On the path of the miss,
the chain's arrival fell from 1157.0 to 1110.8 ps in the top alone (the
first buffer went from BUFx24 to BUFx6f, and the last two from RVT to LVT),
a slack of +78 ps against +32. The margin of 60 ps holds the
32 ps read on this path twice over; the base, at +56 ps flat, has no ECO
stage and keeps its route stage as the final database.

Result on the release build
---------------------------

``make final-flow`` ran the new ECO stage and the stages after it, then
``signoff run signoff/icc_top_final.toml --only slack,electrical`` and the
flat checks on its parasitics::

   eco: repair to a setup margin of 60 ps
   eco: worst setup slack 0.061 ns, TNS 0.000 ns
   eco: 0 pins over their slew or capacitance limits, test ports free
   PASS  electrical   13 of 13 items passed, 363 s
   PASS  slack        45 of 45 items passed, 364 s
   figures: period_ns=1.25 setup_slack_ns=0.052297 hold_slack_ns=0.009921
   flat_timing: func  slow worst setup slack     43.7 ps, worst hold slack     22.0 ps
   flat_timing: func  fast worst setup slack ...          worst hold slack      6.3 ps
   flat_timing: PASS, both modes meet setup and hold at both corners
   flat_clock: skew 56.8 ps
   flat_clock: PASS, insertion at most 600 ps and skew at most 100 ps at the slow corner
   clock_report: 8 macro clock pins from 314.1 to 320.4 ps

This was a partial sign-off (two groups) on a build that is not a clean
checkout; the whole sign-off of the final revision is in the release run of
the fixed tree.
