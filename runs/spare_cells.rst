Spare cells and the metal-only ECO (release 1.4)
================================================

Release 1.4 puts spare groups into the 850 MHz walker and top (Kasolite-DTT specification,
Spare cells and metal-only ECO), lays that grade out again with them, and makes the
empty-leaf revision of the walker again as a metal-only change on them. The 1000 MHz grade
stays as released. The runs below are on 8 threads in the project's build folder unless a
run names a clone; every layout was rebuilt byte for byte before its figures were taken.

Walker
------

The walker holds 14 spare groups in the four regions that its macros bound. Each group is
one run of 26 cells along a row, 23 spares, a TIEHIx1 and two TIELOx1, 3.16 um² in all. Two
layouts were built with them. The first (run walker_spare_route_1, commit f65e95d) counted
the spares into the depth and grew by one row pair, and was signed (walker_signoff_8). The top
laid out on it missed the flat skew target (Top, below), so the walker now keeps the outline
of release 1.3 (``WALKER_CORE_DEPTH``, run walker_spare_route_2, commit 55379e5, DEF
17e9c4a144b1).

.. list-table:: Walker layouts (layout timer at the final stage, readings with the terms)
   :header-rows: 1

   * - Figure
     - Release 1.3 (DEF 32f1d2a0ca2e)
     - walker_spare_route_1 (DEF ba5a0215633a)
     - walker_spare_route_2 (DEF 17e9c4a144b1)
   * - core depth, die area
     - 110.16 um, 13,227.3 um²
     - 110.70 um, 13,291.5 um²
     - 110.16 um, 13,227.3 um²
   * - cells, cell area
     - 26,557, 3,940.6 um²
     - 26,580, 3,955.7 um²
     - 26,932, 3,994.4 um²
   * - utilization (routed)
     - 56.21%
     - 55.92%
     - 56.97%
   * - setup SS, hold SS, hold FF
     - +29.6, +18.0, +3.8 ps
     - +46.7, +20.6, +4.8 ps
     - +39.5, +19.9, +4.0 ps
   * - setup SS with the terms (plain, aim, terms)
     - +34.2 ps with the terms
     - 132.9, 82.1, +50.4 ps
     - 115.1, 77.8, +44.1 ps
   * - hold FF with the terms, both modes
     - +3.8 ps
     - +4.8 ps
     - +4.0 ps

The kept outline leaves the walker 0.03 points under the top of its utilization window
(56% within one point). Builds repeat to the byte, so the figure is that of the release, but
any later growth of the walker's cells must be weighed against that margin.

