Transfers at the edges of a core reset (release 1.5)
====================================================

Release 1.5 mends the top's behaviour when ``rst_n`` falls between two ``clk`` edges, judges
the flat clock target in shift mode as well, and lays out and signs off every engine revision
again on the changed RTL. The walker's RTL, layout and views are unchanged. The runs below
are on 8 threads in the project's build folder unless a run names a clone.

Fault
-----

``rst_n`` is asserted asynchronously, and the core reset synchronizer's second flop sets
asynchronously, so the core reset falls together with ``rst_n``. Every core register has a
synchronous reset, so it sees the reset only at the next ``clk`` edge (edge n). At that edge
``fill_ready`` and ``root_ready`` were still high, so a beat or a pair offered then was
transferred, and the same edge cleared the input register that should have taken it. A fill
beat already in the input register at edge n was dropped too, because the reset branch of
``dtt_fill_broadcast`` loaded 0 into the first column stage.

Fix
---

- ``fill_ready`` and ``root_ready`` leave their registers through an AND with the core reset,
  so they fall with ``rst_n``. The phase logic keeps reading the register.
- In reset the column chain loads the input register's valid bit, so a beat taken at edge n-1
  moves on like the beats ahead of it.
- The walker reset takes a third common stage. With the first two changes alone the new bench
  still failed: a beat taken at edge n-1 reaches the last column's walker pins at edge n+3, and
  at n+4 the reset of walkers 3 and 7 (from edge n+3) cleared their node store's pending write.
  A beat taken at n-2 was just in time. A walker register is now in reset from the sixth
  ``clk`` edge after ``rst_n`` falls until the seventh after it rises, and a core reset of
  four cycles still resets the walkers before the top leaves reset.

The new unit bench ``tb_reset_edges`` lets ``rst_n`` fall at eight points of the ``clk``
period (2 to 1174 ps after an edge) with a fill beat offered, and again with a root pair
offered while idle and during a run held by ``pp_ready``. A monitor flags any edge at which
``rst_n`` is low and a port transfers. Single beats taken one to six edges before the fall,
and a burst of six, must then stand in both tree copies of all eight walkers, and a beat or
pair that was not taken must be taken after the reset.

.. list-table:: Unit benches (``tests/unit/engine/run.sh``)
   :header-rows: 1

   * - RTL
     - ``tb_reset_edges``
     - ``tb_reset_load``
   * - before the fix (c7d4b0a)
     - FAIL, 232 of 1012 checks: 8 beats and 16 pairs taken with ``rst_n`` low and lost, and
       the four beats taken at edge n-1 missing in all 16 copies
     - PASS, 112 checks
   * - gated readies and chain alone
     - FAIL, 16 of 1196 checks: the four beats taken at edge n-1 missing in walkers 3 and 7
     - FAIL, walker 3 node 7 holds the earlier load's word
   * - 610283a
     - PASS, 1196 checks
     - PASS, 112 checks

``tb_merge`` (438,462 checks), ``tb_crossing`` (10,964) and ``tb_engine`` (743,267) pass on
610283a. ``tb_reset_load`` passed before the fix because the beat at edge n-1 was dropped in
every walker alike.

Flat clock target in shift mode
-------------------------------

The flat check judged ``func`` alone, with the reason that shift clocks the fabric registers
early. The clock tree stage pads the ``hclk`` tree to the ``clk`` registers' mean, so that
reason no longer holds, and the check now holds ``shift`` to the same 595 ps insertion and
100 ps skew at every corner. In shift one tester clock enters at both clock pins, so its
spread is that of the ``clk`` and ``hclk`` registers together.

With the skew bar lowered to 90 ps in a copy of the targets, the check on engine_signoff_9's
files failed in ``shift`` at all three corners (93.2, 91.3 and 92.3 ps) and passed in ``func``
(85.4, 78.1 and 73.4 ps), so the new mode is judged and not only reported.

Layout
------

