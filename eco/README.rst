ECO revisions
=============

Empty leaf pairs
----------------

In the empty-leaf revision the walker retires a pair without a record when the criterion does
not accept it, both cells are leaves and the product of their particle counts (node bits
111:104) is zero. Such a pair gives no particle record, no oversize event, no split and no
stack entry. It still counts in TESTS, and its context takes its next entry exactly as after
a particle record. Accepted pairs, and leaf pairs whose counts are both above zero, are
decided as before.

PP_RECORDS therefore falls by the number of such pairs. OVERSIZE falls only for pairs walked
with P2P_THRESHOLD at 0, because a zero product is under any other threshold.

Only the next state of one register changes. No register is added or renamed, and the counts
already reach the decision stage in the side bundle of the pair test.

.. list-table::
   :header-rows: 1

   * - Register
     - Released next state
     - Revised next state
   * - ``d_pp``
     - ``!accept && both_leaf``
     - ``!accept && both_leaf && test_source_cell[23:16] != 8'd0 && test_target_cell[23:16] != 8'd0``
   * - ``d_oversize``
     - ``!accept && both_leaf && oversize``
     - unchanged

``d_oversize`` keeps its term, because the oversize event is ``p_pp && p_oversize`` and
follows ``d_pp``. The mutant check proved that term redundant (mutant 23 below).
``in_flight`` counts a retired pair out at the record stage as before, so the issue
throttle and the queue room do not change.

Patch
~~~~~

The released ``rtl/``, ``model/``, ``tb/`` and ``tests/`` are not edited.
``empty_leaf.patch`` holds the change for ``patch -p1`` from the repository root:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/dtt_walker.sv``
     - the ``d_pp`` term above
   * - ``model/dtt_model.py``
     - the walk retires an empty leaf pair and counts it in ``WalkResult.empty_pairs``
   * - ``model/make_cases.py``
     - ``build_octree(keep_empty=True)`` keeps empty octants as leaves of count 0, the pool
       walk follows the rule, three new cases with some leaves of count 128 and 255, and a
       line on retired pairs in ``info.txt``
   * - ``model/test_model.py``, ``model/README.rst``
     - tests of the rule on single pairs, on trees with empty leaves and on pair tag 10 of
       ``leafpairs``, and the new cases
   * - ``tests/unit/walker/tb_walker.sv``, ``README.rst``
     - the reference walk follows the rule, and three scenarios with 40% of the leaves empty
       and some of count 128 or 255, at thresholds 0, 64 and 0xFFFF, each of which fails if
       its reference walk retires no empty leaf pair
   * - ``tb/dtt_engine_tb.sv``
     - three more batches in the ``leafpairs`` run

The bench keeps its twelve runs and their names. The other unit benches take their expected
results from the walkers' own outputs or from the pair-test decision, so the rule does not
enter them.

Patched copy and targets
~~~~~~~~~~~~~~~~~~~~~~~~

``leaf.mk`` is included from the top Makefile. The simulator runs with four threads in these
targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Passes when
   * - ``leaf-sources``
     - copies the tracked files of ``rtl/``, ``model/``, ``tb/`` and ``tests/`` to
       ``build/leaf``, applies the patch, deletes the copied cases and writes every case
       again with the patched ``make_cases.py``
     - the patch applies and the generator ends
   * - ``leaf-bench``
     - the twelve runs of ``designs/engine_leaf.json`` on the patched bench, RTL and cases,
       in the simulator (``SIM_SOURCE``), logs in ``build/leaf_bench``
     - every run ends with ``BENCH PASS`` and no error line
   * - ``leaf-unit``
     - the patched walker unit bench at 10, 12 and 16 contexts and seeds 1 to 3 in
       ``build/leaf_unit``, then pytest on ``build/leaf/model/test_model.py``
     - both pass
   * - ``leaf-demo``
     - the released bench and cases on ``build/leaf/rtl``, then the patched bench and cases
       on ``rtl/``, logs in ``build/leaf_demo``
     - each bench fails in exactly ``leafpairs``, ``config``, ``core_reset`` and
       ``fabric_reset``

