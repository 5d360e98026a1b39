Engine closure after the rebuild
================================

The engine was built again from the committed scripts with eight threads, on the walker's
rebuilt database, and taken to a database that meets setup, hold, slew and the flat clock
bars. Nine layouts were run. Runs before engine_route_9 ran on uncommitted changes to the
flow, and runs/runs.csv names the commit that they sat on. Commit 6172a85 holds the flow of
engine_route_9. Each was judged by the layout timer at its last stage and, from
the third on, by ``signoff run signoff/engine.toml --only slack,clocks,electrical`` and by
``make check-flat-timing`` on the parasitics that sign-off extracted.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Layout timer, setup SS / hold FF (ps)
     - Sign-off, setup SS / hold FF (ps)
     - Result
   * - engine_route_2
     - walker pin limit 380 ps, input buffers
     - -176.2 / +3.4
     - not run
     - ``scan_in[7]`` to ``u_walker_3`` through 17 repeaters
   * - engine_route_3
     - chains enter at a top register
     - -19.2 / +4.0
     - +111.3 / +9.9
     - 2 slew misses; flat passes (engine_flat_2)
   * - engine_route_4
     - slew repair in the repair rounds
     - -814.9 / +4.1
     - not run
     - discarded, 17 slew misses after rerouting
   * - engine_route_5
     - noise cures off, trunk 30 ps earlier
     - -229.0 / +3.8
     - +96.0 / +8.1
     - 30 slew misses, ``cc_ready`` lost its buffer
   * - engine_place_5b
     - particle buffer held in the south-east
     - not routed
     - not run
     - discarded, global route 1156% at the east strip
   * - engine_route_6
     - crosstalk terms off, input buffers kept
     - +112.1 / +7.6
     - +128.7 / +5.6
     - 8 slew misses at SS; flat passes (engine_flat_3)
   * - engine_route_7
     - 15% slew margin after global route
     - +105.8 / +6.6
     - slack passes
     - 7 slew misses at SS that the layout timer did not see
   * - engine_route_8
     - trunk aimed at the top's mean again
     - +103.5 / +5.9
     - not run
     - one repair round needed
   * - engine_route_9
     - repair rounds hold 270 ps of slew
     - +81.8 / +7.9
     - +131.8 / +5.2
     - slack, clocks and electrical pass; flat passes (engine_flat_4)
   * - engine_route_10
     - scan inputs feed the walkers directly again
     - not finished
     - not run
     - detailed router stuck at 219 M7 shorts from iteration 4 on; stopped
   * - engine_route_11
     - placement seed 2
     - +61.4 / +7.7
     - +58.0 / +7.2 after engine_route_12
     - routed clean; equiv and rtl pass; 28 slew misses on the scan-enable tree
   * - engine_route_12
     - scan-enable tree free in the repair rounds
     - +61.6 / +7.7
     - +58.0 / +7.2
     - slack, electrical and equiv pass; the database of the whole run

Clock balance
-------------

Flat across the hierarchy the first whole run read 123.1 ps of ``clk`` skew at SS, because
the trunk stopped at the plan's 250 ps walker pin and the walkers' registers came about 90 ps
before the top's. The tree step now pads the trunk below its root with SLVT buffers until the
walkers' registers, at the walker pin plus the insertion in the walker's slow view, meet the
top registers' mean, up to a 380 ps walker pin. In engine_route_3 the routed trunk and the
walkers' own trees came out about 30 ps later than the tree step estimated, and a 30 ps
allowance was tried in engine_route_5. Once the channels were no longer crowded
(engine_route_6) the routed trunk came in 11 ps under the estimate, so the allowance went
again. In engine_route_9 the trunk takes one 26 ps pad:

.. code-block:: text

   clock: walker pins 250.3 ps, walker insertion 161.0 ps from its slow view
   clock: clk round 0, registers 401.2 to 446.9, mean 430.1, target 411.2
   clock: trunk round 1, walker pins 275.9 ps, target 269.1

.. list-table:: Flat clock figures, ``clk`` in func mode (engine_flat_4)
   :header-rows: 1

   * - Corner
     - Top registers (ps)
     - Walker registers (ps)
     - Skew (ps)
     - Bar
   * - SS
     - 425.5 to 480.4
     - 435.4 to 472.2
     - 54.9
     - 100 ps skew, 595 ps insertion
   * - TT
     - 330.8 to 381.2
     - 343.4 to 375.1
     - 50.4
     -
   * - FF
     - 274.1 to 332.1
     - 293.1 to 322.8
     - 58.0
     -

``hclk`` stays padded to the ``clk`` registers' mean (C2 in the design review), and its
registers sit at 413.5 to 425.4 ps at SS. In shift mode the one tester clock reaches the
registers at 257.5 to 332.1 ps at FF, and shift hold is +6.3 ps flat and +7.8 ps in sign-off.

Scan inputs
-----------

