Functional ECO: empty leaf pairs
================================

Release 1.2 retires a leaf pair that is not accepted and whose count product is zero,
with no particle record (Kasolite-DTT specification, Empty leaf pairs). The change was made
as an ECO on the signed databases of both grades. The revised walker of each grade is the
signed routed walker with a copied cone, and each engine revision is a released top, byte
for byte, with the revised walker's views and GDS. The released levels are unchanged.

Patch
-----

eco/empty_leaf.patch is applied by ``make leaf-sources`` to a copy of rtl/, model/, tb/ and
tests/ in build/leaf, and the patched model then writes every case folder of the copy
again. In the RTL only the decision register's next state changes:

.. code-block:: systemverilog

    d_pp <= !accept && both_leaf && test_source_cell[23:16] != 8'd0 && test_target_cell[23:16] != 8'd0;

The model's walk retires such a pair and counts it apart. Three new cases share one octree
of 30 particle clumps (seed 41) whose empty octants are leaves of count 0, with 73 nodes and
64 leaves, 36 of them empty, and with every fourth non-empty leaf at 128 or 255 particles so
that bit 7 of the count is read. The engine testbench walks them as further batches of the
``leafpairs`` run, since it already holds twelve runs. Every other released case comes out
byte-identical from the patched generator except ``leafpairs``, which loses the record of
pair tag 10 (nodes 18 and 19).

.. list-table:: Cases of the revision (``info.txt`` of build/leaf/tests/cases)
   :header-rows: 1

   * - Case
     - P2P_THRESHOLD
     - Root pairs
     - Tests
     - Splits
     - Cell-cell
     - Particle
     - Oversize
     - Retired empty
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
     - 
   * - ``leafpairs``, revised
     - 0x0040
     - 16
     - 16
     - 0
     - 6
     - 9
     - 5
     - 1

Each bench against the other RTL
--------------------------------

``make leaf-demo`` runs the released bench and cases on the revised RTL, and the patched
bench and cases on the released RTL. Each fails in exactly the four runs that read the
``leafpairs`` case (``leafpairs``, ``config``, ``core_reset`` and ``fabric_reset``), and the
target passes only then. Given the released sources in place of the patched copy
(``LEAF_DEMO_REVISION=.``), both benches passed all twelve runs and the target failed.
Lines of the two benches::

    released bench, revised RTL:
    ERROR 1956.6 ns: leafpairs: counter 2 is 9, case leafpairs expects 10
    patched bench, released RTL:
    ERROR 1956.6 ns: leafpairs: counter 2 is 10, case leafpairs expects 9
    ERROR 8694.1 ns: leafpairs: empty leaves, threshold 0: counter 2 is 1618, case empty_leaves_zero expects 354
    ERROR 8694.1 ns: leafpairs: empty leaves, threshold 0: counter 4 is 1618, case empty_leaves_zero expects 354

The patched bench passes all twelve runs on the revised RTL (``make leaf-bench``), and the
workload run prints ``FIGURE tests_per_cycle 8.0000``. The patched walker unit bench passes
at 10, 12 and 16 contexts with seeds 1 to 3 and fails its empty-leaf scenarios on the
released walker (``make leaf-unit``). A copy of the revised walker that tests only bits 22:16
of each count fails ``leafpairs`` (239 particle records where 354 are expected in each
empty-leaf batch) and 8 of the 9 empty-leaf unit scenarios. The patch was reviewed by a
reviewer with no part in it (Kasolite-DTT design review, R1 to R5), and every finding was
fixed before the revised levels were signed off.

Revised walker
--------------

``make walker-leaf-final`` (eco/walker_leaf.mk, eco/walker_leaf.tcl) works on the signed
routed walker of the grade. The patched RTL is synthesized with the released settings, and
eco/cone.py takes the fan-in cone of ``d_pp$_DFF_P_`` from that netlist, up to registers,
ports and constants: 7 cells (an inverter on ``accept``, two AND4 and two AND5 on the 16 count
bits, an OR4 with ``both_leaf``, and an inverter into the register) with 18 register inputs.
The layout script then

- takes each input from the copy of its register's output, through buffers and inverter
  pairs, that reaches nearest the decision register, and leaves out the cone's inverter on
  ``accept``, whose output the base already has (``_21054_`` at 850 MHz, ``_21232_`` at 1000
  MHz, the net into ``d_cc``);
- connects the new cells, moves ``d_pp``'s D pin onto the cone, and removes the gates that then
  drive nothing;
