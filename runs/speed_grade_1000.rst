1000 MHz speed grade
====================

The 1000 MHz grade was built on 2026-12-23 with ``GRADE=1000`` from the RTL of release
1.0, unchanged, on 4 to 8 threads. Its walker, engine and ECO revision sign off with the
constraints at 1.0 ns and the limits of the 1000 MHz grade. This record gives the gap
measured on the released databases, the runs that closed it, the crosstalk estimate and
the static drop, and what stays open.

Gap on the released databases
-----------------------------

The released walker and engine were rebuilt from commit 50fcff6 into an empty build folder.
Their routed DEFs were byte-identical to the signed ones' (walker
``32f1d2a0ca2e``, engine ``fb5d2cb9fa92``). Both were then timed at 1.0 ns, with the layout
timer at SS (run grade1000_gap_1) and with ``signoff run --only slack`` in a folder of its
own. The layout timer of the walker reads with the sign-off aim and its crosstalk terms,
which sign-off leaves out (Tool layer, Layout settings), so it reads the walker some 90 ps
below sign-off. The engine's stages leave those terms out, and the two read within 10 ps.

.. list-table:: Failing endpoints at 1.0 ns on the 850 MHz databases, layout timer at SS
   :header-rows: 1

   * - Class
     - Level
     - Endpoints
     - Worst (ps)
     - Total (ps)
   * - pair-test datapath (S, Q1, Q2, A, C)
     - walker
     - 216
     - -146.8
     - -16,443
   * - context table, stack and issue pick
     - walker
     - 47
     - -122.3
     - -2,498
   * - macro read paths, decision and queues, port paths
     - walker
     - 0
     - 
     - 
   * - mergers and fill broadcast
     - engine
     - 113
     - -35.9
     - -1,279
   * - counters and resets
     - engine
     - 6
     - -55.4
     - -130
   * - ``scan_in`` feeds
     - engine
     - 4
     - -44.0
     - -52
   * - port paths
     - engine
     - 2
     - -27.5
     - -29

Sign-off read the same databases at 1.0 ns as follows::

    walker: fail setup/func/SS: -0.050375 ns, u_node_store.target_node[25]$_DFF_P_/QN to
            u_pair_test.offset_s[47]$_DFF_P_/D; 56 of 11005 endpoints miss, by 0.683 ns in all
    engine: fail setup/func/SS: -0.047599 ns, scan_in[7] to u_walker_3/scan_in[2];
            5 of 18334 endpoints miss, by 0.06358 ns in all
            fail min_period/func/SS: -0.14122 ns, u_walker_0/clk; 8 of 8 endpoints miss

The walker's worst paths were ripple chains of full adders: the S stage's 25-bit
difference ran through 24 ``FAx1`` cells in a row, and the Q1 and Q2 stages likewise. The
850 MHz netlist was synthesized for 1.176 ns, and synthesis had mapped every adder that fitted
that period to its smallest form. The engine's misses were the 48-bit event counters'
carry into the clock gates of their upper parts, the particle merge stages across the
channels, the scan inputs to the far walkers and one ``cc_data`` output, all of them
within 56 ps, and the walker's 850 MHz timing view, whose minimum period of 1.141 ns is
that of the walker itself.

Walker
------

The first run (walker_1000_route_1) synthesized the unchanged RTL for 1.0 ns and ran the
850 MHz walker flow on it. Synthesis mapped the datapath to faster adders and met its own
estimate of the layout. The routed walker met the period in the layout timer, with its
crosstalk terms, and sign-off's slack, clocks and electrical checks passed:

.. list-table::
   :header-rows: 1

   * - Walker at 1.0 ns
     - 850 MHz netlist
     - synthesized for 1.0 ns
   * - setup at SS, layout timer (ps)
     - -146.9
     - +26.0
   * - setup at SS, sign-off (ps)
     - -50.4
     - +110.0
   * - hold at FF, sign-off (ps)
     - +9.5
     - +8.5
   * - cells, SLVT share
     - 26,557, 6.5%
     - 26,432, 8.9%
   * - utilization
     - 56.21%
     - 55.44%

