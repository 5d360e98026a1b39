Signal integrity of the engine top (release 1.3)
================================================

Sign-off times the extracted layout by plain tables. The layout tool also reads it with
crosstalk terms: the sign-off aim at its usual coupling factor of 2, with timing windows, so
that a net whose neighbours switch in its window gets a later late edge and an earlier early
one. Sign-off does not make that reading, so every figure below marked "with the terms" is
the layout tool's estimate. The release closes the engine top against it at both grades.

Readings
--------

``make engine-readings`` (and ``eco-readings``, ``walker-readings``) reads a routed level
in five sessions, one mode, corner and check each: setup at SS in ``func``, and hold at SS
and FF in ``func`` and ``shift``. Each session gives the worst slack of every path group with
the terms, with the aim but without the terms, and by plain tables, and lists every path that
fails with the terms, stage by stage (tools/crosstalk_reading.tcl). A stage runs from a cell
input to the next one, and its delta is what the terms add to it. The crossings are the
``path delay`` group, whose bound is one core period.

Until commit b169e3a the stage rows left out the last stage of a path that ends at an output
port, since the port's pin has no net of its own in the timer; the group and path slacks were
not affected. The class tables below that were written before that commit count one stage
fewer on such paths (the ``cc_*`` and ``pp_*`` outputs); the readings that the targets check
judges were written again with the fix for every level of both grades.

In ``func`` the sixteen ``scan_in`` ports are held at 0 for the reading. ``scan_en`` is 0 in
that mode, so no ``scan_in`` value reaches a register (the equivalence check runs with
``scan_en`` at 0 and proves the netlist equal to the RTL there), and the feeds neither throw
their neighbours nor form paths. They are judged in ``shift``.

``scripts/crosstalk_classes.py`` sorts the failing paths into the classes of the plan by
their start and end points. A path that crosses clocks is a crossing, one from the engine's
``cc_ready`` or ``pp_ready`` port or from a ``scan_in`` port is of that class, one that ends
on a walker's ``cc_ready`` or ``pp_ready`` is a ready net into the walkers, and the rest go by
the module or walker pin at either end. A long stage drives a net of 40 um or more.

Released engines
----------------

The readings of the signed databases of release 1.2 (``engine`` and ``engine_1000``, commit
5184723), setup at SS in ``func``:

.. list-table:: Setup at SS with the terms, by class (ps)
   :header-rows: 1

   * - Class
     - 850 MHz paths
     - worst with / without / plain
     - 1000 MHz paths
     - worst with / without / plain
     - Long-stage deltas at 1000 MHz
   * - fill broadcast
     - 232
     - -349.0 / 221.0 / 252.9
     - 483
     - -604.3 / 26.9 / 60.1
     - 0 to 203 on 1,210 stages up to 123 um
   * - particle merge stages and buffer
     - 2,483
     - -326.1 / 143.5 / 185.5
     - 4,185
     - -471.2 / 16.1 / 42.1
     - -26 to 197 on 1,912 stages up to 169 um
   * - cell-cell lanes
     - 235
     - -437.6 / 78.1 / 99.5
     - 372
     - -457.4 / 39.1 / 56.2
     - -46 to 225 on 713 stages up to 188 um
   * - root dispatcher and configuration
     - 175
     - -422.8 / 154.2 / 198.9
     - 330
     - -476.6 / 57.3 / 95.4
     - -27 to 226 on 627 stages up to 122 um
   * - walker reset
     - 4
     - -276.6 / 163.6 / 190.9
     - 4
     - -239.3 / 203.7 / 225.1
     - 43 to 144 on 5 stages up to 74 um
   * - ready nets into the walkers
     - 3
     - -193.2 / 140.1 / 157.7
     - 8
     - -216.4 / 111.3 / 124.8
     - 9 to 126 on 19 stages up to 85 um
   * - engine ``cc_ready`` and ``pp_ready``
     - 23
     - -143.2 / 104.3 / 120.7
     - 4
     - -201.7 / 26.2 / 42.0
     - 37 to 80 on 3 stages up to 90 um
   * - others (walker events, AHB)
     - 14
     - -96.5 / 120.7 / 170.3
     - 69
     - -372.1 / 59.2 / 96.5
     - -10 to 149 on 148 stages up to 149 um
   * - crossing bundles
     - 0
     - ``path delay`` +81.9
     - 0
     - ``path delay`` +95.4
     -
   * - ``scan_in`` feeds (quiet in ``func``)
     - 0
     -
     - 0
     -
     -

The worst paths are strings of repeaters in the channels. The 850 MHz cell-cell lane from
``u_walker_5/cc_data[8]`` to its lane stage has seven stages, six of them repeaters whose
deltas are 61 to 111 ps each, and the fill broadcast's copy for column 3 has eight stages
with 100 ps on one 88 um net. A path adds the delta of every long stage, so the reading
falls with the number of stages in a channel rather than with one bad net.

Hold with the terms, worst slack (ps), plain tables in brackets:

