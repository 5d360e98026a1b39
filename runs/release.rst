Release 1.0
===========

Release 1.0 is commit d6f1d24. The release runs, ``signoff run signoff/NAME.toml --release``,
ran one at a time in a clean clone of that commit beside the specification's lock, so that
the lock check compared the limits, and each compared its figures with the record in
runs/signoff.csv. The clone's build folder held the databases that ``make`` had built from
the committed scripts in earlier clean clones: the walker (byte-identical to the
signed-through one), the engine at commit 582fa59 and the ECO revision at 5cda26f, each
byte-identical to the database built in the working tree. Between 5cda26f and d6f1d24 only
README.md and files in runs/ changed, and after d6f1d24 only documents and run records.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Record
     - Minutes
   * - engine_release_1
     - signoff/engine.toml
     - SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 22 of 22 figures within the record
     - 24
   * - engine_eco_release_1
     - signoff/engine_eco.toml
     - SIGNOFF PASS engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23 figures within the record
     - 17
   * - walker_release_1
     - signoff/walker.toml
     - SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 19 of 19 figures within the record
     - 7

Lines of the engine's release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  slack        39 of 39 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 861 s
    PASS  drc          3 of 3 items passed, 1032 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the walker's release run, whose bench now includes the exact overflow cases::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 351 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines of the ECO revision's release run::

    PASS  lock         1 of 1 items passed, 0 s
            note: this configuration includes no locked *.limits.toml, so its limits are its own
    PASS  frozen       7 of 7 items passed, 112 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS engine-eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks (``make -k checks``) passed on the engine's signed database in the
clone of 582fa59 (Engine closure after the rebuild, Hierarchical against flat on the signed
database). CI (``.ci/run``, ten steps) passed in a clean clone of d6f1d24 with an empty HOME
and four jobs, in about 36 minutes while the release runs used the other cores.

Run from an empty build folder
------------------------------

The project's own runs rebuilt the levels from clean clones stage by stage (walker, engine,
ECO revision), each giving a byte-identical routed DEF, and the whole and release runs then
read those builds. A whole ``make signoff`` on a clean checkout of d6f1d24 with an empty
build folder was reported from outside the project's own runs. It took 62 minutes, exited
0 and gave SIGNOFF PASS for ``walker``, ``engine`` and ``engine-eco``. Every project check
passed, and its figures equalled those of the targets table (Kasolite-DTT, Targets and
results). Its logs are not in the repository.

Release 1.1
===========

Release 1.1, the 1000 MHz speed grade, is commit 4b0655e; later commits up to 6f544b6 are
documents and run records only.

Run from an empty build folder
------------------------------

A whole ``make signoff`` on a clean checkout of 6f544b6, with an empty build folder and the
specification's lock beside it, was reported from outside the project's own runs. It ran at
the committed thread count (``NUM_CORES``, 8) for 150 minutes and exited 0, with SIGNOFF
PASS for ``walker``, ``engine``, ``engine-eco``, ``walker_1000``, ``engine_1000`` and
``engine_1000-eco``. Every project check of both grades passed, the figures equalled those
of the README's targets table, and the 850 MHz engine's routed DEF was the released one
(SHA-256 fb5d2cb9fa92, first 12). Its logs are not in the repository.

Release runs of the 1000 MHz grade
----------------------------------

``signoff run signoff/NAME.toml --release`` ran one at a time, after release 1.1, in the
working tree beside the lock, on the databases that ``make views-grade GRADE=1000`` built from
an empty build folder at commit 6f544b6 (8 threads). Their routed DEFs are those of the
release (walker_1000 a35c5c4cead5, engine_1000 c750af819cc5, engine_1000-eco b853540ff4dc),
and each run compared its figures with the record of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Minutes
   * - walker_1000_release_1
     - signoff/walker_1000.toml
     - SIGNOFF PASS walker_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 13
   * - engine_1000_release_1
     - signoff/engine_1000.toml
     - SIGNOFF PASS engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 29
   * - engine_1000_eco_release_1
     - signoff/engine_1000_eco.toml
     - SIGNOFF PASS engine_1000-eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 31