So no register path of the walker needed a new stage, and none was added: the loop stays
at eleven cycles, the list queues at 16 entries and the issue bound at 14, and the 850
MHz throughput holds. A variant with two more pair-test stages (8-bit thirds in Q1, a Q3
stage for the distance sum and a split left product) was built in a scratch tree and
passed the unit benches and the engine testbench (8.0000 tests per cycle), but synthesis
read it no faster (-53.7 ps against -44.2 ps before layout) for 663 more registers, and
it was not taken. It is not in the repository.

The second run (walker_1000_route_2) started each walker chain at the scan flop nearest
its ``scan_in`` pin (``SCAN_HEAD_AT_PIN``), 11.1 to 12.6 um from it, so that the engine's
scan input paths end beside the walker's edge. The walker's setup at its ``scan_in`` pins
fell from about 32 ps to about -11 ps at the fastest input slew of its timing view. The
rest of the walker did not move:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS layout (ps)
     - Hold FF layout (ps)
     - Utilization
     - Cells
     - SLVT
   * - walker_1000_route_1
     - +26.0
     - +3.6
     - 55.44%
     - 26,432
     - 8.9%
   * - walker_1000_route_2
     - +32.5
     - +6.9
     - 56.54%
     - 27,111
     - 6.3%

Its whole sign-off (walker_1000_signoff_1) passed and was recorded: setup +117.4 ps, hold
+11.6 ps, 39.69 mW at TT in the workload window, a static drop of 0.31%, mutants 29 of 30
and 17 of 20. The walker is 118.908 by 111.780 um (13,292 um² of die, a core of 117.828 by
110.700 um) at 56.54%, which stands as its outline at the 1000 MHz RTL freeze.

Engine
------

The engine's flow is that of the 850 MHz grade at the new period, with the walker's
1000 MHz views. Its outline, scan chains and clock structure are unchanged (544.32 by
272.16 um, 2.0000:1, channels of 9.99 um at most). The walker is 0.54 um deeper than the
released one, so the south and north channels are 19.17 and 19.44 um against 19.71 um.

.. list-table:: Engine layouts at 1.0 ns (layout timer, without its crosstalk terms)
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst ``scan_in`` (ps)
     - Sign-off
   * - engine_1000_route_1
     - walker of walker_1000_route_1
     - +12.7
     - +6.4
     - -13.7
     - not run
   * - engine_1000_route_2
     - walker chains start beside ``scan_in``
     - +5.5
     - +2.2 (shift)
     - +72.7
     - slack, clocks and electrical pass, setup +38.1, hold +9.8
   * - engine_1000_route_3
     - 89 nets spaced for crosstalk
     - +4.4
     - +3.0 (shift)
     - +54.9
     - engine_1000_signoff_1: 28 pass, IR fails at 2.54%
   * - engine_1000_route_4
     - M7 straps at 5.4 um, 81 nets spaced
     - +3.8
     - +9.9
     - 
     - engine_1000_signoff_2: SIGNOFF PASS, setup +25.7, hold +8.9
   * - engine_1000_route_5
     - list outputs held 60 ps longer in the repair rounds
     - +3.8
     - +9.9
     - 
     - engine_1000_signoff_3 (below)