engine_route_2 missed setup by 176 ps on ``scan_in[7]`` to ``u_walker_3``: the port is on the
west edge, the walker's scan input 520 um away at the east end, and the path had 40% of the
period outside the engine. Flat timing with ``scan_en`` held at 0 still times it (the scan
flop's checks on SI are conditioned on SE, and the timer keeps them), so the path is real.
In engine_route_9 each chain entered at the ``clk`` register nearest its scan input (7 to
13 um away), so that the long way to the walker ran from a register with a whole period.
The whole run on that database (engine_signoff_2) then failed ``equiv`` and ``rtl``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 289 s
           fail macros: 16 of 1696 macro inputs differ from the synthesised netlist: u_walker_7/scan_in[0], u_walker_7/scan_in[2], ...

With ``scan_en`` at 0 a walker's scan inputs must still be the engine's scan inputs, as in
the RTL, and a register ahead of them changes that. The scan inputs therefore feed their
walkers directly again (engine_route_10), through repeaters. Once the layout no longer
over-buffered long nets, placement met these paths with +39.7 ps. With placement seed 1 the
detailed router of engine_route_10 stayed at 219 shorts on M7 from its fourth iteration on
and was stopped. Seed 2 (engine_route_11) routed clean, and a build of that seed from a clean
clone of the repository gave a byte-identical DEF.

Crowded center channel
----------------------

engine_route_3 met setup in sign-off but left two slew misses (0.42 ns against 0.32 ns): the
router had led ``net4380`` from the center channel down over ``u_walker_6`` on M7 to y = 19 um
and back, 225 um out of its way. Global routing reported 2.6% of the die over what detailed
routing can fill, all in the center channel, and the channel's cells were mostly repeaters
(about 650 a 68 um band). Two parts of the layout tool's sign-off aim caused them. Its cures
of crosstalk noise inserted 4,621 buffers at placement on nets into and over the walkers
(1,550 without), and its crosstalk terms read the routed fill broadcast 530 ps below sign-off,
so each repair round rebuilt thousands of nets and rerouted them round the channel
(engine_route_4 and engine_route_5). With both left out at the engine, the design has 32,732
cells in place of 42,869, the layout timer reads within 50 ps of sign-off, and no round is
needed for setup. Holding the particle buffer's 3,988 registers in the south-east of the
east strip and the south channel (engine_place_5b) packed them at 1156% of the routing there
and was dropped. The particle buffer stays where placement puts it.

Sign-off still read slews up to 0.369 ns on a fanout net that the layout timer put under
0.32 ns (engine_route_7). Repair after global routing keeps 15% of each limit in hand, and the
repair rounds on extracted wires hold 270 ps. In engine_route_9 one round changed 244 nets:

.. code-block:: text

   eco: routed setup 103.5 ps, hold 5.9 ps, 12 slew or load misses
   eco: round 1 rerouted 244 nets, setup 81.8 ps, hold 7.9 ps, 0 slew or load misses

Its sign-off run (engine_timing_9) passed slack, clocks and electrical, port buffers
included:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 128 s
   figures: period_ns=1.176 setup_slack_ns=0.13177 hold_slack_ns=0.005222

The scan-enable tree
--------------------

engine_route_11 passed ``equiv``, ``rtl`` and slack, but sign-off read 28 pins over the slew
limit at SS, most of them on the scan-enable tree (``u_fabric_link.request_bundle[8]`` SE pin
at 0.372 ns). Both modes hold ``scan_en`` constant by case analysis, and the layout timer
gives a constant net no slew, so neither repair nor the count of misses saw it. The repair
rounds now lift the case analysis while they count misses and repair slew:

.. code-block:: text

   eco: routed setup 61.4 ps, hold 7.7 ps, 135 slew or load misses
   eco: round 1 rerouted 740 nets, setup 61.6 ps, hold 7.7 ps, 0 slew or load misses

Sign-off's electrical, slack and equivalence checks then passed, with setup +58.0 ps and
hold +7.2 ps.

Correlation
-----------

Worst slack by path group in func mode, engine_route_9. The layout timer ran one corner a
session (``make engine-timing``). Sign-off timed the walkers by their Liberty views. The flat
check timed each walker instance from its own netlist and parasitics.

.. list-table::
   :header-rows: 1

   * - Group, check, corner
     - Layout timer (ps)
     - Sign-off (ps)
     - Flat (ps)
   * - ``clk`` setup SS
     - +80.2
     - +131.8
     - +70.5
   * - ``clk`` setup TT
     - +267.1
     - +273.4
     - +269.9
   * - ``hclk`` setup SS
     - +514.5
     - +565.9
     - +565.8
   * - crossings (max delay) SS
     - +254.1
     - +352.9
     - +352.8
   * - ``clk`` hold FF
     - +7.9
     - +7.8
     - +7.8
   * - ``hclk`` hold FF
     - +11.2
     - +5.2
     - +5.2
   * - ``clk`` hold TT
     - +12.7
     - +12.5
     - +12.5

Hold agrees to 0.1 ps between sign-off and flat at every corner, so the walker's fast view
hides nothing at the top. The views are written one corner a session from constraints
without the port's driving cell. In the first whole run the flat check read -14.2 ps at FF
where sign-off read +9.3. The path was ``fill_valid`` into a clock gate, whose input delay
counts from the mean clock arrival, and flat analysis takes that mean over the walkers'
registers too, which then came 90 ps early. With the walkers balanced the two now agree.

Setup in the ``clk`` group at SS does not agree. The worst path is the same in all three
(``u_cc_merge.output_data[45]`` to ``cc_data[46]``) with the same data arrival, 994.3 ps. The
output budget counts from the register at the mean clock arrival. In sign-off that is a top
register whose early arrival is 455.5 ps. In flat analysis it is a walker register
(``u_walker_3/u_context_table.g_context[1].top_next[8]``), whose early arrival is 394.2 ps,
so flat timing leaves the path 61.3 ps less. Sign-off is therefore 61.3 ps more optimistic
than flat on port paths at SS, and it is listed as open. The flat check, which passes, is the
figure that the project quotes for them. The layout timer keeps 50 to 100 ps of margin on
register paths at SS and about 10 ps on ports.

Not checked
-----------

The particle buffer was not restructured, and no RTL changed for this closure. The 30 ps
allowance and the particle-buffer region were each judged on one run only.

Whole run
---------

The whole run, ``signoff run signoff/engine.toml -j 12 --record`` (engine_signoff_3), ran in a
clean clone of commit 582fa59 whose build folder held the walker's signed database and the
engine built there by ``make engine-final engine-gds``, byte-identical to the database above.
It took 23 minutes and ended::

    PASS  equiv        6 of 6 items passed, 85 s
    PASS  rtl          6 of 6 items passed, 118 s
    PASS  electrical   13 of 13 items passed, 123 s
    PASS  slack        39 of 39 items passed, 125 s
    PASS  mutants      2 of 2 items passed, 957 s
    PASS  drc          3 of 3 items passed, 1220 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (engine_signoff_3)
     - Value
   * - setup slack, func, SS / TT / FF
     - +58.0 / +220.9 / +305.0 ps
   * - hold slack, func, SS / TT / FF
     - +21.5 / +12.4 / +7.2 ps
   * - shift mode, setup SS, hold FF
     - +5,242.6 ps, +7.2 ps
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 441.7 / 342.2 / 289.7 ps
   * - placed cells, cell area, utilization with the walkers
     - 31,356, 5,311.7 um², 75.1%
   * - wire length
     - 660,017 um
   * - power at TT on the workload window
     - 274.1 mW, of which the eight walkers 269.9 mW (33.73 mW each, from their own run)
   * - static drop
     - 2.15% (15.1 mV) against 2.25%
   * - deck markers judged
     - 0 (308 of 1,540 windows drawn)

Hierarchical against flat on the signed database
------------------------------------------------

``make -k checks`` ran in the same clone on the parasitics of engine_signoff_3 and passed
every project check: scan shift of all chains (3,111 to 3,113 registers), the four-state
reset check, flat timing (engine_flat_5) and the targets (SLVT 10.6% of the engine's own
cells, 7.6% with the walkers). Flat, the ``clk`` registers span 445.5 to 488.1 ps at SS
(walkers 447.2 to 475.2), 344.0 to 383.2 at TT and 289.8 to 329.8 at FF, a skew of 42.6,
39.2 and 40.0 ps.

.. list-table:: Worst slack by corner and path group (ps), sign-off with the walkers' views against flat
   :header-rows: 1

   * - Check, corner
     - ``clk``
     - ``hclk``
     - crossings
   * - setup SS
     - +58.0 / +69.0
     - +516.0 / +515.2
     - +485.1 / +485.1
   * - setup TT
     - +220.9 / +246.2
     - +752.0 / +751.4
     - +666.3 / +666.2
   * - setup FF
     - +305.0 / +319.7
     - +877.5 / +877.2
     - +766.0 / +765.9
   * - hold SS
     - +21.5 / +21.5
     - +54.5 / +54.4
     -
   * - hold TT
     - +12.4 / +12.4
     - +31.3 / +31.3
     -
   * - hold FF
     - +7.2 / +7.2
     - +15.2 / +15.2
     -
   * - shift hold FF (one clock)
     - +7.2 / +5.8
     -
     -

Setup in the ``clk`` group is now less optimistic with the views than flat (``scan_in[7]``
to ``u_walker_3`` at +58.0 ps with the walker's view, +246.2 ps flat at TT to the register
itself). ``hclk`` setup is 0.6 to 0.8 ps more optimistic with the views, and shift hold at FF
1.4 ps. Both are port paths, ``haddr[9]`` in and ``hrdata[9]`` out, whose budgets count from
the register at the mean clock arrival: flat analysis takes that mean over the walkers'
registers too and picks another register. Register-to-register paths agree to 0.1 ps at
every corner. These differences are listed as open.