``leaf-sources`` runs again only when the content of a tracked source, the patch or
``leaf.mk`` changes (content stamp ``build/leaf.sha``). ``eco/leaf_bench.py`` runs the bench
for the bench targets and writes ``summary.txt`` with the error lines of each failed run.
``leaf_bench.py --cases`` replaces any ``+cases`` of the design file, because the simulator
takes the first one given. ``LEAF_DEMO_REVISION=.`` puts the released sources in place of the copy, which stands for the
change without its patch.

The design files ``designs/walker_leaf.json``, ``walker_1000_leaf.json``, ``engine_leaf.json``
and ``engine_1000_leaf.json`` are those of the released levels with the RTL, the bench files,
the bench data and the model taken from ``build/leaf``. Every plusargs entry ends in
``+cases=build/leaf/tests/cases``, so that the bench reads the patched cases. Clocks, flow,
specification, goal and lineage are unchanged. ``make leaf-sources`` must run before any of
them is read.

Test cases
~~~~~~~~~~

The three new cases share one tree and one set of root pairs and differ in P2P_THRESHOLD.
The tree is an octree of 30 particle clumps (seed 41) whose interior nodes keep all eight
children, so that an empty octant is a leaf of count 0. It has 73 nodes, of which 64 are
leaves and 36 hold no particle. The 448 root pairs are every ordered pair of the root's
children and every ordered pair of the children of each interior child, with θ⁻² at its
reset value (0x1000). These short walks spread over many contexts, where a walk from the root
would run alone in one context. Every fourth leaf that holds particles is given a count of 128
or 255 (five and two of the 28), so that a walker which reads only bits 6 to 0 of the count
field loses records. The counts are those of ``info.txt`` after ``make leaf-sources``.

.. list-table::
   :header-rows: 1

   * - Case
     - P2P_THRESHOLD
     - Roots
     - Tests
     - Splits
     - CC
     - PP
     - Oversize
     - Retired
   * - ``empty_leaves_zero``
     - 0x0000
     - 448
     - 3312
     - 358
     - 1336
     - 354
     - 354
     - 1264
   * - ``empty_leaves_reset``
     - 0x0040
     - 448
     - 3312
     - 358
     - 1336
     - 354
     - 176
     - 1264
   * - ``empty_leaves_max``
     - 0xFFFF
     - 448
     - 3312
     - 358
     - 1336
     - 354
     - 0
     - 1264
   * - ``leafpairs``, released
     - 0x0040
     - 16
     - 16
     - 0
     - 6
     - 10
     - 5
     - 0
   * - ``leafpairs``, patched
     - 0x0040
     - 16
     - 16
     - 0
     - 6
     - 9
     - 5
     - 1

``leafpairs`` is the one released case that changes. Its pair tag 10 (nodes 18 and 19, counts
0 and 5) is not accepted and loses its record ``000a050130000120``. OVERSIZE stays at 5,
because the threshold is 64.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make leaf-bench``
     - 12 of 12 runs pass. The workload run prints ``FIGURE tests_per_cycle 8.0000`` and
       ``FIGURE cycles 32931``.
   * - ``make leaf-unit``
     - The walker unit bench passes at 10, 12 and 16 contexts with seeds 1 to 3, and the 76
       model tests pass.
   * - ``make leaf-demo``
     - The released bench on the revised RTL fails ``leafpairs``, ``config``, ``core_reset``
       and ``fabric_reset`` (PP_RECORDS 9 where ``leafpairs`` expects 10), and the other eight
       runs pass. The patched bench on the released RTL fails the same four runs (PP_RECORDS
       10 where 9 is expected, and 1618 particle records in each empty-leaf batch where 354
       are expected).
   * - ``make leaf-demo LEAF_DEMO_REVISION=.``
     - Both benches pass all twelve runs, so the target fails (exit 2).
   * - ``python3 build/leaf/tests/unit/walker/run.py --rtl rtl --contexts 16 --seeds 1``
     - The patched unit bench on the released RTL fails the three empty-leaf scenarios, with
       more particle records than the reference walk (9153 where 2840 are expected at threshold
       0), and passes the others.
   * - the runs of ``leaf-bench`` on a copy of ``build/leaf/rtl`` whose ``d_pp`` tests bits 22
       to 16 of each count
     - ``leafpairs`` fails and the other eleven runs pass. Each empty-leaf batch gets 239
       particle records where 354 are expected, because the 115 records of the leaves of
       count 128 are lost.
   * - the patched unit bench on that copy, 16 contexts, seeds 1 to 3
     - Eight of the nine empty-leaf scenarios fail with fewer particle records than the
       reference walk (2541 where 2840 are expected at seed 1, threshold 0).