Routes 1 to 5 placed the pins by regions, as the 850 MHz flow does, and the pin placer
ordered the bits of each region from the new netlist: a review of the grade found 387 of
the 622 signal pins of engine_1000_route_5 away from their released places (G1 in the
design review). The grade must drop into the same chip floorplan, so its floorplan now
places every signal pin from the released plan (``flow/engine/pin_plan.txt``, written by
``make engine-pin-plan`` from the released engine's DEF), and all 622 matched the released
DEF after the floorplan of engine_1000_route_6. The figures of routes 1 to 5 stand for what
they showed about timing, the grid and crosstalk.

With the released pins the engine started its repair on extracted wires at -37.4 ps, and
the 60 ps output hold margin of route 5 (Flat timing, below) drove the three rounds to
-147.3, -170.2 and -350.6 ps with 172 slew misses, so route 6 was stopped before its
sign-off. Without that margin (engine_1000_route_7) the rounds went to -124.9 and -120.8 ps
and closed at +5.2 ps with no slew miss. Route 7 is the engine of the released pin plan,
and its sign-off from a clean clone follows under Clean run.

The scan inputs closed once each walker chain started beside its pin (S3 in the design
review); the repeaters that the top's repair places were enough, and no M7 layer rule or
SLVT choice of their own was needed. The event counters, the particle merge stages and the
``cc_data`` output that missed on the released database all met once the top was
synthesized for 1.0 ns. The worst setup path at sign-off is now ``pp_ready`` into the last
particle merge stage, +25.7 ps at SS, within its 45% input budget.

Static drop
-----------

With the walkers at 39.69 mW each, the engine draws 322.4 mW at TT in the workload window
(274.1 mW at 850 MHz), and the first whole run (engine_1000_signoff_1) failed its drop::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.5363 % (at most 2.25), 17.8 mV at u_walker_4 (78.894, 75.513)

The drop map of that run put every walker's supply node between 2.40% and 2.54%, and no
cell of the channels or strips above 1.10%, so the loss lies between the bumps and the
walkers' M6 straps. Summed over the map, the current times length per strap width was
largest on the walkers' M6 straps and the top's M8 straps, and the M6 share depends on how
far current runs along those straps to an M7 strap above. Two grids were routed and run
through sign-off's power and IR checks alone, with the bumps and the M8 and M9 straps as
before:

.. list-table::
   :header-rows: 1

   * - M7 straps
     - VDD drop
     - VSS drop
   * - 0.544 um at 10.8 um (as released)
     - 2.54%
     - 1.99%
   * - 1.088 um at 10.8 um
     - 2.30%
     - 1.71%
   * - 0.544 um at 5.4 um
     - 1.84%
     - 1.70%

Twice as many straps feed the walkers' M6 straps at twice as many crossings, which served
better than straps twice as wide, and the 1000 MHz grade takes them. They hold 20% of the
M7 tracks, against 10% before, and the engine routed with no marker, with 81 nets spaced
against 89. M7 runs north to south, so in the channels it crosses the long east-west nets
rather than carrying them.

Crosstalk
---------

Sign-off does not judge crosstalk. The engine's stages leave the layout tool's crosstalk
terms out, because they read long routed nets far below sign-off. The estimate was read
on the routed engines of both grades with no repair (``make engine-crosstalk``): the worst
2,000 paths of each group with the terms, again without them, and by plain tables.

.. list-table:: Worst slack by path group (ps)
   :header-rows: 1

   * - Group
     - 850 MHz engine, plain
     - 850 MHz, with terms
     - 1000 MHz, plain
     - 1000 MHz, with terms
   * - ``clk``
     - +73.8
     - -467.8
     - +12.1
     - -703.6
   * - ``hclk``
     - +510.6
     - +355.4
     - +458.9
     - +151.1
   * - crossings (path delay)
     - +461.0
     - +67.9
     - +223.6
     - -278.8
   * - asynchronous (reset)
     - +960.6
     - +770.6
     - +754.5
     - +529.9

At 850 MHz two nets on those paths had an estimated delta larger than their path's plain
slack. At 1000 MHz, before any spacing (engine_1000_route_2), 44 did, 42 of them 40 um or
longer. The 1000 MHz routing stage now gives double spacing to every net of 40 um or more
whose delta exceeds its slack after global routing, 81 nets on engine_1000_route_4. On the
routed engine 45 nets still exceed their slack, 36 of them 40 um or longer and 11 of them
among the spaced ones: the particle merge stages (17), ``cc_data`` outputs (10), the fill
broadcast (9), the root dispatcher (3), ``cc_ready`` into the walkers (3) and three others.
The largest remaining::

    net       delta_ps  slack_ps  span_um  endpoint
    net12067     168.4      68.9    115.7  u_walker_6/cc_ready
    net10355     150.4      65.4    114.9  cc_data[135]
    net3004      122.3      50.1     74.7  u_fill_broadcast.g_column[3].column_beat[7]$_DFF_P_/D
    net12625     132.7      74.4    105.9  u_pp_merge.g_stage[6].u_stage.read_pointer[1]$_SDFFE_PP0P_/D

The spacing lowered the estimate of the spaced nets by a third or so, but the worst ``clk``
path with the terms stayed near -700 ps, because the estimate adds such deltas over every
long stage of a path. Spacing more nets before the repair rounds, or shielding, which the
layout tool has no command for, was not tried. The figures are the layout tool's estimate
and are not judged by sign-off; they are listed open in the README.

Flat timing
-----------

The project's flat check on engine_1000_signoff_2 (run engine_1000_flat_1) passed setup,
insertion and skew at every corner, but missed hold by 0.2 ps at FF on one output::

    func   fast     172.8           0.0             -0.2           -0.2           FAIL

    Startpoint: u_cc_merge.output_valid[2]$_SDFFE_PP0P_
    Endpoint: cc_data[95] (output port clocked by clk)
      301.1  clock network delay (propagated)    u_walker_4/u_context_table.g_context[12].root_tag[9]$_DFF_P_/CLK
       -0.2  slack (VIOLATED)

Sign-off read the same output with +50.7 ps. Both count the output budget from the
register at the mean clock arrival, but sign-off times the walkers by their views and takes
the mean over the top's registers, while the flat check takes it over all 49,636 registers,
of which 41,488 are the walkers'. At FF the walkers' registers arrive at 290 to 318 ps and
the top's at 263 to 313 ps, so the flat reference came 51 ps later. At 850 MHz the same
difference had cost at most 1.4 ps and left both positive. The 1000 MHz repair rounds now
read the list outputs with a minimum output delay of -60 ps in their own session
(``OUTPUT_HOLD_MARGIN``), which leaves the committed constraints as they are and adds delay
only where an output's hold was within that margin (engine_1000_route_5). One round added
about 1,000 hold buffers (32,638 top cells against 31,638) and rerouted 1,327 nets, and
setup stayed at +3.8 ps in the layout timer. The flat check then passed at every corner
(engine_1000_flat_2)::

    mode   corner   setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)  result
    func   slow     25.7            0.0             26.5           0.0            pass
    func   typical  119.7           0.0             16.8           0.0            pass
    func   fast     173.0           0.0             8.9            0.0            pass
    shift  fast     5551.1          0.0             4.9            0.0            pass