.. list-table::
   :header-rows: 1

   * - Level
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - engine
     - -6.0 (22.0)
     - -18.2 (7.7)
     - -7.3 (22.0)
     - -19.4 (7.7)
   * - engine_1000
     - -28.6 (24.3)
     - -61.8 (8.4)
     - -30.2 (24.3)
     - -63.8 (8.4)

At 850 MHz the hold misses are the engine's ``cc_ready`` into the lane queues (-15.6 ps at
FF), AHB inputs into ``u_ahb_regs`` (-18.2 ps) and scan links. At 1000 MHz every class has
some, 1,050 paths at FF in ``func``, and the ``scan_in`` feeds miss by up to 15.0 ps in
``shift``.

The walkers read in their own reading (``make walker-readings``) meet every target at both
grades with the terms: setup +34.2 and +35.2 ps, hold at FF +3.8 and +6.9 ps in ``func``
and +3.8 and +6.9 ps in ``shift``. Their stages already repair with the terms.

Channel density and overflow
----------------------------

``make engine-channels`` sums the standard-cell area (taps, fill and decap left out) in each
strip and channel round the walkers. The gaps between the columns hold no cells.

.. list-table:: Released engines, routed (density is cell area over channel area)
   :header-rows: 1

   * - Channel
     - 850 MHz cells / buffers / density
     - 1000 MHz cells / buffers / density
   * - west strip
     - 3,977 / 1,294 / 0.106
     - 4,438 / 1,309 / 0.119
   * - east strip
     - 5,250 / 394 / 0.189
     - 5,715 / 605 / 0.207
   * - north channel
     - 4,552 / 951 / 0.078
     - 7,277 / 2,371 / 0.116
   * - center channel
     - 5,434 / 845 / 0.155
     - 6,584 / 1,525 / 0.172
   * - south channel
     - 12,143 / 1,287 / 0.218
     - 11,191 / 1,982 / 0.200

The global route of the released engines ends with 3 (850 MHz) and 7 (1000 MHz) gcell edges
short of a track after repair, which the detailed router clears.

Cures tried on the released top
-------------------------------