The first layout of the new RTL (engine_route_28, DEF 8570355f79fa) met timing, but the flat
clock skew at SS rose from 63.6 ps in release 1.4 to 98.5 ps, and to 99.4 ps in the I/O ECO
revision. The latest register stood in the particle buffer::

    flat clock clk registers 53003 earliest_ps 399.97 latest_ps 498.45
        latest_pin u_pp_merge.g_stage[6].u_stage.g_entry[38].record[13]$_DFF_P_/CLK

Placement had put the clock gates of the buffer's 64 entries beside the write pointer, at
x = 527 um, y = 36 to 54 um, while their registers spread over the south channel from
x = 366 to 542 um. Each gated tree then ran up to 130 um from its gate, through a ``BUFx8``
and a leaf buffer, and reached 35 of these gates' registers 460 to 498 ps after the port. The
1000 MHz layout on the same RTL (engine_1000_route_17) showed the same entries last, at 99.8 ps
of skew, and missed setup by 3.9 ps in the layout timer on ``scan_in[7]`` to ``u_walker_3``.

The tree stage now moves every clock gate that stands more than ``CLOCK_GATE_REACH`` (20 um)
from the median of its registers to that median before the tree is built (commit 31e12b4).
It moved 102 gates in the 850 MHz top.

.. list-table:: 850 MHz top on the layout build, flat check at SS
   :header-rows: 1

   * - Figure
     - engine_route_28
     - engine_route_29 (gates moved)
   * - ``clk`` registers, top
     - 400.0 to 498.4 ps
     - 421.1 to 500.7 ps
   * - walkers' registers
     - 413.4 to 443.2 ps
     - 451.6 to 479.7 ps
   * - skew, ``func`` and ``shift``
     - 98.5 ps
     - 79.5 ps
   * - setup, hold (``func``)
     - +63.5, +9.8 ps
     - +93.6, +9.0 ps
   * - layout timer, setup at SS, hold at FF
     - +82.5, +9.7 ps
     - +92.6, +9.0 ps

The latest register of engine_route_29 is an event counter's
(``u_event_counters.g_counter[1].g_part[2].value[7]``), and the earliest is in the particle
buffer. The DEF of engine_route_29 is 56d41b5387f4, and its I/O ECO revision's 5255a7b69093.

At 1000 MHz the move alone made things worse (engine_1000_route_18: 114.8 ps in ``func`` and
121.5 ps in ``shift``). One entry's registers stood in two groups 130 um apart, from y = 5 to
12 um and from y = 136 to 172 um, and its gate, moved to their median at y = 74 um, reached
both groups late (543.1 ps). With ``CLOCK_GATE_SPAN`` set to 50 um in the grade's settings, a
gate whose registers stand in groups farther apart gets a copy with the same inputs beside each
further group before the move (293 copies). Sign-off's ``equiv``, ``rtl`` and ``structure``
checks, run alone on that layout, passed.

.. list-table:: 1000 MHz top on the layout builds, flat check at SS
   :header-rows: 1

   * - Figure
     - engine_1000_route_17 (as before)
     - engine_1000_route_18 (gates moved)
     - engine_1000_route_19 (copies and moves)
   * - ``clk`` registers, top
     - 431.2 to 531.0 ps
     - 428.3 to 543.1 ps
     - 428.2 to 483.1 ps
   * - skew, ``func`` / ``shift``
     - 99.8 ps / (not judged then)
     - 114.8 / 121.5 ps
     - 54.9 / 55.4 ps
   * - setup, hold (``func``)
     - +30.3, +7.5 ps
     - +39.0, +8.1 ps
     - +42.3, +7.3 ps
   * - layout timer, setup at SS
     - -3.9 ps (``scan_in[7]`` to ``u_walker_3``)
     - +43.3 ps
     - +28.0 ps

The 850 MHz grade keeps the move alone, since its sign-offs had started on engine_route_29 when
the copies were found. A build of commit 40cff66 gave engine_route_29's DEF again byte for byte,
and the 1000 MHz build of that commit gave the experiment's DEF (925bc3db7ba6).

Crosstalk on the cell-cell list outputs (850 MHz)
-------------------------------------------------