Every figure of each run lay within the record (19, 22 and 23 items), and the walker's new
outline goal passed (13,291.5 um² against 13,180 to 13,400). Lines of the engine's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 236 s
    PASS  mutants      2 of 2 items passed, 1495 s
    PASS  drc          3 of 3 items passed, 1759 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2
===========

Release 1.2, the empty-leaf revisions of both grades, is commit 5184723; later commits are
documents and run records only. Each new level was first signed off whole with
``--record`` (runs/functional_eco.rst, Sign-off), then with ``--release``, one run at a
time, in the working tree beside the lock with no uncommitted change, on the databases that
``make`` had built there. A clean clone of ebdcf53 rebuilt every level with ``make
views-grade`` for both grades at the committed thread count, and all twelve routed DEFs were
byte-identical to those signed; 5184723 changed only the ECO engine revisions' sign-off
configuration. Each release run compared its figures with the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Minutes
   * - walker_leaf_release_1
     - signoff/walker_leaf.toml
     - SIGNOFF PASS walker-leaf: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 8
   * - engine_leaf_release_1
     - signoff/engine_leaf.toml
     - SIGNOFF PASS engine-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 15
   * - engine_eco_leaf_release_1
     - signoff/engine_eco_leaf.toml
     - SIGNOFF PASS engine-eco-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 16
   * - walker_1000_leaf_release_1
     - signoff/walker_1000_leaf.toml
     - SIGNOFF PASS walker_1000-leaf: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 8
   * - engine_1000_leaf_release_1
     - signoff/engine_1000_leaf.toml
     - SIGNOFF PASS engine_1000-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 16
   * - engine_1000_eco_leaf_release_1
     - signoff/engine_1000_eco_leaf.toml
     - SIGNOFF PASS engine_1000-eco-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 17

Every figure of each run lay within the record (20, 22, 23, 20, 22 and 23 items), each
engine revision's levels check found its revised walker's run passing, and the walkers'
``[frozen]`` checks and ECO size goals passed. Lines of engine_1000-eco-leaf's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 130 s
    PASS  frozen       7 of 7 items passed, 151 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS engine_1000-eco-leaf: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks of every revision (flat timing, scan shift, targets, the revised
RTL's four-state reset check) passed at both grades; the comparison of the revised walker's
views with the released ones passed at 850 MHz and missed at 1000 MHz (runs/functional_eco.rst).
CI's new steps (the patched sources and the revised walker's lock, design and bench checks)
passed in a clean clone with an empty HOME; the whole CI was not run again before landing.
No whole ``make signoff`` was run for this release.

Release 1.3
-----------

Release 1.3 is commit 2fa97f9. It changes the top's RTL and lays out and signs off the eight
engine levels of both grades again; the walkers stay as signed (runs/signal_integrity.rst).
Each level was signed off whole with ``--record``, one run at a time, in the working tree on
databases that ``make`` built from the committed files (runs/signal_integrity.rst, Sign-off).