The sign-off checks ran on a configuration of each level that includes the locked limits of
the released level (``signoff/walker.limits.toml``, ``signoff/engine.limits.toml``), names the
new design file and copies the ``[files]`` and ``[[macro]]`` entries of the released
configuration:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - walker, ``signoff run CONFIG --only lock,design,bench -j 4``
     - Lock 2 of 2, design 14 of 14 and bench 15 of 15 items passed, at 8 tests per cycle
       and 30.0 s of simulation (SIGNOFF PARTIAL).
   * - engine, ``signoff run CONFIG --only lock,design,bench -j 4``
     - Lock 2 of 2, design 14 of 14 and bench 16 of 16 items passed, at 8 tests per cycle
       and 20.3 s of simulation (SIGNOFF PARTIAL).
   * - walker, ``signoff run CONFIG --only coverage,mutants -j 4``
     - Lines 99.052% (418 of 422) and branches 99.346% (152 of 153) are covered. The benches
       caught 29 of 30 mutants (96.667%, one proved equivalent and one set aside) and 17 of
       20 in control logic (85%).

The uncovered lines are the ``sum_square[24]`` branch of ``dtt_pair_test.sv`` (lines 174 to
177). The survivors are a constant bit of the ``pp_space`` compare, the reset value of
``fill_pending``, ``above_reserve`` stuck at 1 and the reset of ``test_stages`` stuck at 0.
Mutant 23, ``!accept && both_leaf`` stuck at 1 in ``d_oversize``, was proved equivalent.
The released walker's record (``runs/walker_signoff.rst``) shows 27 of 30 and 16 of 20 on its
own draw.

The layout revisions, their equivalence with the patched RTL and their sign-off are not part
of these runs.

Metal-only revision on spares
-----------------------------

At 850 MHz the revised walker is a metal-only change of the signed walker
(``LEAF_METAL_ONLY = 1``). The cone of ``d_pp`` from the patched RTL's synthesis is put onto
free spare cells of the base, and only the wiring of the change's nets is new. No cell is
added, removed, resized or moved, fill included. The 1000 MHz grade keeps the fill-site
method of the released revision (``LEAF_METAL_ONLY = 0`` in its configuration), and with the
setting off the ECO's rules and scripts are those of release 1.2.

The ECO stage runs in four steps, all driven by ``walker_leaf.mk`` (``make -f
eco/walker_leaf.mk route``):

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Work
   * - spare choice
     - ``spare_map.py``
     - maps each cell of the cone onto a spare kind of the base's spare list and picks the
       free spares that give the least wire, counted round the macros
   * - edits
     - ``metal_patch.tcl``
     - connects the chosen spares in the signed database, cuts their tie connections, gives
       ``d_pp`` its new data net, ties off gates that no longer drive anything, and writes the
       patched DEF and the list of changed nets
   * - routing
     - ``metal_route.tcl``
     - a scratch session from the patched DEF in which every other net is special, with its
       wires as special shapes of the same size, routes the change on ``LEAF_ROUTE_BOTTOM`` to
       ``LEAF_ROUTE_TOP`` (M2 and M3)
   * - splice and read-back
     - ``def_splice.py``, ``metal_read.tcl``
     - puts the new wiring into the patched DEF, reads the result back, checks the change's
       nets by metal and the whole layout against the routing rules, and writes the stage's
       database, the ``d_pp`` timing at SS and FF and the spare list after the change