Flat insertion, with and without the 40 SRAM clock pins, was 463.7 ps at SS, 367.4 at TT and
318.3 at FF, and skew 43.6, 50.8 and 55.5 ps, the SRAMs inside the walkers' spread at every
corner. The whole sign-off of that engine (engine_1000_signoff_3) passed and was recorded:
setup +27.1 ps at SS, hold +9.0 ps at FF, 322.4 mW, drop 1.84% on VDD and 1.70% on VSS,
mutants 27 of 30 and 20 of 20, 8.0 G pair tests per second.

ECO revision
------------

The scripted ECO stage of release 1.0 ran unchanged on the 1000 MHz base (``make eco-final
GRADE=1000``): the 66 particle-list pins move to the eastern half of the south edge, the
clock tree is frozen, and only the cells of the port paths may be sized or buffered. Its
limits (``engine_1000_eco.limits.toml``) are the 1000 MHz engine's with the fill inputs at
50% and the particle outputs at 55%. Their sdc check was run once on the base's
constraints and failed, as it must::

    FAIL  sdc          19 of 21 items passed
            fail input_delay/func: fill_data[0], fill_data[100], fill_data[101] and 121 more: [0, 0.4] ns
                 against the mean clock arrival at SS (min at most 0, max at least 0.5)
            fail output_delay/func: pp_data[0], pp_data[10], pp_data[11] and 59 more: [0, 0.45] ns
                 against the mean clock arrival at SS (min at most 0, max at least 0.55)