The readings with the crosstalk terms of engine_route_29 missed the project's crosstalk target
by 20.0 ps at SS (Checks, below; release 1.4's layout read +12.8 ps). The repair stage's third
round had left -27.8 ps in its session, as the second had. The failing paths ran from the
cell-cell output buffer's read pointer through its select tree and read multiplexers to the
east pins, and earlier stages had left hold buffers on them that no hold check needed any more:
three on the select branch of ``cc_data[183]`` and one before its output buffer, five in a row
before the output buffer of ``cc_data[12]`` (110 to 140 ps at SS with the terms). In the repair
session those buffers kept 38 to 62 ps of hold in hand, in both modes at FF.

Six layouts of the repair stage were made in a clone, each from engine_route_29's routed
database (runs/runs.csv, engine_route_30 to 35):

- Double spacing for the nets whose stages took 10 ps or more of the terms on failing paths,
  before each repair round (engine_route_30), after the rounds on paths under 20 ps
  (engine_route_31) and after the rounds on failing paths with 25 ps or more of terms
  (engine_route_32). Each made the session worse (-132.3, -241.7 and -92.5 ps). With 587 nets
  spaced, the incremental global route left an overflow of 5,334 tracks and the detailed router
  began at 26,317 violations; the new routes of the other two were not read. Dropped.
- After the rounds, hold buffers come out of the paths that miss setup in the session wherever
  every path through them keeps 10 ps of hold at FF without them, and repair runs again
  (engine_route_33): -0.3 ps in the reading alone, on ``cc_data[19]``, which passed in the
  session, where both corners share one reference register for the port budgets. On every path
  under 20 ps (engine_route_34), the repair's new hold buffers and reroutes broke internal
  particle-merge paths (-26.4 ps). On the failing paths and the output paths under 20 ps
  (engine_route_35), the readings pass. Committed as 513870a, at 850 MHz only.

.. list-table:: 850 MHz top, readings with the terms on the layout builds
   :header-rows: 1

   * - Figure
     - engine_route_29
     - engine_route_35
   * - hold buffers taken out
     - -
     - 255, then 12
   * - setup at SS with the terms, plain
     - -20.0, +103.7 ps
     - +1.9, +103.8 ps
   * - hold at FF with the terms, ``func`` / ``shift``
     - +3.9 / +4.2 ps
     - +3.9 / +4.2 ps
   * - I/O ECO revision, setup at SS with the terms
     - -19.9 ps
     - -1.3 ps

The I/O ECO revision on engine_route_35 (engine_eco_route_17) misses by 1.3 ps on one internal
path, from the particle buffer's write pointer to an entry's clock-gate enable, whose net takes
109.3 ps of the terms beside the ECO's rerouted nets. The ECO's repair changes only the cells of
the moved ports' paths, so it does not reach that path.

Crosstalk target of the ECO revisions and the 1000 MHz top
-----------------------------------------------------------

After the layouts above, the readings with the terms missed the crosstalk target on three
rows that earlier releases had met or bettered: the 850 MHz ECO revisions read -1.3 ps at SS
(release 1.4: +0.3 ps), the 1000 MHz base read -3.6 ps of hold at FF in ``func`` (release 1.3:
+2.3 ps) and the 1000 MHz ECO revision -237.8 ps at SS (release 1.3's best: -180.8 ps). Each
was laid out again in a clone whose build held the signed databases (runs/runs.csv).

- 850 MHz ECO (engine_eco_route_18). The failing path runs from the particle buffer's write
  pointer to the clock-gate enable of entry 38; its enable net takes 109.3 ps of the terms
  beside the moved nets, and the ECO's port rounds hold every cell off the port paths. After
  the port rounds the ECO now runs rounds on the internal paths that its wiring slows: an
  endpoint off the port paths that misses setup, and reads 1 ps or more below its slack in the
  base, frees the combinational cells of its worst path for repair. The session found 35 such
  endpoints, then 27 (it reads the entry-38 enable at -23.5 ps, with both corners loaded), and
  the readings give +1.4 ps at SS on both ECO revisions, with hold +3.9 ps in ``func`` and
  +4.2 ps in ``shift`` at FF. The ECO changed 1,058 of 47,448 cells (2.23%) by its own count.
  Commit 2572efe; its build in the project's folder gave the clone's DEF, c3580659e949.
- 1000 MHz base (engine_1000_route_20). The misses were input ports: ``pp_ready`` in ``func``
  (-3.6 ps) and six ``scan_in`` feeds and ``root_valid`` in ``shift`` (``scan_in[12]`` -13.2 ps).
  The repair stage's session loads both corners, and its port budgets then count from one
  reference register, so it read these ports above its margin. The port hold rounds that the
  850 MHz grade runs after the repair stage, each in a session of the fast corner and one mode
  alone, now run at 1000 MHz in ``func`` and then in ``shift``: one round each (2 cells; 20
  added and 6 resized). The readings give +2.8 ps in ``func`` and +3.0 ps in ``shift`` at FF,
  and setup stays at -119.1 ps at SS with the terms. Plain setup falls from +50.8 to +29.7 ps,
  on ``root_valid`` into ``u_root_dispatch.root_open`` through its new hold buffers.
- 1000 MHz ECO. Its port buffers had stayed at the old pins on the east edge, so each moved net
  ran from the logic in the south-east corner up to its buffer and back down to the south edge,
  as at 850 MHz before release 1.4. With the buffers and their feeds moved beside the new pins,
  as at 850 MHz, and repair without the terms (engine_1000_eco_route_12), the ECO reads
  -151.2 ps at SS on ``pp_data[29]`` (+13.3 ps plain) and holds +2.8 and +3.0 ps at FF, with
  448 of 51,670 cells changed (0.87%). The same with the terms in the ECO's repair
  (engine_1000_eco_route_13) read -304.5 ps on the port paths in its session, both corners
  loaded, and the readings gave -326.5 ps with the terms and -115.2 ps plain; dropped. Commit
  499e421 takes the first.

.. list-table:: Readings with the terms on the layout builds (ps)
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``engine-eco``, ``engine-eco-leaf``: setup SS
     - -1.3 (engine_eco_route_17)
     - +1.4 (engine_eco_route_18)
   * - ``engine_1000``: hold FF ``func`` / ``shift``
     - -3.6 / -13.2 (engine_1000_route_19)
     - +2.8 / +3.0 (engine_1000_route_20)
   * - ``engine_1000``: setup SS, plain
     - -119.1, +50.8
     - -119.1, +29.7
   * - ``engine_1000-eco``: setup SS, plain
     - -237.8, +8.2 (engine_1000_eco_route_11)
     - -151.2, +13.3 (engine_1000_eco_route_12)

The first sign-off of the new 1000 MHz top (engine_1000_signoff_8) failed on setup alone:
-39.3 ps at SS in ``func`` from ``scan_in[4]`` to ``u_walker_2/scan_in[0]``, 4 of 24,767
endpoints, through the hold buffers that the shift round had put on six scan inputs. The rounds
judge setup in ``func`` with ``scan_in`` held at 0, as the readings do, while sign-off times the
scan inputs into the walkers' scan pins in ``func`` too, so the rounds could not see it. The
rounds now leave the scan inputs out (commit a414e8b), and the grade was built again
(engine_1000_route_21 and engine_1000_eco_route_14, 11 minutes at 14 threads): one ``func``
round on ``pp_ready`` and one ``shift`` round on ``root_valid``, 2 cells each. Hold at FF reads
+2.8 ps in ``func`` (+2.6 ps on the ECO revisions), and in ``shift`` ``scan_in[12]`` stays at
-13.2 ps. The ECO revisions read -119.2 ps at SS on the base's ``cc_data[132]`` path, and their
own ``pp_data`` paths -83.7 ps at worst, with 473 of 51,652 cells changed (0.92%).

.. list-table:: 1000 MHz readings with the terms as built at a414e8b (ps)
   :header-rows: 1

   * - Level
     - setup SS (plain)
     - hold FF ``func`` / ``shift``
   * - ``engine_1000``, ``engine_1000-leaf`` (engine_1000_route_21)
     - -119.1 (+29.7)
     - +2.8 / -13.2
   * - ``engine_1000-eco``, ``engine_1000-eco-leaf`` (engine_1000_eco_route_14)
     - -119.2 (+8.8)
     - +2.6 / -13.2

That layout passed sign-off (engine_1000_signoff_9, +14.1 ps setup, +7.3 ps hold), but its flat
check failed (engine_1000_flat_7): -2.9 ps of setup at SS in ``func`` from ``root_valid``
through the two hold buffers that the ``shift`` round had put on it for -2.1 ps of shift hold.
The rounds' setup reading takes the worst path, which is the listed -119.1 ps, so it could not
see the loss. From commit 380b975 the 1000 MHz rounds run in ``func`` alone, and the grade was
built again (engine_1000_route_22 and engine_1000_eco_route_15, 27 minutes at 14 threads with
the readings). The next sign-off was stopped.

On engine_1000_route_22 the readings give -119.1 ps at SS (+48.2 ps plain) and hold at FF of
+2.8 ps in ``func`` and -13.2 ps in ``shift``, on the scan inputs and ``root_valid``, which the
rounds now leave alone. The I/O ECO on it, with the same settings as on the two bases before,
reads -229.7 ps at SS on ``pp_data[10]`` and -173.4 ps on the next port (+6.7 ps plain), with
355 of 51,650 cells changed (0.69%). Its repair runs without the terms, so the terms on the moved
nets decide the figure, which the same ECO put at -151.2 and -119.2 ps on the earlier bases.

``engine_1000`` was signed on engine_1000_route_22 with ``--record`` (engine_1000_signoff_10,
SIGNOFF PASS, +28.0 ps setup on ``pp_ready`` through its ``func`` hold buffers, +7.3 ps hold,
327.0 mW, 1.85% drop, 44 minutes at 13 jobs), and its flat check on sign-off's files passes
(engine_1000_flat_8: setup +9.4 ps at SS, hold +7.3 ps at FF, skew 72.8 ps in ``func`` and
85.5 ps in ``shift`` at SS). The ECO revision was signed on engine_1000_eco_route_15 as well
(engine_1000_eco_signoff_6, SIGNOFF PASS, +38.7 and +7.3 ps, 0.87% of cells changed; flat check
engine_1000_eco_flat_4, +8.7 ps) before the driver buffers below replaced that layout.

The readings put the miss on one net of each failing port path. With the port buffers and their
feeds at the new pins, the long run down to them is driven by the output stage's own cell:

.. code-block:: text

   path   pp_data[10]  u_pp_merge.u_output.g_entry[0].record[10]$_DFF_P_/QN  -229.7 ps
   stage  net13089     hold25111/A      136.7 ps of the terms   48.4 um   (OAI22x1 at the output stage)
   path   pp_data[28]  ...read_pointer$_SDFFE_PP0P_/QN                     -173.4 ps
   stage  net7784      hold23505/A      119.1 ps                46.6 um
   path   pp_data[9]   ...g_entry[1].record[9]$_DFF_P_/QN                  -171.5 ps
   stage  net63710     output73874/A     84.8 ps                49.8 um

The ECO's repair, which runs without the terms, read the port paths at +20.4 ps in its session,
above its margin of 20 ps, and left the weak drivers. From commit 79daa88 a logic cell or
register that drives a moved chain from more than 20 um away does so through a new BUFx4f (SLVT) beside itself (``ECO_DRIVER_BUFFER``,
``ECO_DRIVER_REACH``; off at 850 MHz). On engine_1000_route_22 the ECO placed 61 such buffers,
37.1 to 78.8 um from their chains, and after four rounds left the port paths at +22.3 ps in its
session, with 440 of 51,650 cells changed (79 added, 327 resized, 34 moved; 0.85%). It took 4
minutes at 4 threads in a scratch clone, and the project's build folder gave the same DEF,
5a7472550572 (engine_1000_eco_route_16). The readings give -119.2 ps at SS with the terms, on
the base's own ``cc_data[132]`` path, and -93.4 ps on the worst moved port (``pp_data[3]``,
+20.4 ps by plain tables; the worst by plain tables is +8.3 ps); hold at FF reads +2.8 ps in ``func`` and -13.2 ps in ``shift``, as on the base.
The same ECO stage run again at 850 MHz, where the buffers are off, gave engine_eco_route_18's
DEF byte for byte (engine_eco_route_19).

.. list-table:: 1000 MHz ECO revisions, readings with the terms at SS (ps)
   :header-rows: 1

   * - Layout
     - Worst setup (plain)
     - Worst moved port
     - Cells changed
   * - engine_1000_eco_route_15, without the driver buffers
     - -229.7 (+6.7)
     - -229.7 (``pp_data[10]``)
     - 355 (0.69%)
   * - engine_1000_eco_route_16, with them
     - -119.2 (+8.3)
     - -93.4 (``pp_data[3]``)
     - 440 (0.85%)

On these layouts the other three revisions were signed with ``--record``, one at a time at 14
jobs, all SIGNOFF PASS: engine_1000_leaf_signoff_4 (+28.0 and +7.3 ps, 42 minutes),
engine_1000_eco_signoff_7 and engine_1000_eco_leaf_signoff_4 (+39.3 and +7.3 ps, 1.08% of cells
changed by sign-off's count, 41 and 40 minutes). Their flat checks pass: engine_1000_leaf_flat_4
at +8.6 ps, engine_1000_eco_flat_5 and engine_1000_eco_leaf_flat_4 at +9.9 ps of setup at SS,
all three with +7.3 ps of hold at FF and 72.9 ps of skew in ``func`` and 85.5 to 85.6 ps in
``shift`` at SS. Clean clones of 79daa88 (1000 MHz) and 5dd7c73 (850 MHz), built from empty
folders with ``make views-grade`` at 4 threads, gave every signed DEF and GDS of both grades
byte for byte.

The 1000 MHz setup misses and the scan inputs' shift hold stay listed in ``tb/pending`` with
their figures and causes, as do the revised walkers' views (Checks, below).

Sign-off
--------

Each 850 MHz level was signed with ``--record`` in a whole run of its own, one at a time, on
the databases in the project's build folder (runs/runs.csv). The engine runs took 41 to 44
minutes at 12 jobs, beside layout runs of the other grade. The first table is of
engine_route_29; the second is of engine_route_35 (commit 513870a), on which the four engine
revisions were signed again, 38 to 40 minutes a run at 13 jobs. The walkers did not change.

.. list-table:: 850 MHz sign-off, release 1.5, on engine_route_29
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup, hold (ps)
     - Flat check: setup, hold; skew ``func`` / ``shift`` at SS (ps)
   * - ``walker``
     - walker_signoff_10
     - SIGNOFF PASS
     - +116.6, +10.3
     -
   * - ``walker-leaf``
     - walker_leaf_signoff_6
     - SIGNOFF PASS
     - +118.7, +10.3
     -
   * - ``engine``
     - engine_signoff_9
     - SIGNOFF PASS
     - +86.4, +8.9
     - +96.7, +8.9; 85.4 / 93.2
   * - ``engine-eco``
     - engine_eco_signoff_5
     - SIGNOFF PASS, 2.49% of cells changed
     - +86.5, +8.9
     - +82.2, +8.9; 85.4 / 93.1
   * - ``engine-leaf``
     - engine_leaf_signoff_6
     - SIGNOFF PASS
     - +86.4, +8.9
     - +96.7, +8.9; 85.4 / 93.2
   * - ``engine-eco-leaf``
     - engine_eco_leaf_signoff_6
     - SIGNOFF PASS, 2.49% of cells changed
     - +86.5, +8.9
     - +82.5, +8.9; 85.4 / 93.1

.. list-table:: 850 MHz sign-off, release 1.5, on engine_route_35 (commit 513870a)
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup, hold (ps)
     - Flat check: setup, hold; skew ``func`` / ``shift`` at SS (ps)
   * - ``engine``
     - engine_signoff_10
     - SIGNOFF PASS
     - +87.6, +8.9
     - +101.9, +8.9; 85.4 / 93.2
   * - ``engine-eco``
     - engine_eco_signoff_6
     - SIGNOFF PASS, 2.55% of cells changed
     - +86.8, +8.9
     - +83.8, +8.9; 85.4 / 93.2
   * - ``engine-leaf``
     - engine_leaf_signoff_7
     - SIGNOFF PASS
     - +87.6, +8.9
     - +102.7, +8.9; 85.4 / 93.2
   * - ``engine-eco-leaf``
     - engine_eco_leaf_signoff_7
     - SIGNOFF PASS, 2.55% of cells changed
     - +86.8, +8.9
     - +83.0, +8.9; 85.4 / 93.2

.. list-table:: 850 MHz ECO revisions on engine_eco_route_18 (commit 2572efe)
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup, hold (ps)
     - Flat check: setup, hold; skew ``func`` / ``shift`` at SS (ps)
   * - ``engine-eco``
     - engine_eco_signoff_7
     - SIGNOFF PASS, 2.57% of cells changed
     - +87.8, +8.9
     - +83.8, +8.9; 85.4 / 93.2
   * - ``engine-eco-leaf``
     - engine_eco_leaf_signoff_8
     - SIGNOFF PASS, 2.57% of cells changed
     - +87.8, +8.9
     - +82.8, +8.9; 85.4 / 93.2

The two ECO sign-offs took 66 minutes at 7 jobs, beside the 1000 MHz build, and 41 minutes at
12 jobs.

The engine draws 277.6 mW with 2.16% static drop in both layouts, as in release 1.4. The mutants of sign-off's
draw that survive are numbers 1, 17 and 19, the same three faults as mutants 0, 18 and 20 of
the earlier draws (the walker's configuration load, ``!ack`` in the core control's ``take`` and
the pair stack's RAM enable at its pin; ``runs/engine_mutants.rst``). In ``shift`` the
``hclk`` registers are the earliest (430.8 ps at SS, against 438.6 ps for the earliest ``clk``
register), so the ``shift`` skew is 8 ps above ``func``'s.

At 1000 MHz the walker was signed again with ``--record`` (walker_1000_signoff_4, SIGNOFF
PASS, +117.4 ps setup and +11.6 ps hold as before), and then the base top (engine_1000_signoff_7,
SIGNOFF PASS, +37.1 ps setup and +7.3 ps hold, 327.0 mW, 1.85% static drop, 36 minutes at 14
jobs). The revised walker and the three other engine revisions followed, each a whole run with
``--record`` at 12 jobs, all SIGNOFF PASS: walker_1000_leaf_signoff_3 (figures unchanged),
engine_1000_eco_signoff_5 (+39.7 ps setup, +7.3 ps hold, 0.89% of cells changed),
engine_1000_leaf_signoff_3 (+37.1, +7.3 ps) and engine_1000_eco_leaf_signoff_3 (+39.7, +7.3 ps),
18 to 39 minutes each. The flat checks on their files pass (engine_1000_flat_6,
engine_1000_eco_flat_3, engine_1000_leaf_flat_3, engine_1000_eco_leaf_flat_3): setup +8.0 ps
or more at SS, hold +7.3 ps at FF, skew 72.8 to 72.9 ps in ``func`` and 85.5 ps in ``shift`` at
SS, 91.3 ps in ``shift`` at FF, insertion 512.7 ps at SS. Sign-off's extraction reads the skew
about 18 ps above the layout builds' (54.9 ps).

Checks
------

The project's checks on engine_route_29 were run target by target on a clone whose build held
the same files as the signed ones, and the flat checks read the netlists and parasitics that
the sign-off runs wrote. All passed except these:

- The crosstalk target failed on all four 850 MHz engine revisions, with setup at SS of
  -20.0 ps (base and ``-leaf``) and -19.9 ps (ECO revisions) with the terms. The failing paths
  are 23 ``cc_data`` outputs from ``u_cc_merge.u_output.read_pointer`` and four fill inputs
  into ``u_fill_broadcast.input_beat``. The worst, ``cc_data[183]``, reads +155.0 ps without the
  terms and +173.7 ps by plain tables; its largest terms are 67.5, 28.6, 20.7 and 17.1 ps on
  four nets of its buffered path to the east pins. Release 1.4's layout read +12.8 ps. The
  hold readings passed (+3.9 ps in ``func`` and +4.2 ps in ``shift`` at FF). Commit 513870a
  mends it on the base and ``-leaf`` revisions (Crosstalk on the cell-cell list outputs, above).
- The revised walker's views miss on the ``scan_out[3]`` arc by 2.47 ps, as in release 1.4,
  since the walker and its revision are unchanged.

On engine_route_35 (commit 513870a) the readings with the terms ran on all six 850 MHz levels,
and then a whole ``make -k checks GRADE=850`` run on the signed build (checks_850_6, 9.5
minutes at 8 threads). It fails on two items only: the crosstalk target of the two ECO
revisions (-1.3 ps at SS with the terms, Crosstalk on the cell-cell list outputs, above), and
the revised walker's views (2.47 ps, as before). The base and ``-leaf`` revisions meet the
crosstalk target with +1.9 ps at SS, and hold reads +3.9 ps in ``func`` and +4.2 ps in ``shift``
at FF with the terms on all four. The scan shift and flat timing of all four revisions pass,
as do the four-state reset of both RTLs, the floorplan, Vt and outline targets, both spare
checks and the revised walker's masks. The flat checks read the files of the four sign-offs:
setup +83.0 ps or more at SS, hold +8.9 ps at FF, skew 85.4 ps in ``func`` and 93.2 ps in
``shift`` at SS (73.3 to 73.4 and 92.3 ps at FF), insertion 524.0 ps.

On engine_eco_route_18 (commit 2572efe) a whole ``make -k checks GRADE=850`` run on the signed
build (checks_850_7, 14.4 minutes at 3 threads beside a sign-off run) exits 0. The crosstalk
target passes on all six 850 MHz levels (+1.9 ps at SS on the base and ``-leaf`` revisions,
+1.4 ps on the ECO revisions, hold +3.9 ps in ``func`` and +4.2 ps in ``shift`` at FF), and the
revised walker's views end OPEN on their row in ``tb/pending`` (2.47 ps). Scan shift, flat timing
(setup +82.8 ps or more at SS, hold +8.9 ps at FF, skew 85.4 ps in ``func`` and 93.2 ps in
``shift`` at SS), the four-state reset of both RTLs, the floorplan, Vt and outline targets, both
spare checks and the revised walker's masks pass.

The 1000 MHz readings, targets, scan shift and four-state reset checks were run on the layout
builds of commit 40cff66. The crosstalk target is missed there as in release 1.3: setup at SS
with the terms reads -119.1 ps on the base and -237.8 ps on the ECO revision (+50.8 and +8.2 ps
plain), hold at FF -3.6 ps in ``func`` on the base and -13.2 ps in ``shift`` on both.

On the signed 1000 MHz build of commit 79daa88 a whole ``make -k checks GRADE=1000`` (checks_1000_4,
9 minutes at 8 threads) exits 0. Scan shift, flat timing (setup +8.6 ps or more at SS, hold +7.3
ps at FF, skew 72.8 to 72.9 ps in ``func`` and 85.5 to 85.6 ps in ``shift`` at SS), the floorplan
and Vt targets of all four engine revisions and the four-state reset of both RTLs pass. The
crosstalk target ends OPEN on all four revisions (setup at SS -119.1 ps on the base and ``-leaf``
revisions and -119.2 ps on the ECO revisions, shift hold at FF -13.2 ps), and the revised
walker's views on their three rows.