Builds from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-grade`` for both grades in a clean clone of b169e3a with an empty build folder, at
the committed thread count (8), took 15 minutes for the 850 MHz grade and 17 for the 1000 MHz
grade. Every routed DEF equals the signed one (SHA-256, first 12 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - 850 MHz
     - 1000 MHz
   * - walker
     - 32f1d2a0ca2e
     - a35c5c4cead5
   * - walker, revised
     - d2874ccddff9
     - 541740fd9992
   * - engine and engine-leaf
     - cda66c18b012
     - c03cd259c2d2
   * - engine-eco and engine-eco-leaf
     - abacfa714beb
     - 070c9b598d1d

Between b169e3a and 2fa97f9 the flow changed only in the engine GDS merge, which no longer
writes timestamps; the merged GDS of two builds is now the same file.

Release run of the 850 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-grade GRADE=850 SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 2fa97f9
beside the specification's lock. Its build folder was empty when ``make views-grade GRADE=850``
built every level of the grade there (15 minutes, the routed DEFs above); the same clone then ran
``make signoff-grade``, which found every level built, signed off the six levels one at a time
with the release bars at the committed 8 jobs, and ran the readings and the project's checks. It
took 146 minutes and exited with an error, because the targets check fails on the crosstalk
target of ``engine-eco`` and ``engine-eco-leaf`` (shift hold -0.4 ps at FF with the terms, a
listed miss). Every sign-off run gave SIGNOFF PASS, with every figure within the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Record
     - Minutes
   * - walker_release_2
     - ``walker``
     - SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 19 of 19
     - 9
   * - engine_release_2
     - ``engine``
     - SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 22 of 22
     - 26
   * - engine_eco_release_2
     - ``engine-eco``
     - SIGNOFF PASS engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 30
   * - walker_leaf_release_2
     - ``walker-leaf``
     - SIGNOFF PASS walker-leaf: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 20 of 20
     - 13
   * - engine_leaf_release_2
     - ``engine-leaf``
     - SIGNOFF PASS engine-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 22 of 22
     - 31
   * - engine_eco_leaf_release_2
     - ``engine-eco-leaf``
     - SIGNOFF PASS engine-eco-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 32

Lines of the engine's run::

    PASS  sdc          21 of 21 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 1395 s
    PASS  drc          3 of 3 items passed, 1544 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks in the same run passed scan shift, the four-state reset of both RTLs, flat
timing of the four revisions, the floorplan targets, the revised walker's views and the
crosstalk target of ``engine`` and ``engine-leaf``; only the crosstalk target of the two ECO
revisions failed::

    FAIL engine-eco shift_fast_hold scan_clk: -0.4 ps with the terms (9.0 ps plain), 1 paths fail
    check-targets failed on: engine-eco engine-eco-leaf

The engine GDS of that run is 5a06d04bbb63, the same file as a second build of the merge.

Release run of the 1000 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first attempt, started at 16:09 in a clean clone of cfa19f8 after ``make views-grade
GRADE=1000`` had filled its empty build folder (18 minutes, the routed DEFs above), was stopped
during the walker's sign-off and gave no verdict. The same clone,
brought forward to commit 4b136ab (which changes only the README and run records against
cfa19f8, so every stamp of the build folder held), then ran ``make signoff-grade GRADE=1000
SIGNOFF_FLAGS=--release``: it found every level built, signed off the six levels one at a time
with the release bars at the committed 8 jobs, and ran the readings and the project's checks.
It took 162 minutes (16:36 to 19:18) and exited with an error, because the targets check fails
on the crosstalk target of the four engine revisions and the view comparison fails on the
revised walker's views, both listed misses. Every sign-off run gave SIGNOFF PASS, with every
figure within the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Record
     - Minutes
   * - walker_1000_release_2
     - ``walker_1000``
     - SIGNOFF PASS walker_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 19 of 19
     - 12
   * - engine_1000_release_2
     - ``engine_1000``
     - SIGNOFF PASS engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 22 of 22
     - 33
   * - engine_1000_eco_release_2
     - ``engine_1000-eco``
     - SIGNOFF PASS engine_1000-eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 34
   * - walker_1000_leaf_release_2
     - ``walker_1000-leaf``
     - SIGNOFF PASS walker_1000-leaf: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 20 of 20
     - 13
   * - engine_1000_leaf_release_2
     - ``engine_1000-leaf``
     - SIGNOFF PASS engine_1000-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 22 of 22
     - 32
   * - engine_1000_eco_leaf_release_2
     - ``engine_1000-eco-leaf``
     - SIGNOFF PASS engine_1000-eco-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 32

The figures equal the ``--record`` runs: setup +117.4 ps and hold +11.6 ps on both walkers;
+53.5 / +7.6 ps, 325.3 mW and 1.84% drop on ``engine_1000`` and ``engine_1000-leaf``;
+27.6 / +7.6 ps and 0.53% of cells changed on both ECO revisions; 8.0 G tests/s. Lines of the
engine's run::

    PASS  sdc          21 of 21 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 1673 s
    PASS  drc          3 of 3 items passed, 1991 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The routed DEFs are those above (walker a35c5c4cead5, walker-leaf 541740fd9992, engine and
engine-leaf c03cd259c2d2, ECO revisions 070c9b598d1d); the merged GDS of ``engine_1000`` is
fc8fd1be6f77 and of ``engine_1000-eco`` 0e06169ce806.

In the project's checks of the same run, scan shift, the four-state reset of both RTLs, the
floorplan targets and flat timing of the four revisions passed (setup at SS / hold at FF /
clock skew at SS: +47.3 / +7.6 / 93.9 ps base, +20.9 / +7.6 / 96.5 ECO, +45.9 / +7.6 / 93.9
``-leaf``, +23.4 / +7.6 / 96.5 ECO ``-leaf``). Two checks failed on listed misses::

    FAIL engine func_slow_setup clk: -127.6 ps with the terms (53.9 ps plain), 299 paths fail
    FAIL engine shift_fast_hold scan_clk: -14.1 ps with the terms (7.7 ps plain), 37 paths fail
    FAIL engine-eco func_slow_setup clk: -180.8 ps with the terms (27.8 ps plain), 559 paths fail
    FAIL engine-eco shift_fast_hold scan_clk: -14.4 ps with the terms (7.7 ps plain), 42 paths fail
    check-targets failed on: engine engine-eco engine-leaf engine-eco-leaf
    miss: slow: 3 of 1640 tables differ by more than 0.5 ps, the largest 1.63 ps (scan_out[2] clk rising_edge cell_fall)

The walkers' own readings pass the crosstalk target at this grade (setup +35.2 ps, hold +6.9 ps
at FF).