Each cure was tried on the released 850 MHz netlist (commit 5184723's RTL) by a full layout of
the top, about five minutes at four threads, and read as above. The released layout, rebuilt
with the same settings at two, four and eight threads, gave its DEF byte for byte.

.. list-table:: 850 MHz top, released RTL (ps; channel figures are cells / buffers / density)
   :header-rows: 1

   * - Run
     - Cure
     - Setup SS with terms (plain)
     - Hold FF ``func`` / ``shift``
     - Center channel
     - South channel
     - SLVT
   * - released
     - none
     - -437.6 (99.5)
     - -15.6 / -19.4
     - 5,434 / 845 / 0.155
     - 12,143 / 1,287 / 0.218
     - 6.2%
   * - engine_si_1
     - terms in the repairs from the tree on
     - -61.7 (132.8)
     - 4.2 / -11.1
     - 10,234 / 5,715 / 0.234
     - 13,854 / 3,293 / 0.235
     - 18.4%
   * - engine_si_2
     - as si_1, terms and noise cures at placement too
     - -516.7 (19.9)
     - 1.1 / 1.5
     - 7,135 / 3,367 / 0.182
     - 16,434 / 6,288 / 0.265
     - 16.7%
   * - engine_si_3
     - noise cures at placement, terms from the tree on
     - -32.1 (115.4)
     - 3.2 / 4.5
     - 6,676 / 3,009 / 0.178
     - 14,508 / 5,222 / 0.245
     - 16.5%
   * - engine_si_4
     - as si_1, with double spacing on long nets whose delta exceeds the plain slack
     - -56.2 (128.2)
     - 2.8 / -13.4
     - 10,427 / 5,908 / 0.237
     - 14,146 / 3,585 / 0.237
     - 18.1%
   * - engine_si_5
     - as si_3, with 131 M4 tracks kept for the I/O ECO
     - -82.3 (65.1)
     - 2.2 / -0.6
     - 8,773 / 4,852 / 0.212
     - 13,303 / 3,801 / 0.233
     - 17.9%

The terms in the repairs close most of the gap, because the repair then sees the delta of each
long stage and sizes or splits it. With the terms at placement too, repair before the tree
chased deltas on ideal clocks and wires that later moved, and the top ended worse than
released. The cures at placement spread their buffers over the channels before the tree, so the
center channel held 3,009 buffers against 5,715 when the repairs alone mended the same nets.
Double spacing on the nets whose delta exceeds the plain slack chose no net at global route in
engine_si_4, because the plain slack there was still larger than every delta, and the global
route that followed the choice moved the paths for the worse. Every run ended global routing with
1 to 4 gcell edges short of a track, against 3 released, and every channel stayed under the
placement's density target of 0.35.

What is left in engine_si_5 lies in five classes: ``cc_ready`` into the lane queues (-82.3 ps,
23 stages), the root dispatcher's buffer count into ``root_ready`` and the offer gates (-58.5),
the walker events into the counters (-47.2), the cell-cell output registers into their pins
(-46.0) and the particle buffer's read into the output register (-44.2). Each is a path
whose length the layout cannot shorten, so the top's RTL takes register stages on them.

With the I/O ECO applied again to engine_si_5 by its script, its repair with the terms took the
port paths from -237.5 ps after the pins moved to -105.3 ps in three rounds, changing 203 of
39,157 cells, and the revision read -89.0 ps.

Register stages of the top
--------------------------

The five classes left after the cures are paths that no placement can shorten, so the top's
RTL took register stages (commits 642d82e and e7c53c5, the RTL freeze of the top for release
1.3). Each stage has the crosstalk reading above as its reason:

.. list-table::
   :header-rows: 1

   * - Class (worst with the terms, released 850 MHz)
     - Stage
   * - fill broadcast (-349.0)
     - one stage per column along the center channel, each loading from the column to its west
   * - cell-cell lanes (-437.6)
     - a relay of two records for each walker that a lane crosses, after the lane stage
   * - particle merge stages and buffer (-326.1)
     - a stage of two records beside each walker, relays on the four links that cross a walker
   * - engine ``cc_ready`` and ``pp_ready`` (-143.2)
     - an output buffer of two beats beside each list's pins, popped by the port's ready
   * - root dispatcher and configuration (-422.8)
     - a buffer of one pair beside each walker with credits back to the dispatcher; a copy of
       the configuration per column, with dispatch one cycle later
   * - walker reset (-276.6)
     - a third reset stage per column
   * - ready nets into the walkers (-193.2)
     - the walkers' ``cc_ready`` and ``pp_ready`` come from the room of the stage beside them
   * - others, walker events (-96.5)
     - a register beside each walker for the events and ``busy``, with the empty flags made
       from registered occupancy at the same delay

The top grew from 20,910 to 26,802 cells, 3,042 of them registers. The unit benches (a new
one, ``tb_reset_load``, for a core reset in the middle of a load), the locked bench, mutants,
coverage and the four-state reset check pass on the new RTL, at 8.0000 tests per cycle
(runs below).

A reviewer with no part in the change read it against the plan's reasons and reported six
findings (doc/design_review.rst, V1 to V6). Three were fixed in e7c53c5: a beat in the fill
chain was dropped in the eastern columns only when a core reset came in the middle of a load
(shown in simulation, now a unit test that fails on 642d82e), the run-end assertions fired in
a simulation that starts from zeros, and lint found one array written from four processes.
The other three name register hops that still span more than a walker pitch (root offers to
the eastern walkers, the configuration and reset copies, the run-control flags). They are
single register-to-register wires, and the layouts below read them within the target.

Layouts at 850 MHz
------------------

The first layouts of the staged RTL failed on routing, not on timing. With the pins ordered
from the new netlist (368 of them moved from the released plan) global routing ended 91
tracks short and the detailed router left 4,709 violations (engine_route_13). Fenced regions
that held each stage over its walker took a third of the south channel from the other cells,
the legalizer spread the 64-entry particle buffer over half the die, and global routing ended
5,119 tracks short (engine_route_14). With the released pin plan, which both grades now
keep, global routing read +4.6 ps with the terms, but the detailed router stayed at 215 M7
shorts from its tenth iteration on, as seed 1 had in release 1.0 (engine_route_15). Seed 3
routed clean (engine_route_16 and 17).

engine_route_16 held the ``scan_in`` feeds at 0 in the repairs as well as in the readings. It
met the target with the terms, but the feeds, which no stage after placement repaired, read
-725.0 ps in ``func`` by the layout tool's plain timing, which sign-off would fail. The
repairs time the feeds again since engine_route_17, which met the target (+19.9 ps at SS with
the terms). Its whole sign-off with ``--record`` (engine_signoff_4) failed ``port_buffers``:
120 list outputs are driven by the read muxes of the new output buffers, and sign-off wants a
buffer between logic and every port. With the outputs buffered at placement the top read
-53.8 ps with the terms (engine_route_19), so the repair stage now buffers them on the routed
database, which rerouted 742 nets, before its rounds (engine_route_20). Its whole sign-off
(engine_signoff_5) then failed ``clocks``: one clock pin read 60.2 ps of slew at TT, over the
limit of 60 ps. Repair had moved that flop 100 um from the leaf buffer that the tree gave it.
The repair stage now also hangs every flop more than 40 um from its leaf on the nearest leaf
of the same clock (32 flops at this grade), with the touched nets routed again
(engine_route_21, commit 8501074). Moved to any leaf, the flops took leaves of other latency and the
flat skew rose to 124.8 ps (engine_flat_7), so a flop now moves only to a leaf within 10 ps of
its own leaf's latency (22 flops, engine_route_22, commit f80e5c2). The tables below are of
engine_route_21; engine_route_22 reads the same with the terms (+5.1 ps setup, +2.4 and +2.9 ps
hold at FF), with DEF cda66c18b012.

.. list-table:: engine_route_21 and its revisions (ps): with the terms, without them (the
   aim), plain tables
   :header-rows: 1

   * - Reading
     - ``engine``, ``engine-leaf``
     - ``engine-eco``, ``engine-eco-leaf``
   * - setup SS ``func``, ``clk``
     - +5.1 / +111.9 / +132.0
     - +5.1 / +103.1 / +117.4
   * - crossings (``path delay``)
     - +210.6 / +574.4 / +595.9
     - +210.6 / +574.4 / +595.9
   * - hold SS ``func``
     - +15.8 / +23.9 / +23.9
     - +15.8 / +23.9 / +23.9
   * - hold FF ``func``
     - +2.4 / +9.0 / +9.0
     - +2.3 / +9.0 / +9.0
   * - hold SS ``shift``
     - +16.2 / +23.9 / +23.9
     - +16.2 / +23.9 / +23.9
   * - hold FF ``shift``
     - +2.9 / +9.0 / +9.0
     - +2.8 / +9.0 / +9.0

No path fails with the terms, so every class of the released reading is cured at this grade.
The ``-leaf`` revisions hold the same top (DEFs 40f978f68ce4 and f1bf1e677e8b) with the
revised walker's views and read the same. DEF hashes here and below are the first 12 digits
of SHA-256. The margin with the terms is small (+5.1 ps), and the figure is the layout
tool's estimate.

.. list-table:: Channels of engine_route_21 against the released engine (cells / buffers / density)
   :header-rows: 1

   * - Channel
     - Released
     - engine_route_21
   * - west strip
     - 3,977 / 1,294 / 0.106
     - 4,231 / 1,872 / 0.107
   * - east strip
     - 5,250 / 394 / 0.189
     - 8,342 / 3,690 / 0.265
   * - north channel
     - 4,552 / 951 / 0.078
     - 10,612 / 4,462 / 0.173
   * - center channel
     - 5,434 / 845 / 0.155
     - 7,866 / 3,423 / 0.222
   * - south channel
     - 12,143 / 1,287 / 0.218
     - 16,653 / 3,949 / 0.301

Every channel stays under the cap of 0.35, and global routing ends with one gcell edge short
of a track (three released). The top holds 47,704 cells (31,356 released), 17.4% of them
SLVT. The new registers and the cures' buffers sit in the outer channels and the east strip,
where the lanes and the merge run.

The I/O ECO ran again on this base by its script (engine_eco_route_7). The pins moved onto
the 131 kept M4 tracks, the 66 nets were routed at double spacing, and two repair rounds
with the terms took the port paths from -197.6 ps after the move to +8.5 ps (the ECO
revision's own constraints, with the terms). It changed 419 of 47,704 cells (70 added, 345
resized, 4 moved, none removed), under the limit of 1,431.

Layouts at 1000 MHz
-------------------

The cures alone did not converge on the released RTL at this grade: with the noise cures at
placement and the terms from the tree on, the repair rounds went from -741.3 to -799.3 ps and
left 368 shorts (engine_1000_si_1). With the register stages the top came within about 80 ps,
and three different changes were tried on that base:

.. list-table:: 1000 MHz top with the register stages (ps, with the terms; plain in brackets)
   :header-rows: 1

   * - Run
     - Change
     - Setup SS
     - Hold FF ``func`` / ``shift``
     - Result
   * - engine_1000_route_8, 10, 14, 15
     - the 850 MHz flow (seeds 2 and 3; outputs buffered by the repair stage in 14 and 15,
       flops far from their clock leaf moved in 15)
     - -78.7, -79.4, -76.0, -96.1 (+30.7 in 15)
     - +2.3 / +2.6 in 14, +2.3 / -15.6 in 15
     - the rounds stop after one round, with the south channel at 0.357 to 0.359, over the
       cap of 0.35; route_15 kept
   * - engine_1000_route_11
     - fenced regions for the stages at each walker's outer edge, so that they stand at the
       walker's list pins
     - -319.9 after the global route's repair, against -175.8 without
     - 
     - stopped at global route
   * - engine_1000_route_13
     - outputs buffered at placement
     - -130.5 (+47.5)
     - -20.5 / -21.3
     - not taken

engine_1000_route_15 is the grade's layout (DEF 02612be36327), built by the committed flow
with the steps that the 850 MHz grade needed. Setup misses by 96.1 ps on the walkers' list
outputs and the root-pair input, and hold in ``shift`` misses by 15.6 ps at FF; hold in
``func`` and the crossings (+36.3 ps) meet the target with the terms. The worst setup paths
are the cell-cell and particle records from a walker's pins into the stage that should stand
beside it: the placer puts that stage toward the relay that it feeds, so the walker's output
crosses 74 to 97 um of channel with deltas of 110 to 150 ps (``u_walker_5/cc_data[2]`` into its
lane stage), and the root-pair input's ``root_valid`` into the dispatcher's count. Holding
those stages at the pins with fences took too much of the outer channels from the other cells
(engine_1000_route_11), and the repair rounds that could size the paths stop at the south
channel's cap, which the plan sets to keep the channels routable. The grade keeps this layout,
which reads +30.7 ps by plain tables, and the miss stays open with its cause.

.. list-table:: Channels of engine_1000_route_15 against the released 1000 MHz engine
   :header-rows: 1

   * - Channel
     - Released
     - engine_1000_route_15
   * - west strip
     - 4,438 / 1,309 / 0.119
     - 4,855 / 2,314 / 0.120
   * - east strip
     - 5,715 / 605 / 0.207
     - 8,394 / 2,982 / 0.277
   * - north channel
     - 7,277 / 2,371 / 0.116
     - 11,046 / 4,885 / 0.181
   * - center channel
     - 6,584 / 1,525 / 0.172
     - 9,696 / 4,647 / 0.254
   * - south channel
     - 11,191 / 1,982 / 0.200
     - 22,919 / 9,221 / 0.357

Global routing ends 23 gcell edges short of a track (7 released), which the detailed router
cleared. The top holds 56,910 cells, 23.9% of them SLVT.

The I/O ECO with the terms in its repair changed 2,022 of 57,114 cells on this base, over its
limit of 3%, and the script stopped (engine_1000_eco_route_5). At this grade the ECO repairs
without the terms, as in release 1.2. Its session times both corners at once and read the
port paths at +0.3 ps, while the slow-corner reading gave -7.8 ps by plain tables on the fill
inputs, whose budget the ECO raises to 50% (engine_1000_eco_route_7), so at this grade the ECO
repairs its port paths to a margin of 20 ps (engine_1000_eco_route_8). It took them from
-70.1 ps after the move to +19.9 ps, changing 276 of 56,910 cells (resized only). The revision
reads +11.1 ps by plain tables and -141.6 ps at SS with the terms, hold in ``shift`` -15.9 ps
at FF with the terms, and its crossings +33.8 ps. The 66 moved nets are still routed at
double spacing on the kept tracks. Its DEF is b894045bad27.

The revised 1000 MHz walker's views
-----------------------------------

Release 1.2 left the view comparison of the revised 1000 MHz walker open on ``scan_out[2]``
(1.63 ps at SS). The arc runs from ``u_pp_queue.g_entry[3].record[2]`` through the buffer
``_35854_`` and ``rebuffer1966`` to the port. ``make -f flow/walker/walker.mk arc-detail
GRADE=1000`` (and the same on ``eco/walker_leaf.mk``) reads the slews, arrivals and
parasitics of those cells as the views session reads them (from the database) and from the
DEF, and with the database's timing settings, without its crosstalk terms and without its
aim (tools/arc_detail.tcl):

.. list-table:: ``_35854_/Y`` at SS, late rise and fall arrival (ps)
   :header-rows: 1

   * - Reading
     - released walker
     - revised walker
     - move of the fall
   * - database, as the views session
     - 379.9 / 362.9
     - 380.0 / 364.6
     - 1.76
   * - database, crosstalk terms off
     - 323.1 / 319.5
     - 323.2 / 319.6
     - 0.08
   * - database, aim off
     - 317.3 / 313.9
     - 317.4 / 314.0
     - 0.08
   * - DEF
     - 317.3 / 313.9
     - 317.4 / 314.0
     - 0.08

The input slew (53.0 and 53.1 ps), the load of net ``net1966`` (8.48 fF, 8.12 fF of it
wire) and its parasitics are the same in every reading and in both walkers. The difference is
the database's timing settings: a database keeps the sign-off aim of the stage that wrote it,
with its crosstalk terms on in the walker's stages, and a DEF has none. The views are
therefore written with the walker's own crosstalk terms, and the 1.66 ps move is a change of
one crosstalk delta, because the ECO's new nets changed the timing windows beside the buffer.
Without the terms the arc moves 0.08 ps. Every arc of the walker's views so holds its own
crosstalk estimate (the arc to ``rebuffer1966/Y`` reads 516.4 ps against 405.1 ps by plain
tables), which the top's readings with the terms need and which makes sign-off's plain reading
of the top only more cautious. The views script does what it states, one corner a session
from the signed database, so no view was written again and every engine revision keeps the
views it was timed with. The miss stays open: the bound of 0.5 ps was set for plain tables,
and the views compared hold crosstalk deltas that move with their neighbours' windows.

The walkers are not built again in this release. Their routed DEFs, GDS, abstracts and timing
views in the working tree equal, byte for byte, those that a clean clone of ebdcf53 built in
release 1.2 (SHA-256, first 12 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS
     - slow / typical / fast view
     - abstract
   * - ``walker``
     - 32f1d2a0ca2e
     - d58e2cdff59f
     - 552c362d35da / f2d97c03bdcd / c500485308f0
     - 6f837d1780e9
   * - ``walker_1000``
     - a35c5c4cead5
     - 95ccf4e1b78e
     - 0fab445b3e03 / 624009a64563 / caf286842629
     - 7c3550075d2b
   * - ``walker-leaf``
     - d2874ccddff9
     - 04e6fa710429
     - 4d38bf27a3f2 / 1649ba83e231 / 9f31ce9c3ffc
     - 6f837d1780e9
   * - ``walker_1000-leaf``
     - 541740fd9992
     - 84a619a7b061
     - 7fafb3091a99 / db59ad9f3679 / fbfaae5d9e70
     - 7c3550075d2b

Sign-off
--------

.. list-table:: Whole runs of release 1.3 (plain tables, by sign-off)
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - engine_signoff_7
     - ``engine`` (engine_route_22)
     - SIGNOFF PASS, setup +62.8 ps, hold +8.8 ps, power 276.9 mW, drop 2.16%
   * - engine_eco_signoff_3
     - ``engine-eco`` (engine_eco_route_9)
     - SIGNOFF PASS, setup +62.8 ps, hold +8.8 ps, 1.08% of cells changed
   * - walker_leaf_signoff_2
     - ``walker-leaf`` (unchanged)
     - SIGNOFF PASS, setup +125.6 ps, hold +9.5 ps
   * - engine_leaf_signoff_4
     - ``engine-leaf``
     - SIGNOFF PASS, setup +62.8 ps, hold +8.8 ps, power 276.9 mW, drop 2.16%
   * - engine_eco_leaf_signoff_4
     - ``engine-eco-leaf``
     - SIGNOFF PASS, setup +62.8 ps, hold +8.8 ps
   * - walker_1000_signoff_3, walker_1000_leaf_signoff_2
     - ``walker_1000``, ``walker_1000-leaf`` (unchanged)
     - SIGNOFF PASS, setup +117.4 ps, hold +11.6 ps
   * - engine_1000_signoff_6
     - ``engine_1000`` (engine_1000_route_16)
     - SIGNOFF PASS, setup +53.5 ps, hold +7.6 ps, power 325.3 mW, drop 1.84%
   * - engine_1000_eco_signoff_4
     - ``engine_1000-eco`` (engine_1000_eco_route_10)
     - SIGNOFF PASS, setup +27.6 ps, hold +7.6 ps, 0.53% of cells changed
   * - engine_1000_leaf_signoff_2, engine_1000_eco_leaf_signoff_2
     - ``engine_1000-leaf``, ``engine_1000-eco-leaf``
     - SIGNOFF PASS, the same figures as their tops

Earlier runs that failed one check, each listed in runs/runs.csv: engine_signoff_4
(``port_buffers``), engine_signoff_5 (``clocks``), engine_signoff_6 (``levels``, with no run
of the walker's own under build/signoff, so walker_signoff_7 signed it again), engine_leaf_signoff_2 and
engine_eco_leaf_signoff_3 (``rtl``: the revision's source copies still held release 1.2's
top, until ``make leaf-sources`` wrote them again), engine_leaf_signoff_3 and
engine_1000_signoff_5 (``levels``: the walker's own run of release 1.2 named the old top's
sources, so each walker was signed again first). The flat check passes on every revision:

.. list-table:: Flat checks of release 1.3 (setup at SS / hold at FF / clock skew at SS, ps)
   :header-rows: 1

   * - Revision
     - 850 MHz
     - 1000 MHz
   * - base
     - +97.9 / +8.8 / 47.2 (engine_flat_8)
     - +47.3 / +7.6 / 93.9 (engine_1000_flat_5)
   * - ECO
     - +101.5 / +8.8 / 47.2 (engine_eco_flat_2)
     - +20.9 / +7.6 / 96.5 (engine_1000_eco_flat_2)
   * - ``-leaf``
     - +98.2 / +8.8 / 47.2 (engine_leaf_flat_2)
     - +45.9 / +7.6 / 93.9 (engine_1000_leaf_flat_2)
   * - ECO ``-leaf``
     - +97.7 / +8.8 / 47.2 (engine_eco_leaf_flat_2)
     - +23.4 / +7.6 / 96.5 (engine_1000_eco_leaf_flat_2)

The scan shift, four-state reset and floorplan targets pass on every revision of both grades
(checks_850_1, checks_1000_1). The ECO's sdc check, run alone with the base's constraints under
each ECO revision's limits, fails on the 124 fill inputs and 62 particle outputs at both grades,
as it must (eco_sdc_base_2, eco1000_sdc_base_2).

The ECO revisions of engine_route_22 miss the crosstalk target by 0.4 ps on one path, the hold
of ``pp_data[5]`` in ``shift`` at FF, after five repair rounds with a 5 ps hold margin.
``engine`` and ``engine-leaf`` meet it. Without the terms that path holds +74.5 ps (the
group's worst plain path, +9.0 ps, ends elsewhere); the terms take 77 ps off it, 62 ps of
that on its last stage, the output buffer and the 89 um port net to the moved pin. The 66
moved nets run side by side to the south edge at double spacing, launched by one clock, so
each one's neighbours switch in its window. Three ECO settings were tried on this base:

.. list-table:: I/O ECO on engine_route_22, shift hold of ``pp_data[5]`` at FF with the terms
   :header-rows: 1

   * - Run
     - Port repair
     - Port paths, the repair's own reading (setup / hold)
     - Reading of the fast corner alone
   * - engine_eco_route_8
     - three rounds, hold margin 2 ps
     - port paths left at -5.8 ps after the last round
     - -2.6 ps
   * - engine_eco_route_9 (committed)
     - five rounds, hold margin 5 ps
     - +4.9 ps / +7.0 ps
     - -0.4 ps
   * - engine_eco_route_10 (trial, not committed)
     - five rounds, hold margin 15 ps
     - +0.8 ps / +4.4 ps
     - -3.0 ps

The repair session times both corners at once and read the port hold 7 ps better than the
fast corner alone; a wider margin did not help, because the same port paths have under 1 ps
of setup left with the terms, so the repair stops adding hold delay there. The miss stands
at -0.4 ps (engine_eco_route_9). Its cause is the bundle of port nets; what would cure it,
buffers beside the moved pins or wider spacing on the last stage, was not tried.

Port hold as the repair sessions read it
----------------------------------------

The engine's repair rounds on extracted wires and the I/O ECO's rounds load the slow and the
fast corner in one session (``read_modes {slow fast}``), while sign-off and the readings
load one corner a session. The port budgets count from the register whose clock arrival is
nearest the mean (``at_mean_arrival``); with both corners loaded that is one register for both
corners, and with the fast corner alone it is the register nearest the fast corner's mean. In
``shift`` one tester clock drives both trees, and the two registers' arrivals at FF differ,
so every output's hold requirement and every input's hold arrival move by that difference.
``make engine-sessions`` and ``make eco-sessions`` (``tools/port_sessions.tcl``) read the
shift hold of the ports at FF both ways on each signed layout, with the terms and by plain
tables (runs engine_sessions_1, engine_eco_sessions_1, engine_1000_sessions_1 and
engine_1000_eco_sessions_1; the layout tool's estimate):

.. list-table:: Worst shift hold at FF of the ports, both corners loaded / the fast corner alone (ps)
   :header-rows: 1

   * - Layout
     - Outputs, with the terms
     - Outputs, plain
     - Inputs, with the terms
     - Inputs, plain
   * - ``engine`` (engine_route_22)
     - +26.4 / +16.4 (``cc_data[51]``)
     - +56.9 / +46.4
     - +18.2 / +27.7
     - +33.2 / +42.3
   * - ``engine-eco`` (engine_eco_route_9)
     - +9.0 / -0.4 (``pp_data[5]``)
     - +57.0 / +46.4
     - +18.2 / +27.7
     - +33.2 / +42.3
   * - ``engine_1000`` (engine_1000_route_16)
     - +35.2 / -14.1 (``hrdata[0]``)
     - +58.0 / +14.7
     - +2.3 / +46.0
     - +35.4 / +78.8
   * - ``engine_1000-eco`` (engine_1000_eco_route_10)
     - +31.1 (``pp_valid``) / -14.4 (``hrdata[0]``)
     - +58.0 / +14.4
     - +2.3 / +46.3
     - +35.4 / +79.1

The fast corner alone gives the readings' figures (-0.4, -14.1 and -14.4 ps). With both
corners loaded the outputs read about 10 ps better at 850 MHz and 44 to 49 ps better at
1000 MHz, where the flat clock skew is twice as wide, and the inputs as much worse. Three of
the misses that remain are output holds in ``shift`` at FF: ``pp_data[5]`` of the 850 MHz ECO
revisions and ``hrdata[0]`` of both 1000 MHz revisions. The sessions that repair them read them at
+9.0, +35.2 and +31.1 ps, above the hold margins of those rounds (5 ps in the I/O ECO, 2 ps in
the base's repair on extracted wires), so no hold repair was due on them there. For the 850 MHz ECO this
qualifies the cause given above: the bundle of port nets takes 77 ps off the path, and the
repair's session, not the setup of the same paths alone, kept it from making that up; the
setup that engine_eco_route_10 left (+0.8 ps) was read in the same session, whose setup
offset at SS was not measured. Sign-off's own hold, one corner a run by plain tables, passes
on every revision (outputs +46.4 and +14.7 ps by plain tables with the fast corner alone).

The cure, a repair of the port hold in a session of the fast corner alone (or budgets taken
for each corner), was not tried in release 1.3: it changes the repair of every engine layout,
so every engine revision of both grades would have to be routed, signed and released again.
The misses stand with the figures above, and this cause is listed in the README.

The release runs of both grades gave SIGNOFF PASS on all twelve levels within the record
(runs/release.rst).

Port hold repaired with the fast corner alone
---------------------------------------------

The 850 MHz engine and its I/O ECO now end their repair with the stage ``5_3_port_hold``,
which keeps the repair stage's database and writes its own for the final stage. Each round is
a layout session of the fast corner alone in ``shift``, with the crosstalk terms as the repair
stage takes them and with the extracted parasitics, so the port budgets count from the fast
corner's own reference register, as in the readings. Ports whose hold is under 3 ps
(``SHIFT_HOLD_MARGIN``) get hold buffers on the logic that serves them alone, and only the
touched nets are routed again. A session of the slow corner alone then reads setup with the
terms in ``func`` and ``shift``, with the scan inputs held as in the readings. A round that
takes either below 0, leaves routing violations or takes the ECO past its change limit is
undone, and the rounds stop. The base's rounds may touch any port path and the ECO's only its
own (the 66 moved pins and the fill inputs). The 1000 MHz grade has no such rounds.

The round was first tried alone on the ECO revision of release 1.3 (engine_eco_hold_1). It
put two hold buffers on the port net of ``pp_data[5]``, which took that port from -0.4 to
+47.6 ps, far beyond the 3.4 ps asked, because splitting the net also took most of its
coupling away. Setup at SS in ``func`` then fell from +5.1 to -31.8 ps with the terms, so
the round was undone and the database left as it was. In a first try of the same run, whose
log was not kept, the whole fan-in of the port was free, the hold buffers went onto the read
select that every ``pp_data`` output shares, and setup fell to -65.5 ps. The hold of that
path cannot be bought with delay, so its last stage needed a cure of its own.

That stage is longer than the pin plan suggests. The base puts each output's buffer beside
its pin on the east edge, and the ECO moves only the pins, so each moved net runs from the
particle output logic in the south-east corner up to its buffer on the east edge and back
down to the south edge. For ``pp_data[5]`` the logic stands at (533, 41) um, the buffer at
(543, 72) um and the moved pin at (526, 0) um. The buffer drove 23 fF, and with the terms
the port read a slew of 134 ps and an arrival 10.8 ps before the buffer's output. Two cures
were read on engine_route_22:

.. list-table:: Cures of the moved nets' last stage, I/O ECO on engine_route_22
   :header-rows: 1

   * - Run
     - Cure
     - Port paths, the repair's own reading (setup / hold)
     - Shift hold of the ports at FF with the terms, fast corner alone
   * - engine_eco_route_11 (trial)
     - a new buffer beside each of the 63 switching moved pins
     - -204.0 ps (``pp_data[1]``) / +20.7 ps after five rounds
     - +19.6 ps (``pp_data[29]``)
   * - engine_eco_route_12
     - the port's own buffer moved beside each of those pins
     - +6.7 ps / +20.7 ps after three rounds
     - +15.8 ps (``pp_data[19]``)

A new buffer adds a stage to paths that already carry the base's hold buffers, and the repair
could not take that back. Moving the port's own buffer adds no stage and removes the detour.
The legalizer put the buffers within 25 um of their pins, half of them within 10.5 um, so each
drives a net of about 3 fF to its pin besides the port's 10 fF. Three moved pins are held
constant and keep their buffers. Wider spacing was not tried, because the 66 nets at double
spacing already take the 131 M4 tracks that the base keeps for them (``ECO_PIN_TRACKS``), and
spacing would leave the detour in place.

With the buffers moved, the stage found no port under its margin in either layout, so the
base is unchanged and the ECO's rounds changed nothing. The whole engine flow from the
floorplan gave the DEF of engine_route_22 again (cda66c18b012, engine_route_23), and the ECO
on it gave DEF c238180ca024 (engine_eco_route_12):

.. list-table:: ECO revision before and after (the layout tool's estimate unless noted)
   :header-rows: 1

   * - Figure
     - engine_eco_route_9
     - engine_eco_route_12
   * - Ports' shift hold at FF with the terms, both corners / fast corner alone
     - +9.0 / -0.4 ps (``pp_data[5]``)
     - +25.7 / +15.8 ps (``pp_data[19]``)
   * - Ports' shift hold at FF by plain tables, fast corner alone
     - +46.4 ps (``cc_data[51]``)
     - +39.2 ps (``pp_data[53]``)
   * - Setup at SS in ``func`` with the terms (``clk``)
     - +5.1 ps
     - +5.1 ps
   * - Hold at FF in ``func`` and ``shift`` with the terms
     - +4.1 and -0.4 ps
     - +4.1 and +4.3 ps
   * - Slew and load misses
     - 0
     - 0
   * - Cells changed, the ECO's count (limit 1,426)
     - 389 of 47,547
     - 278 of 47,547 (47 added, 213 resized, 18 moved)
   * - Crosstalk target
     - missed by 0.4 ps
     - met (checks_850_2)

The base's readings and sessions are those of engine_route_22 (engine_sessions_2). Sign-off's
own groups ``placement``, ``frozen``, ``equiv``, ``electrical``, ``slack``, ``routing`` and
``sdc`` pass on the new ECO revision, with setup +62.8 ps and hold +8.8 ps
(engine_eco_partial_1). The ``-leaf`` ECO revision, the whole sign-off runs and the flat check
were not run on it.