.. list-table:: Spare reach of walker_spare_route_2 (``make check-spares``)
   :header-rows: 1

   * - Region
     - Groups
     - Registers
     - Worst reach, um
     - Worst register
   * - band
     - 5
     - 2,881
     - 17.50
     - ``u_pp_queue.g_entry[3].record[56]``
   * - channel_1 (copy A's banks)
     - 3
     - 877
     - 14.42
     - ``u_pp_queue.g_entry[10].record[38]``
   * - channel_2 (copy B's banks)
     - 3
     - 578
     - 14.69
     - ``u_pair_test.high_square_q1[2]``
   * - column_3 (stack column and the strip above the stack macro)
     - 3
     - 850
     - 16.58
     - ``u_pair_stack.free_map[220]``

Reach is the Manhattan way inside the region, between cell centres, to the nearest spare of
a group in the same region, against the limit of 20 um. The cells of one group span up to
14 um, so a given kind can stand up to that much further than the figure. The 28 spare flops
are clocked through six buffers each from ``clk``, with no clock gate on the way, and lie in
the four scan chains. In the final database the 364 spares are FIRM and dont_touch, and all
are free. The check failed, as it must, on a spare list with group 8 moved 40 um east and
60 um south (295 registers beyond 20 um), on a netlist copy with a spare flop clocked from a
clock gate's output, on a missing list and on a truncated DEF. The planner's first layout,
before its rows were moved, failed it at 20.20 um in column_3.

walker_spare_route_1 gave SIGNOFF PASS with ``--record`` (walker_signoff_8: setup +141.9 ps,
hold +8.7 ps). On it the scan shift check passed on its four chains (1,311, 1,300, 1,305
and 1,298 flops), and equivalence of the placed netlist with the RTL passed with
``scan_en`` at 0.

Trial of the empty-leaf cone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the first walker was signed, ``make walker-leaf-spare-trial`` mapped the cone of
``d_pp`` from the patched RTL's synthesis onto the placed walker's spare list in memory. Its
seven cells fit in group 8 (channel_1, y = 70.6 um), 25.3 um from ``d_pp``, and ``d_pp/D``
read +432.0 ps of setup at SS on placement estimates with a slew of 79 ps, against +597.6 ps
with the base's cone. The trial counted wire as straight lines across the macros, which the
metal-only ECO does not.

Metal-only revision of the walker
---------------------------------

``walker-leaf`` at 850 MHz is the signed spare walker with the cone of ``d_pp`` wired onto
free spares in new M2 and M3 (``LEAF_METAL_ONLY = 1``; eco/README.rst, Metal-only revision
on spares; the integration notes, Metal-only ECO). It was built on both walker layouts.

.. list-table:: Metal-only revisions
   :header-rows: 1

   * - Figure
     - walker_leaf_spare_eco_1, on walker_spare_route_1
     - walker_leaf_spare_eco_2, on walker_spare_route_2
   * - DEF
     - 84374fce5aa8
     - b2ee57861932
   * - spares taken
     - 7: INV, OR4, two AND5 and an AND4 of group 8, an AND4 and an INV of group 7
     - 6: INV, OR4, two AND5 and an AND4 of group 8, an AND4 of group 7
   * - nets of the change
     - 31
     - 30
   * - new wiring, cone nets
     - 0.7 to 30.2 um
     - 0.5 to 30.4 um
   * - layers that differ
     - V1, M2, V2, M3
     - V1, M2, V2, M3
   * - ``d_pp`` at SS (setup) and FF (hold), one corner a session
     - +447.6 ps, +40.3 ps (base +602.1, +37.1)
     - +418.0 ps, +39.1 ps
   * - views against the base's (``make check-leaf-views``)
     - pass, 0.30 ps at most (``pp_data[42]`` at SS)
     - miss, 2.47 ps (``scan_out[3]`` at SS, below)
   * - sign-off, ``--record``
     - SIGNOFF PASS (walker_leaf_signoff_3)
     - SIGNOFF PASS, setup +118.7 ps, hold +10.3 ps (walker_leaf_signoff_4)

On the first walker the cone's inverter on ``side_out[21]``, which ends scan chain 0, would
have loaded that chain's path to ``scan_out[0]`` and moved its arc by 27 ps at SS, so the
input came from an existing inverted copy through a spare inverter. On the second walker one
inverter of the cone was left out and its output taken from an existing copy (``_21054_``).

.. list-table:: Cost of the fix on walker_spare_route_2 (``make check-leaf-layers``)
   :header-rows: 1

   * - Layer
     - Nets
     - GDS polygons that differ
     - Area that differs, um²
   * - V1
     - 30
     - 102
     - 0.033
   * - M2
     - 30
     - 200
     - 2.174
   * - V2
     - 29
     - 354
     - 0.115
   * - M3
     - 29
     - 176
     - 3.714

Four masks change (V1, M2, V2 and M3), and every other layer of the GDS, M1 and the base
layers included, is the base's. The scratch router ended with 118 markers, all at the joints
of kept nets and their new branches, and the read-back of the spliced layout found no rule
violation and no open on the change's 30 nets. Sign-off's frozen check holds placement, the
base layers, ports, pins, pin order, outline, the clock tree and V3 to M6; it counted no
cell added, removed, resized or moved on either revision, and 31 and 30 nets rerouted,
exactly each change's list. M1 is not on its list, because the check counts each new V1 via on the
M1 pin that it lands on, and every spare pin needs one; ``check-leaf-layers`` holds the M1
mask instead. Equivalence with the patched RTL's synthesis passed, and the netlist of the
walker of release 1.3 was shown to fail it at ``ev_pp``. After the change the spare list
holds 358 free spares and 6 used.

The views of the second revision miss the 0.5 ps bound on one table: the late
``rising_edge`` arc of ``scan_out[3]`` at SS (``cell_rise``, the table without ``sdf_cond``) is
2.46 to 2.47 ps later over the whole table, while its early arc moved by 0.02 to 0.03 ps and its
late ``cell_fall`` by 0.20 ps. (Until this release's last records the arc was called the early
one here; ``compare_views.py`` labels the early tables, and this one carries no label.)

Cause. The views are written from the signed database under the walker's constraints, which
set the layout tool's sign-off aim, so the late arcs hold its crosstalk terms: a stage is
later as its neighbours' timing windows meet its own. In a session set up as the views' one
(no driving cell, no port delays or loads), the late rising arrival at ``scan_out[3]`` is
484.85 ps on the base and 487.54 ps on the revision; the stage of ``rebuffer2005`` (the buffer
in the band on the path from the chain's last flop ``u_pp_queue.g_entry[7].record[23]``) takes
+2.43 ps of it, with the same load, slew and parasitics. With the crosstalk terms off the two
read 412.70 and 412.73 ps. The neighbours of that stage's net in the layout are the same in
both, but nearly all their windows move by 0.02 to 0.3 ps, because the clock moves at their
registers: the M5 trunk of ``clknet_leaf_0_clk`` runs north-south at x = 24.35 um from y = 29
to 70 um over both spare groups of channel_1, and ``clknet_leaf_2_clk`` drops on M3 through
group 8; the change's new M2 and M3 wiring beneath and beside them adds 0.14 and 0.10 fF to
their grounded capacitance (the nets' own wiring is the same to the byte). The step is not
proportional: in the base, slowing the record gate's clock output by up to 0.44 ps alone did not
move the arc at all, so the term answers the whole set of windows in steps.

Three attempts were made at the arc, each from its cause, in scratch builds of the revision
(the options stay in eco/walker_leaf.mk, off):

.. list-table:: Attempts on the views' ``scan_out[3]`` arc (slow corner, ps; added capacitance in fF)
   :header-rows: 1

   * - Run
     - What changed
     - Routing of the change
     - ``scan_out[3]`` late rise
     - ``clknet_leaf_0_clk`` / ``clknet_leaf_2_clk``
   * - walker_leaf_spare_eco_2 (signed)
     - none
     - clean
     - 2.47
     - +0.14 / +0.10
   * - walker_leaf_keepout_1
     - routing obstructions along clock wires on M2 and M3 (``LEAF_CLOCK_KEEP_OUT``), 0.144,
       0.072 and 0.036 um, open within 0.5 um of the change's pins
     - 0.144 um: global routing overflows in group 8; 0.072 um with no opening at the pins:
       four faults at spare pins; 0.072 and 0.036 um: a wiring fault at the junction of
       ``_01418_``'s branch with its kept wire
     - 2.46 (0.036 um, the fault let through in the scratch build)
     - +0.19 / +0.13
   * - walker_leaf_keepout_2
     - obstructions also beneath clock wires of up to two layers above, on the change's layer
       of the same direction, 0.072 um
     - the same fault
     - 2.45 (the fault let through)
     - +0.20 / +0.06
   * - walker_leaf_clearance_1
     - spares at least 0.5 um from clock wiring on M2 and M3 (``LEAF_CLOCK_CLEARANCE``): all
       six in group 7, estimated wire 344.6 um (260.0 before); 1.0 um put an AND5 in channel_2,
       50 um away, and left two faults; 1.5 um leaves no AND5
     - clean
     - 2.46
     - +0.16 / +0.05

None of the three holds the arc: the clock trunk crosses the whole channel that holds the
cone's spares and taps, so any new wire there adds to it, and the term's steps make the arc's
move a matter of which windows meet rather than of how much metal is added. The signed
revision keeps its first routing. Without the terms the revision's views would meet the bound
(0.03 ps on this arc); the views were not written without them, since that would change every
view of both grades and the top layouts that were built on them.

Eight small loops stay on the rerouted tie nets, where their new M2 and M3 wiring meets wiring
that was kept on M4. They carry a constant and pass the routing check, but they are metal
that a cleaner reroute would not add. The tie-off of gates left driving nothing and the
decomposition of a cell with no matching spare kind are in the scripts but did not occur in
this cone, so neither has run on a layout.

Since commit d8bf4cd the read-back holds the spare groups' 42 tie nets dont_touch again (the
DEF keeps no dont_touch; the base holds the same 42), stops when the changed register's setup
at SS or hold at FF falls below ``LEAF_REGISTER_MARGIN`` (0 ps; seen failing with 500 ps, since
``d_pp`` reads +418.0 ps), and a gate left driving nothing is tied to the nearest tie cell of
the base rather than of a spare group. Sign-off of ``walker-leaf`` holds ``nets_rerouted`` at
the change's 30 nets (commit 0c16e25). With these the revision's DEF, GDS, netlist,
parasitics, views and spare list are the same bytes as before; only its database differs, in
the dont_touch marks.

Top
---

The top holds 50 spare groups of 24 cells (22 spares, a TIEHIx1 and a TIELOx1), 1,200 cells
and 152.4 um², along the strips and channels that hold top logic: 7 in the west strip, 7 in
the east strip, 13 in the north channel, 10 in the center channel and 13 in the south
channel. The spares are made after global placement, so the global placement of a top equals
that of the same top without them.

.. list-table:: Top layouts with spares
   :header-rows: 1

   * - Run
     - Walker
     - Figures (the layout tool's estimate)
     - Outcome
   * - engine_nospares_4 (clone, ``SPARES=0``)
     - release 1.3
     - DEF cda66c18b012, that of release 1.3
     - the flow with spares off keeps its released path
   * - engine_spares_6 (clone)
     - release 1.3
     - setup SS +93.9 ps; with the terms -18.2 ps setup (four reads of the particle buffer into
       the particle output register), +3.8 and +4.1 ps hold at FF; ``clk`` registers 446.6 to
       494.6 ps
     - crosstalk target missed; an earlier run on the planner's first form met it (+22.0 ps,
       engine_spares_5), and one with 12 um runs missed it (-12.7 ps, engine_spares_7)
   * - engine_route_24 (9f5a0ad)
     - walker_spare_route_1
     - with the terms +14.0 ps setup, +4.4 and +4.7 ps hold at FF; ``clk`` registers 442.7 to
       547.7 ps at SS; flat skew at SS 105.0 ps on the flow's parasitics
     - flat skew target missed; the I/O ECO on it missed its port paths (-238.6 ps with the
       terms, engine_eco_route_13)
   * - engine_route_25 (clone)
     - walker_spare_route_1, placed again at 0.37
     - ``PLACE_DENSITY=0.37`` on make's command line, which the walker's placement reads too;
       the repair rounds left -47.1 ps setup with the terms
     - dropped
   * - engine_route_26 (clone)
     - walker_spare_route_1
     - the particle buffer's 64 entry clock gates held in a region of the south channel
       (x 420 to 500 um): -514.4 ps setup after the global route's repair, and extraction
       stopped on 3,352 layout faults
     - dropped
   * - engine_route_27 (55379e5)
     - walker_spare_route_2
     - setup SS +108.1 ps, hold SS +21.7 ps, hold FF +8.5 ps; with the terms +12.8 ps setup,
       +3.8 and +4.0 ps hold at FF; ``clk`` registers 401.3 to 457.2 ps; flat skew 56.1 to
       58.1 ps on the flow's parasitics
     - taken, DEF 5f7c9e269483

On the deeper walker the top's placement changed. The 3,904 flops of the particle buffer
stand mostly in the south channel in every layout, but in engine_route_24 each entry's 58
flops were split between the south channel (x 480 to 515 um) and the east strip (y 45 to
97 um), with the entry's clock gate at the corner (x 527 um, y 38 to 45 um). In release 1.3
each entry lay along the south channel (x 417 to 515 um) with its gate at x 465 to 473 um.
The gated branches round the corner reached their flops up to 547.7 ps after the port at SS,
and the earliest registers, in the center channel, 442.7 ps, so the flat skew came to
105.0 ps against 100 ps. The ECO on that top missed its port paths by 238.6 ps with the
terms. A denser placement and a region for the entry gates (engine_route_25 and 26) made
timing worse, and the walker was taken back to its released outline, which restores the
top's released floorplan and global placement.

.. list-table:: engine_route_27 against release 1.3 (engine_route_22)
   :header-rows: 1

   * - Figure
     - engine_route_22
     - engine_route_27
   * - cells, cell area
     - 47,547, 7,842.6 um²
     - 47,646, 7,931.8 um²
   * - density: west, east, north, center, south (cap 0.35)
     - 0.106, 0.264, 0.172, 0.222, 0.301
     - 0.122, 0.255, 0.163, 0.219, 0.318
   * - walker pins, ``clk`` registers at SS
     - 313.3 to 320.6 ps, 453.7 to 496.4 ps
     - 235.1 to 240.7 ps, 401.3 to 457.2 ps
   * - setup SS, hold SS, hold FF (layout timer)
     - +76.1, +23.9, +9.0 ps
     - +108.1, +21.7, +8.5 ps
   * - with the terms: setup SS, hold FF ``func``, hold FF ``shift``
     - +5.1, +2.4, +2.9 ps
     - +12.8, +3.8, +4.0 ps
   * - outputs' shift hold at FF with the terms, both corners / fast corner alone
     - +26.4 / +16.4 ps (``cc_data[51]``, engine_sessions_1)
     - +42.3 / +16.6 ps (``hrdata[14]``); particle outputs +52.3 / +31.5 ps

The spares of engine_route_27 pass ``make check-spares-engine``: the worst reach through the
channels is 28.0 um in the west strip, 28.5 um in the east strip and the north channel,
27.0 um in the center channel and 27.5 um in the south channel, against 30 um; the 100 spare
flops are clocked through 11 to 13 buffers from ``clk`` with no clock gate; no spare stands in
the particle output region or in the M4 band kept for the I/O ECO (y 1.00 to 7.29 um from the
middle of the south edge to its east end); all 1,200 are free, FIRM and dont_touch. One flop
of the west strip's top group was legalized over the corner into the north channel. The
check failed, as it must, on a missing list, on a netlist with a spare flop clocked from a
clock gate, on a list without the east strip's groups (2,026 registers beyond 30 um) and on
the layout of release 1.3, which has no spares. The shift-hold stage found no port under its
3 ps margin (worst +16.6 ps, ``hrdata[14]``) and changed nothing.

The 1000 MHz grade
------------------

Every new setting of release 1.4 is 0 or empty in both 1000 MHz grade files (``SPARES``,
``LEAF_METAL_ONLY`` and its routing layers, ``SHIFT_HOLD_ROUNDS``), and the I/O ECO's
``ECO_PIN_BUFFERS`` is 0 for that grade in eco/stages.mk. ``make views-grade GRADE=1000``
ran in a clean clone of commit 9f5a0ad, the first with every spare, metal-only and
shift-hold change in place, with an empty build folder at 8 threads, and took 16 minutes.
All 60 files that it wrote have the SHA-256 of the same files of the release 1.3 run of the
grade (runs/release.rst, Release run of the 1000 MHz grade), so the release 1.3 sign-off of
the grade stands. After the later changes to shared scripts (the walker's kept outline, the
I/O ECO's moved feeding buffers, the abstract comparison of the ``-leaf`` tops) the same build
in a clean clone of 5d579a6 at 6 threads gave the same 60 hashes again (views_1000_rep_2),
and so did a clean clone of 813408f, after the metal-only options, the read-back's tie nets
and slack bar and the ``nets_rerouted`` goal (views_1000_rep_3, 6 threads, 17 minutes).

.. list-table:: 1000 MHz files of the clean build (SHA-256, first 12 digits)
   :header-rows: 1

   * - Level
     - DEF
     - GDS
     - LEF abstract
     - Netlist view
     - Liberty, slow, typical, fast
     - Parasitics view
   * - ``walker_1000``
     - a35c5c4cead5
     - 95ccf4e1b78e
     - 7c3550075d2b
     - 177a0db9cbe5
     - 0fab445b3e03, 624009a64563, caf286842629
     - 86effeb1ad7c
   * - ``walker_1000-leaf``
     - 541740fd9992
     - 84a619a7b061
     - 7c3550075d2b
     - 3ab3e9e1e067
     - 7fafb3091a99, db59ad9f3679, fbfaae5d9e70
     - 5db5d62919e3
   * - ``engine_1000``
     - c03cd259c2d2
     - fc8fd1be6f77
     - c23535a0fdff
     - ddb5cf60b2fa
     - 12923ef61eae, d09254a7e8e9, 3a5bc44ede25
     - 19a1dfb5fb9d
   * - ``engine_1000-eco``
     - 070c9b598d1d
     - 0e06169ce806
     - 8a7a44ba0bf8
     - 5f38f875de5f
     - 273a50f60985, bddbc7f97207, 2c0898ce13a0
     - 24dd2ddbda84
   * - ``engine_1000-leaf``
     - c03cd259c2d2
     - 505c06291918
     - c23535a0fdff
     - ddb5cf60b2fa
     - 569aa5c4b7b6, 5665980fc180, a0c18191537b
     - 19a1dfb5fb9d
   * - ``engine_1000-eco-leaf``
     - 070c9b598d1d
     - 5b5e914c4cc9
     - 8a7a44ba0bf8
     - 5f38f875de5f
     - 211c64a29868, 183bbdb8855e, 37e66799301d
     - 24dd2ddbda84

The three parasitics views of a level (one a corner) are the same file.

I/O ECO on the top with spares
------------------------------

The I/O ECO on engine_route_27 with only the port buffers moved (engine_eco_route_14) left its
port paths at -266.1 ps setup with the terms, because the buffers that feed each port buffer
stayed beside the old east pins and each path ran up the edge and back down. The ECO now moves
those feeding buffers with the port buffer (``ECO_PIN_CHAINS``, runs/engine_eco.rst), and its
revision (engine_eco_try_1, DEF 07410f5a32a5) reads +5.9 ps on the port paths, +0.3 ps setup
at SS overall, +3.8 and +4.0 ps hold at FF, and +53.5 / +36.7 ps of output shift hold at FF with
both corners and with the fast corner alone, all with the terms. It changed 322 cells by its own
count (limit 1,429). The shift-hold stage found no port under its margin.

Sign-off
--------

.. list-table:: Whole runs with ``--record``, one at a time, 8 jobs
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup, hold (ps)
     - Other figures
   * - walker_signoff_8
     - ``walker`` (walker_spare_route_1, not kept)
     - SIGNOFF PASS
     - +141.9, +8.7
     - 33.7 mW
   * - walker_leaf_signoff_3
     - ``walker-leaf`` on walker_spare_route_1 (not kept)
     - SIGNOFF PASS
     - +141.9, +8.7
     - 31 nets rerouted, no cell changed
   * - walker_signoff_9
     - ``walker``
     - SIGNOFF PASS
     - +116.6, +10.3
     - 33.9 mW, die 13,227 um²
   * - engine_signoff_8
     - ``engine``
     - SIGNOFF PASS
     - +87.3, +8.4
     - 277.9 mW, drop 2.16%
   * - walker_leaf_signoff_4
     - ``walker-leaf``
     - SIGNOFF PASS
     - +118.7, +10.3
     - 30 nets rerouted, no cell changed
   * - walker_leaf_signoff_5
     - ``walker-leaf`` at 0c16e25 (the same DEF and GDS; tie nets held; the
       ``nets_rerouted`` goal)
     - SIGNOFF PASS
     - +118.7, +10.3
     - goals 8 of 8, ``nets_rerouted`` 30; every recorded figure unchanged
   * - engine_eco_signoff_4
     - ``engine-eco``
     - SIGNOFF PASS
     - +87.5, +8.4
     - 113 added, 139 resized and 169 moved cells, 0.88% of the base's
   * - engine_leaf_signoff_5
     - ``engine-leaf`` (engine_route_27 byte for byte, the revised walker's views and GDS)
     - SIGNOFF PASS
     - +87.3, +8.4
     - 277.9 mW, drop 2.16%
   * - engine_eco_leaf_signoff_5
     - ``engine-eco-leaf`` (engine_eco_try_1 byte for byte, the same walker)
     - SIGNOFF PASS
     - +87.5, +8.4
     - 0.88% of the base's cells changed

The readings with the terms of the six levels (``make readings-grade``): setup at SS +44.1 ps
on the walker and +44.0 ps on its revision, +12.8 ps on ``engine`` and ``engine-leaf`` and
+0.3 ps on the ECO revisions; hold at FF +4.0 ps on both walkers and +3.8 ps (``func``) and
+4.0 ps (``shift``) on every top.

``make -k checks`` then ran on the grade (checks_850_3). Scan shift, the four-state reset of
both RTLs, the floorplan and crosstalk targets of all six levels, ``check-spares``,
``check-spares-engine`` and ``check-leaf-layers`` pass. The flat check passes on all four
engine revisions: insertion 481.7 ps at SS, 387.2 ps at TT and 337.3 ps at FF, skew 63.6 to
64.7 ps, setup +102.1 ps or more at SS and hold +8.4 ps at FF. ``check-leaf-views`` fails on
the late ``scan_out[3]`` arc (Metal-only revision of the walker, above).

What was not run or stays open
------------------------------

- The release run of the grade (``make signoff-grade GRADE=850 SIGNOFF_FLAGS=--release`` in a
  clean clone of 813408f with an empty build folder) gave SIGNOFF PASS on all six levels within
  the record and failed only on the revised walker's views (runs/release.rst, Release run of
  release 1.4).
- The revised walker's views miss on one table after three attempts; its cause is the
  crosstalk terms that the views carry (Metal-only revision of the walker, above).
- The review's faults M1, M2 and M6 (doc/design_review.rst) are open, and
  the reach of a given kind is 20 to 30 um for most kinds, reported and not judged.
- No trial used a spare flop as a register, and no fix other than the empty-leaf cone was
  mapped onto the spares.
- The top's spares were checked on engine_route_27 alone; the engine clone runs of another
  walker (engine_spares_5 to 7) are for comparison.