Release 1.4
-----------

Release 1.4, spare cells in the 850 MHz walker and top and the metal-only empty-leaf walker, is
commit 813408f; later commits change run records, the README and the review record, and add the
walker branch's spare-flop connection check (10abe80, run on this release run's builds below).
The 1000 MHz grade is as released in 1.3: a clean build of its views at 813408f gave the
release 1.3 hashes of all 60 files (views_1000_rep_3, runs/spare_cells.rst).

Release run of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

A first release run, started at 03:32 in a clean clone of 7d34b1f, was stopped at 04:03 while it
laid out the engine, to take the attempts on the revised walker's views and the fixes of review
faults M4 and M5 into the release; it gave no verdict.

``make signoff-grade GRADE=850 SIGNOFF_FLAGS=--release`` then ran in a clean clone of 813408f
beside the specification's lock, with an empty build folder and the committed 8 threads: it built
every level of the grade from the committed files, signed off the six levels one at a time with
the release bars, and ran the readings and the project's checks. It took 161 minutes and exited
with an error, because ``check-leaf-views`` fails on the revised walker's listed ``scan_out[3]``
arc. Every sign-off run gave SIGNOFF PASS, with every figure within the record. The routed DEFs
are the ones signed with ``--record`` (walker 17e9c4a144b1, walker-leaf b2ee57861932, engine and
engine-leaf 5f7c9e269483, ECO revisions 07410f5a32a5), and so are the GDS files (walker
46e006c448d8, walker-leaf 57fc2e0616fb, engine 080f0d5bf352, engine-eco 385a81d4e57d, engine-leaf
2a9a1664becb, engine-eco-leaf e786cfb401c6).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Record
     - Minutes
   * - walker_release_3
     - ``walker``
     - SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 19 of 19
     - 11
   * - engine_release_3
     - ``engine``
     - SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 22 of 22
     - 28
   * - engine_eco_release_3
     - ``engine-eco``
     - SIGNOFF PASS engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 29
   * - walker_leaf_release_3
     - ``walker-leaf``
     - SIGNOFF PASS walker-leaf: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 19 of 19
     - 10
   * - engine_leaf_release_3
     - ``engine-leaf``
     - SIGNOFF PASS engine-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 22 of 22
     - 27
   * - engine_eco_leaf_release_3
     - ``engine-eco-leaf``
     - SIGNOFF PASS engine-eco-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 28