.. list-table:: ECO rounds on the 1000 MHz bases (layout timer, port paths)
   :header-rows: 1

   * - Run
     - Base
     - Base, ECO budgets (ps)
     - Pins moved (ps)
     - After repair (ps)
     - Cells changed
   * - engine_1000_eco_route_1
     - engine_1000_route_3
     - +22.9
     - -15.9
     - +17.9
     - 42 of 32,084
   * - engine_1000_eco_route_2
     - engine_1000_route_4
     - +3.8
     - -29.0
     - +7.6
     - 22 of 31,638
   * - engine_1000_eco_route_3
     - engine_1000_route_5
     - -4.8
     - -61.1
     - +27.4
     - 256 of 32,638 (99 added, 156 resized, 1 moved)

The last base carries the hold buffers on the particle outputs, which the tighter output
budget of 55% then had to pay for, so its ECO changed more cells, 0.78% of the instances
against the 3% bar, with no clock cell.

The ECO revision of route 5 (engine_1000_eco_signoff_2) passed its whole sign-off and was
recorded: setup +37.3 ps at SS, hold +9.0 ps at FF, drop 1.84%, and 0.90% of the placed
cells changed by sign-off's count (the ECO stage's own count was 0.78%), against 3%, with
the clock tree, logic, ports, outline and pins unchanged but for the moved group.

Correlation at 1.0 ns
---------------------

.. list-table:: Worst slack (ps) by path group on the signed 1000 MHz databases (walker_1000_route_2, engine_1000_route_7)
   :header-rows: 1

   * - Path group
     - Layout timer
     - Sign-off
     - Flat check
   * - walker, ``clk`` setup at SS
     - +32.5 (with crosstalk terms)
     - +117.4
     - 
   * - walker, ``clk`` hold at FF
     - +6.9
     - +11.6
     - 
   * - engine, ``clk`` setup at SS
     - +5.2
     - +5.1
     - +21.8
   * - engine, ``clk`` hold at FF
     - +8.4
     - +8.3
     - +8.3
   * - engine, shift hold at FF
     - +8.4
     - +8.3
     - +2.9
   * - engine, ``hclk`` at SS (plain tables of the crosstalk report)
     - +514.3
     - within mode ``func``
     - 

The layout timer's figures are those of the engine's last repair round and final stage
(``eco: round 3 ... setup 5.2 ps, hold 8.4 ps``), sign-off's those of engine_1000_signoff_4
and the flat check's those of engine_1000_flat_3, all on route 7. The walker's layout timer
keeps the sign-off aim with its crosstalk terms and reads 85 ps below sign-off. On the
engine, layout timer and sign-off agree to 0.1 ps in setup and hold, since the repair rounds
aim at sign-off's timer and end on the paths that bind it (``scan_in[6]`` into
``u_walker_3``). The flat check reads 16.7 ps more setup at SS, where those scan input paths
end at the walker's first flop rather than at its Liberty arc. Output ports read tighter
flat in hold at FF (shift +2.9 ps against +8.3 ps in sign-off), for the reason given under
Flat timing. An earlier version of this table gave the figures of route 5 (sign-off +27.1,
flat +25.7), which was not the signed engine.

RTL freeze
----------

The RTL of the 1000 MHz grade is the RTL frozen for release 1.0 at commit 4aa751f, so the
1000 MHz RTL freeze is that commit too. The walker's outline at the freeze is
118.908 by 111.780 um (13,292 um²), at 56.54% utilization.

The 850 MHz grade
-----------------

The 850 MHz walker, engine and ECO revision were rebuilt from this tree (commit acee60c,
``GRADE=850``) into an empty build folder, and the engine and ECO revision again from their
floorplan at commit 0ff0870, after the last change of the engine's scripts. Each was
compared with the release's own rebuild:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12), release and this tree
   * - walker netlist
     - 6ed9c7af46e1
   * - walker routed DEF
     - 32f1d2a0ca2e
   * - engine netlist
     - 809c5049269a
   * - engine routed DEF
     - fb5d2cb9fa92
   * - ECO routed DEF
     - 7a0e88414ba4