The scratch session starts from a DEF because routing a database read with ``read_db``
stops the router. Held nets keep every shape, so the router cannot move neighbours or clock
wires, which it does in a session where they are ordinary nets whatever their status.

Spare choice
~~~~~~~~~~~~

A cone cell whose function a spare kind has (pins in any order) maps to that kind. Any other
cell becomes that kind and an inverter when its inverse is a spare kind, or else inverters,
AND gates and an OR gate from its sum of products. An inverter on a register output is left
out where the base already carries the inverse through buffers and inverters. Each gate is
placed on one of the ``LEAF_SPARE_CANDIDATES`` free spares of its kind nearest to the point
between its inputs and loads, and the set with the least estimated wire is taken. Distances
go round the macros and their halo, so a spare beyond a macro is far. The region labels of
the spare list are not a bound, because each channel opens into the band above the macro row.

An input that lies on a port's path (from an input port, or to an output port, through
buffers and inverters) is not loaded. It is taken from a copy off the path, through a spare
inverter where only the inverse is there, because a new load on it would move a port arc of
the views that the engine was signed with. On the spare walker the register ``side_out[21]``
ends scan chain 0, so its output lies on the path to ``scan_out[0]``.

Changed nets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Net
     - Mode
     - Wiring
   * - new nets of the cone, and the register's new data net
     - ``route``
     - routed on the change's layers
   * - a net that only gains pins (a cone input)
     - ``extend``
     - keeps every wire; its new pins are routed as a branch net whose other pin is the
       kept wire nearest to them on the change's layers, and the branch joins the net in the
       splice
   * - a net that loses pins (a used spare's tie net, the old data net)
     - ``lower``
     - keeps its wires above the change's layers, is routed anew below them, and meets the
       kept metal at the cuts from the top layer up
   * - a net named in ``LEAF_REROUTE_NETS``
     - ``route``
     - loses its wires and is routed anew

A net that loses pins cannot keep its low wires, since a via left on a pin that changed nets
would short the two nets. A tie net routed anew may close a loop through a kept upper wire
that joined two of its cuts. The loop carries a constant and is left, and every other wiring
fault of the change's nets fails the stage. In the scratch session the router marks the
joins of kept nets with their branches, which are one net once spliced. Those marks are
counted apart, and any other mark fails the stage.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Target of ``walker_leaf.mk``
     - Passes when
   * - ``route``
     - the router leaves no mark but at the joins, the change's nets have no open, dead end,
       joint or overlap after the splice, and the whole spliced layout has no rule violation
   * - ``layers``
     - ``layer_diff.py`` finds no cell added, removed or changed, no DEF wiring changed outside
       the change's nets, and no DEF layer or GDS layer changed outside the cut below
       ``LEAF_ROUTE_BOTTOM`` up to ``LEAF_ROUTE_TOP`` (V1, M2, V2 and M3)
   * - ``equiv``
     - the revised netlist is equivalent to the patched RTL's synthesis
   * - ``views``
     - the views and the spare list after the change (``views/spares.csv``) are written

Sign-off's frozen check keeps the start's ports, clock tree, placement, cells and fill
(``base_layers``), pins and outline, and holds V3 to M6. It counts a via from M1 to M2 on M1,
and every spare pin is reached by one, so M1 is left off its list and is held by the GDS
comparison of ``layers`` instead. Its goals are no cell added, removed, resized or moved.
``scripts/compare_views.py`` (``make check-leaf-views``) compares the revised views with the
base walker's.

The scratch routing and the splice were also run on the released walker with the wires of
eight nets around ``d_pp`` removed, and only V1, M2, V2 and M3 differed from it afterwards.