(The minutes are those of each run's longest check group, which runs alongside the others.)
Lines of the engine's run and of the revised walker's::

    PASS  sdc          21 of 21 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  frozen       13 of 13 items passed, 71 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS walker-leaf: 30 passed; not applicable: antenna, rebuilt, levels, faults

The readings with the terms in the same run passed on all six levels: setup at SS +44.1 ps
(walker), +44.0 ps (walker-leaf), +12.8 ps (engine, engine-leaf) and +0.3 ps (the ECO
revisions); hold at FF +4.0 ps on the walkers and +3.8 ps (``func``) and +4.0 ps (``shift``) on
every top. The project's checks passed scan shift, the four-state reset of both RTLs, the
floorplan and crosstalk targets, the spare checks of both walkers and the top, the revised
walker's masks, and flat timing of the four engine revisions (setup at SS +102.1 to +102.9 ps,
hold at FF +8.4 ps, insertion 481.7 ps and skew 63.6 to 64.7 ps). One check failed, on the
listed miss::

    miss: slow: 1 of 1640 tables differ by more than 0.5 ps, the largest 2.47 ps (scan_out[3] clk rising_edge cell_rise)

The spare check as changed at 10abe80 (the walker's spare flops' D, scan links, enable and clock
inverters) passed on the walker and walker-leaf builds of this run (28 spare flops each).

Release 1.5
-----------

Release 1.5 mends the transfers at the edges of a core reset and lays out every engine revision
of both grades again (runs/core_reset.rst). Each of its twelve levels was first signed off
whole with ``--record``, one run at a time (runs/core_reset.rst, Sign-off).