- puts each new cell into the nearest run of fill cells wide enough for it, at the centre of
  the points where its inputs come nearest the decision register, never within 2 um of a cell
  on a port path (the buffer chains between each port and its register, 1207 cells at 850 MHz
  and 1074 at 1000 MHz; ``scan_en``'s tree is left out), and removes only the fill cells under it;
- destroys the wires of the new nets and of the old D net, keeps those of nets that only gain a
  pin, routes incrementally, fills the gaps, and checks that no base cell moved or changed size.

.. list-table:: The ECO of each grade (layout log, ``leaf:`` lines)
   :header-rows: 1

   * - Figure
     - walker-leaf
     - walker_1000-leaf
   * - cells added
     - 6
     - 6
   * - cells removed
     - 0
     - 1 (``hold5850``, the hold buffer into ``d_pp``)
   * - base cells moved or resized
     - 0
     - 0
   * - share of placed cells
     - 0.023% of 26,562
     - 0.026% of 27,116
   * - fill cells taken
     - 10
     - 7
   * - wires destroyed and routed again
     - 7 nets
     - 6 nets
   * - layout timer, setup and hold
     - +29.9, +3.8 ps (base +29.6, +3.8)
     - +32.5, +6.9 ps
   * - routed DEF (SHA-256, first 12)
     - d2874ccddff9
     - 541740fd9992

The routed DEFs were built twice, in the working tree and in a clean clone at the committed
thread count, and were byte-identical, as were every released level's and the four engine
revisions' DEFs.

Views before the top
--------------------

``make check-leaf-views`` (scripts/compare_views.py) compares the revised walker's LEF and
Liberty views with the released ones, every table of every arc at the index points of both
views, and the clock latency, at each corner. The abstracts are identical apart from comments
in both grades.

.. list-table:: Largest difference of any arc (ps), tolerance 0.5
   :header-rows: 1

   * - Grade
     - slow
     - typical
     - fast
     - Result
   * - 850 MHz
     - 0.36 (``ev_test``)
     - 0.28 (``ev_test``)
     - 0.48 (``cc_data[9]``)
     - pass
   * - 1000 MHz
     - 1.63 (``scan_out[2]``), 0.56 (``cc_data[2]``), 0.51 (``cc_data[20]``)
     - 0.23
     - 0.21
     - miss

The clock latency arcs moved by 0.14 ps at most, and ``scan_in``, ``cc_ready`` and
``pp_ready`` by 0.36 ps at most at 850 MHz and less than 0.5 ps at 1000 MHz.

The first layouts missed by more. With the new cells beside the registers that drive them and
every touched wire routed again, the 850 MHz walker moved ``fill_data[53]``'s setup arc by
0.72 ps (the new ``accept`` net ran 80 um alongside that input's wire, 0.51 fF of coupling)
and ``scan_out[0]`` by 0.71 ps. Taking the inputs from the nearest copies removed the long
net, and the 2 um keep-out removed a 2.14 ps move of ``ev_test``, whose register stands beside
the decision register.

At 1000 MHz three slow-corner output arcs stay over the tolerance. The decision register
there stands at (71.7, 52.1) um and the registers of half the count bits at (20, 95) um, so
two new nets cross the block in every placement. Three layouts were tried:

.. list-table:: Attempts at 1000 MHz, slow-corner arcs over 0.5 ps
   :header-rows: 1

   * - Layout
     - Arcs over 0.5 ps (ps)
   * - inputs from the nearest copies, cells at their inputs, port keep-out (kept)
     - ``scan_out[2]`` 1.63, ``cc_data[2]`` 0.56, ``cc_data[20]`` 0.51
   * - every cell beside the decision register
     - ``scan_out[2]`` 2.08, ``pp_ready`` 1.80 and more
   * - cells beside their driving registers, no copies, port keep-out
     - ``scan_out[2]`` 1.64, ``cc_data[2]`` 0.56, ``cc_data[20]`` 0.51

The ``scan_out[2]`` arc runs from ``u_pp_queue.g_entry[3].record[2]`` through ``_35854_``.
The wire of that register's output changed by 0.006 fF (0.3%) and was not routed again, yet
the layout tool's timer, in the session that writes the views, moved the buffer's delay by
1.66 ps. The same timer on the DEF of the same layouts moved the whole path by 0.08 ps, so the
move comes from the timer's reading of the database rather than from the wires. It stays a
miss of this release (README, Open items). ``scan_out`` is timed at the top in mode
``shift`` at 10 ns.

Engine revisions
----------------

``make engine-leaf-final`` and ``eco-leaf-final`` (eco/engine_leaf.mk) copy the released
top's final database, DEF, netlist, SDC and parasitics of the grade, check that the revised
walker's abstract equals the released one, and merge the GDS with the revised walker's. The
DEFs of engine-leaf and engine-eco-leaf are those of ``engine`` (fb5d2cb9fa92) and
``engine-eco`` (7a0e88414ba4), and at 1000 MHz those of ``engine_1000`` (c750af819cc5) and
``engine_1000-eco`` (b853540ff4dc).

Sign-off's ``[frozen]`` check refuses a start that is the final layout byte for byte, which
is what these revisions are by design. engine-leaf and engine_1000-leaf therefore start their
``[frozen]`` from the released top's netlist and keep its ports, netlist and clock tree, and
that placement, pins, outline and every routing layer are the released ones rests on the
byte-identical DEF. engine-eco-leaf and engine_1000-eco-leaf take the ECO revision's own
``[frozen]`` against the base engine, as their included limits size the ECO with cells moved
among the counted changes; a first record run of engine-eco-leaf, with the netlist start,
failed its goals because that start measures no moved cells.

Equivalence
-----------

Sign-off's ``equiv`` and ``rtl`` checks passed on both revised walkers (files.synth is the
patched RTL's netlist). ``make walker-leaf-equiv`` also proved each revised netlist, with
``scan_en`` at 0, equal to the patched RTL (``Verdict: EQUIVALENT`` at both grades). Given
the released walker's netlist in place of the revised one, the same job gave
``Verdict: NOT-EQUIVALENT (exit 1)``.

Sign-off
--------

Each new level was signed off whole with ``--record``, one run at a time, in the working
tree with no uncommitted change, then with ``--release`` (runs/release.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold (ps)
     - Figures
   * - walker_leaf_signoff_1
     - SIGNOFF PASS walker-leaf: 29 passed
     - +125.6, +9.5
     - 6 added, 0 removed, 0 resized, 0 moved of 24,297 placed (0.025%); 33.7 mW; drop 0.24%;
       mutants 29 of 30 and 17 of 20
   * - engine_leaf_signoff_1
     - SIGNOFF PASS engine-leaf: 30 passed
     - +58.0, +7.2
     - 274.2 mW; drop 2.15%; 6.80 G tests/s; mutants 27 of 30 and 20 of 20
   * - engine_eco_leaf_signoff_1
     - SIGNOFF FAIL engine-eco-leaf: goals
     - +61.0, +4.5
     - ``eco_changed_cells_pct``: this run measured no figure ``cells_moved``
   * - engine_eco_leaf_signoff_2
     - SIGNOFF PASS engine-eco-leaf: 30 passed
     - +61.0, +4.5
     - 12 added, 46 resized against the base (0.18%); 274.2 mW; drop 2.15%
   * - walker_1000_leaf_signoff_1
     - SIGNOFF PASS walker_1000-leaf: 29 passed
     - +117.4, +11.6
     - 6 added, 1 removed, 0 moved of 24,842 placed (0.028%); 39.7 mW; drop 0.31%
   * - engine_1000_leaf_signoff_1
     - SIGNOFF PASS engine_1000-leaf: 30 passed
     - +5.1, +8.3
     - 322.6 mW; drop 1.84%; 8.00 G tests/s; mutants 27 of 30 and 20 of 20
   * - engine_1000_eco_leaf_signoff_1
     - SIGNOFF PASS engine_1000-eco-leaf: 30 passed
     - +5.1, +8.3
     - 7 added, 14 resized against the base (0.06%); 322.6 mW; drop 1.84%

Every slack equals that of the released level of the same layout to the 0.1 ps shown, and
the engines' power moved by 0.01 mW, because the workload case holds no empty leaf.

Flat check
----------

``make check-flat-timing`` timed every engine revision flat in both modes at SS, TT and FF,
each with the netlists and parasitics of its own sign-off runs and its own walker. The
850 MHz released engine and ECO revision read sign-off runs limited to ``--only
parasitics``, because their whole runs were not made again in this release. Scan shift
through all sixteen chains and the targets check passed on every revision of both grades.

.. list-table:: Flat setup at SS and hold at FF (ps), func and shift hold
   :header-rows: 1

   * - Revision
     - 850 MHz
     - 1000 MHz
   * - ``engine``
     - +69.0, +7.2, +5.8 (engine_flat_6)
     - +21.8, +8.3, +2.9 (engine_1000_flat_4)
   * - ``engine-eco``
     - +68.7, +4.5, +4.5 (engine_eco_flat_1)
     - +22.1, +8.3, +2.4 (engine_1000_eco_flat_1)
   * - ``engine-leaf``
     - +66.6, +7.2, +5.8 (engine_leaf_flat_1)
     - +22.0, +8.3, +1.8 (engine_1000_leaf_flat_1)
   * - ``engine-eco-leaf``
     - +69.0, +4.5, +4.5 (engine_eco_leaf_flat_1)
     - +24.6, +8.3, +2.4 (engine_1000_eco_leaf_flat_1)

Insertion and skew are those of the released engines at every corner (488.1 ps and 42.6 ps
at SS for the 850 MHz base, 530.5 ps and 72.9 ps for the 1000 MHz one). engine-leaf reads
2.4 ps less setup than ``engine`` on the same top path (``u_cc_merge.output_data[26]`` to
``cc_data[26]``), because the check places each output budget at the register whose clock
arrival is nearest the mean, and that register changed (404.2 ps against 401.7 ps of clock
delay).

Not run or not checked
----------------------

- The revised 1000 MHz walker's views miss the 0.5 ps bound on three slow-corner arcs
  (Views before the top).
- No whole ``make signoff`` or ``make signoff-grade`` was run; the levels were signed off one
  at a time on builds that a clean clone reproduced byte for byte.
- The released 850 MHz levels were not signed off again in this release; their DEFs and
  netlists are byte-identical to the release.
- The engine bench's empty-leaf batches do not fill the list queues; that case is covered by
  the walker unit bench.