Every file was byte-identical, so the signed 850 MHz databases and their release runs stand.
The constraints now read the period from ``CORE_PERIOD_PS``, 1176 ps unless a grade sets
it, and every layout setting of the 1000 MHz grade stands in its own file.

Clean run
---------

The 1000 MHz grade was signed off from a clean clone with an empty build folder, first with
``make signoff-grade GRADE=1000 SIGNOFF_FLAGS=--record`` at commit 4fdd7f3, which built and
signed off the walker (walker_1000_signoff_2, the same layout and figures as
walker_1000_signoff_1) in about 16 minutes and was stopped in the engine's repair (route 6),
then at commit 4b0655e with ``make engine-signoff``, ``make eco-signoff`` (both with
``SIGNOFF_FLAGS=--record``) and ``make -k checks``, with ``NUM_CORES=12`` on make's command
line, which exited 0, 0 and 0 after 2,864 s::

    SIGNOFF PASS walker_1000: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS engine_1000: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS engine_1000-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The layout stages of that run used 12 threads, not the committed ``NUM_CORES`` of 8. A
build at the committed count, reported from outside the project's runs, gave the same
repair rounds and sign-off figures and the same routed DEFs, and the build of release 1.2
(Release 1.2 in runs/release.rst) at 8 threads again gave them:

.. list-table::
   :header-rows: 1

   * - Routed DEF
     - SHA-256 (first 12), at 12 and at 8 threads
   * - walker_1000 (walker_1000_route_2)
     - a35c5c4cead5
   * - engine_1000 (engine_1000_route_7)
     - c750af819cc5
   * - engine_1000-eco
     - b853540ff4dc

``lock`` had nothing to compare in the clone, which has no copy of the lock beside it; it
passes in the work tree. The engine of route 7 signs off with setup +5.1 ps at SS
(``scan_in[6]`` into ``u_walker_3``), hold +8.3 ps at FF, 322.6 mW, a drop of 1.84%, and 8.0 G
pair tests per second; its ECO revision changed 21 of 35,205 cells (0.06% by sign-off's
count) with setup +5.1 and hold +8.3 ps. The flat check passed (engine_1000_flat_3)::

    func   slow     21.8            0.0             24.0           0.0            pass
    func   fast     199.5           0.0             8.3            0.0            pass
    shift  fast     5580.1          0.0             2.9            0.0            pass

with insertion of 530.5, 429.0 and 378.4 ps and skew of 72.9, 72.9 and 78.3 ps at SS, TT and
FF, and the targets check gave SLVT at 19.9% of the top's cells and 8.8% of the whole engine.

Not run or not checked
----------------------

- One ``make signoff`` of both grades from an empty build folder did not fit in the time
  left. The 1000 MHz grade was run from a clean clone (Clean run), and the 850 MHz grade was
  shown byte-identical to its release instead of being signed off again. Such a run of
  6f544b6 was later reported from outside the project's runs, and passed (runs/release.rst).
- ``signoff run --release`` was run on the 1000 MHz configurations after release 1.1, and
  passed (runs/release.rst).
- The flat check read the base engine only when release 1.1 was made. It now reads every
  revision, and passed on both 1000 MHz ECO revisions (runs/functional_eco.rst, Flat check).
- The four-state reset check runs its clock at 1.176 ns in both grades, which does not
  change a zero-delay simulation of the same RTL.
- The crosstalk estimate is the layout tool's and is not judged by sign-off. 20 nets of the
  signed engine (route 7) keep a delta larger than their slack; on it the worst ``clk`` path
  reads +34.3 ps by plain tables and -652.3 ps with the terms, and 94 nets were spaced.
- The variant with two more pair-test stages was not laid out.