Release run of the 850 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-grade GRADE=850 SIGNOFF_FLAGS=--release NUM_CORES=14`` ran in a clean clone of
commit 21af266 beside the specification's lock, from 17:40 to 20:39 (178 minutes). The clone's
build folder had been filled from empty by ``make views-grade GRADE=850`` in a clean clone of
5dd7c73; between 5dd7c73 and 21af266 only records, documents and ``tb/pending`` changed, and a
``make views-grade GRADE=850`` in the new clone found every layout stage's inputs unchanged (it
copied the empty-leaf sources again, since ``tb/pending`` is among them, and wrote the views and
GDS files again). Every routed DEF and GDS file of the run is the one signed with ``--record``
(SHA-256, first 12 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS
   * - ``walker``
     - 17e9c4a144b1
     - 46e006c448d8
   * - ``walker-leaf``
     - b2ee57861932
     - 57fc2e0616fb
   * - ``engine``
     - ab09da37004c
     - ec008dbae2dc
   * - ``engine-eco``
     - c3580659e949
     - ce8bf42fdcb1
   * - ``engine-leaf``
     - ab09da37004c
     - eedee4f6b4fa
   * - ``engine-eco-leaf``
     - c3580659e949
     - ca8b67a8952d

The run signed off the six levels one at a time with the release bars at 14 jobs, then ran the
readings with the crosstalk terms and the project's checks, and exited 0. Every sign-off run
gave SIGNOFF PASS, with every figure within the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Record
     - Minutes
   * - walker_release_4
     - ``walker``
     - SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 19 of 19
     - 19
   * - engine_release_4
     - ``engine``
     - SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 22 of 22
     - 31
   * - engine_eco_release_4
     - ``engine-eco``
     - SIGNOFF PASS engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 31
   * - walker_leaf_release_4
     - ``walker-leaf``
     - SIGNOFF PASS walker-leaf: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 19 of 19
     - 14
   * - engine_leaf_release_4
     - ``engine-leaf``
     - SIGNOFF PASS engine-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 22 of 22
     - 34
   * - engine_eco_leaf_release_4
     - ``engine-eco-leaf``
     - SIGNOFF PASS engine-eco-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 37

(The minutes are those of each run's longest check group.) The figures equal the ``--record``
runs: setup +116.6 ps and hold +10.3 ps on the walker, +118.7 / +10.3 ps on the revised walker,
+87.6 / +8.9 ps and 277.6 mW on ``engine`` and ``engine-leaf``, +87.8 / +8.9 ps and 2.57% of
cells changed on both ECO revisions, 6.80 G tests/s. Lines of the engine's run::

    PASS  sdc          21 of 21 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 878 s
    PASS  drc          3 of 3 items passed, 1832 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The readings with the terms in the same run met the crosstalk target on all six levels: setup at
SS +44.1 ps (walker), +44.0 ps (walker-leaf), +1.9 ps (engine, engine-leaf) and +1.4 ps (the ECO
revisions); hold at FF +4.0 ps on the walkers, and +3.9 ps in ``func`` and +4.2 ps in ``shift``
on every top. The project's checks passed scan shift, the four-state reset of both RTLs, the
floorplan and Vt targets, the spare checks of both walkers and the top, the revised walker's
masks (30 nets rerouted, none outside the change's list), and flat timing of the four engine
revisions on sign-off's files (setup at SS +101.9 ps base, +83.8 ECO, +102.7 ``-leaf``, +82.8
ECO ``-leaf``; hold at FF +8.9 ps; insertion 524.0 ps at SS; skew at SS 85.4 ps in ``func`` and
93.2 ps in ``shift``). The view comparison of the revised walker ended OPEN on its listed row::

    listed: slow: scan_out[3] clk rising_edge cell_rise differs by 2.47 ps, over 0.5 ps (tb/pending leaf-views/walker-leaf/slow/scan_out[3]/clk/rising_edge/cell_rise)
    OPEN

Release run of the 1000 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-27 a clean clone of commit bc13ca2 beside the specification's lock, with an empty build folder,
ran ``make views-grade GRADE=1000 NUM_CORES=14`` (14:18 to 14:35, 17 minutes) and then ``make
signoff-grade GRADE=1000 SIGNOFF_FLAGS=--release NUM_CORES=14`` (14:35 to 16:12, 97 minutes),
which found every level built. Every routed DEF of the run is the one signed with ``--record``,
and so are the GDS files of the walkers (release 1.3's), of ``engine_1000`` (engine_1000_route_22)
and of the ECO revisions; the GDS of ``engine_1000-leaf`` has no earlier record to compare with
(SHA-256, first 12 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS
   * - ``walker_1000``
     - a35c5c4cead5
     - 95ccf4e1b78e
   * - ``walker_1000-leaf``
     - 541740fd9992
     - 84a619a7b061
   * - ``engine_1000``
     - e685b668683d
     - df5da3165a6f
   * - ``engine_1000-eco``
     - 5a7472550572
     - 0f953ac6c579
   * - ``engine_1000-leaf``
     - e685b668683d
     - 17788df19940
   * - ``engine_1000-eco-leaf``
     - 5a7472550572
     - 70db53e8f812

The run signed off the six levels one at a time with the release bars at 14 jobs, then ran the
readings with the crosstalk terms and the project's checks, and exited 0. Every sign-off run
gave SIGNOFF PASS, with every figure within the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Record
     - Minutes
   * - walker_1000_release_3
     - ``walker_1000``
     - SIGNOFF PASS walker_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 19 of 19
     - 7
   * - engine_1000_release_3
     - ``engine_1000``
     - SIGNOFF PASS engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 22 of 22
     - 16
   * - engine_1000_eco_release_3
     - ``engine_1000-eco``
     - SIGNOFF PASS engine_1000-eco: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 19
   * - walker_1000_leaf_release_3
     - ``walker_1000-leaf``
     - SIGNOFF PASS walker_1000-leaf: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 20 of 20
     - 9
   * - engine_1000_leaf_release_3
     - ``engine_1000-leaf``
     - SIGNOFF PASS engine_1000-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 22 of 22
     - 19
   * - engine_1000_eco_leaf_release_3
     - ``engine_1000-eco-leaf``
     - SIGNOFF PASS engine_1000-eco-leaf: 31 passed; not applicable: antenna, rebuilt, faults
     - 23 of 23
     - 20

(The minutes are those of each run's longest check group.) The figures equal the ``--record``
runs: setup +117.4 ps and hold +11.6 ps on both walkers, 39.7 mW and 0.31% drop; +28.0 / +7.3
ps, 327.0 mW and 1.85% drop on ``engine_1000`` and ``engine_1000-leaf``; +39.3 / +7.3 ps and
1.08% of cells changed on both ECO revisions; 8.0 G tests/s. Lines of the engine's run::

    PASS  sdc          21 of 21 items passed, 411 s
    PASS  ir           2 of 2 items passed, 487 s
    PASS  mutants      2 of 2 items passed, 711 s
    PASS  drc          3 of 3 items passed, 984 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks of the same run passed scan shift of the four engine revisions (16 chains
of the top and 4 of each walker, no wrong bit), the four-state reset of both RTLs, the floorplan
and Vt targets (walker 56.54% and 56.55% utilization; channels 9.99 um at most; SLVT 25.20% of
the top and 25.50% of the ECO top), and flat timing of the four engine revisions on sign-off's
files (setup at SS +9.4 ps base, +9.9 ECO, +8.6 ``-leaf``, +9.9 ECO ``-leaf``; hold at FF +7.3
ps; insertion 512.7 to 512.8 ps at SS; skew at SS 72.8 to 72.9 ps in ``func`` and 85.5 to 85.6
ps in ``shift``). The spare checks report no spares in this grade, and the revised walker's
masks are not compared, since it takes fill sites and is no metal-only change (both N/A, as the
grade's settings state). The walkers' readings with the terms met the crosstalk target (setup at
SS +35.2 ps, hold at FF +6.9 ps). The crosstalk target and the view comparison ended OPEN on
their listed rows and on no other item::

    listed: engine_1000 func_slow_setup clk: -119.1 ps with the terms (48.2 ps plain), 738 paths fail (tb/pending crosstalk/engine_1000/func_slow_setup/clk)
    listed: engine_1000 shift_fast_hold scan_clk: -13.2 ps with the terms (7.3 ps plain), 7 paths fail (tb/pending crosstalk/engine_1000/shift_fast_hold/scan_clk)
    listed: engine_1000-eco func_slow_setup clk: -119.2 ps with the terms (8.3 ps plain), 801 paths fail (tb/pending crosstalk/engine_1000-eco/func_slow_setup/clk)
    listed: engine_1000-eco shift_fast_hold scan_clk: -13.2 ps with the terms (7.3 ps plain), 7 paths fail (tb/pending crosstalk/engine_1000-eco/shift_fast_hold/scan_clk)
    (the same two rows for engine_1000-leaf and engine_1000-eco-leaf)
    listed: slow: cc_data[20] clk rising_edge cell_rise differs by 0.51 ps, over 0.5 ps (tb/pending leaf-views/walker_1000-leaf/slow/cc_data[20]/clk/rising_edge/cell_rise)
    listed: slow: cc_data[2] clk rising_edge cell_rise differs by 0.56 ps, over 0.5 ps (tb/pending leaf-views/walker_1000-leaf/slow/cc_data[2]/clk/rising_edge/cell_rise)
    listed: slow: scan_out[2] clk rising_edge cell_fall differs by 1.63 ps, over 0.5 ps (tb/pending leaf-views/walker_1000-leaf/slow/scan_out[2]/clk/rising_edge/cell_fall)
    OPEN

With this run and the 850 MHz grade's above, every level of release 1.5 gave SIGNOFF PASS in
the release run of its grade, and the project's checks of both grades exited 0, with OPEN only
on the misses listed in ``tb/pending``.
