Engine, I/O ECO revision
========================

The ECO revision was built on 2026-12-23 from the base revision's final database
(``build/engine/6_final.odb``, content hash ``6cadc8ed7a5b``), on 4 threads, with
``make -f eco/stages.mk final``. These are the stages of ``make eco-final`` without its
first step, which brings the base up to date, because the base flow's scripts were being
changed in the same tree. The ECO stage takes about 35 seconds, and the final stage and
the GDS merge another 20. The base flow's scripts and RTL are not changed by it, and
``eco/`` holds no RTL or testbench patch, because the revision changes no function.

Pins
----

The 66 particle-list pins left the south end of the east edge for the eastern half of the
south edge. They keep their order along the die's edge: the southernmost pin of the east
edge (``pp_data[53]``) is now the westernmost. Each stands on an M5 track, at least ten
tracks (0.48 um) from the next and two tracks clear of the M5 supply straps, from
x = 510.2 to 542.3 um. The base floorplan's blockage over the 66 free M4 tracks of the
south channel was removed, and the router took those tracks for the new wires.

The first placement put three pins one track from a VSS strap. The router then left three
markers on M5 at the edge, two of spacing and one short, and extraction stopped on the
short, so the script now keeps two tracks between a pin and any supply shape on M5.

Repair
------

The new budgets give another 10% of the period (117.6 ps) to the logic outside the engine
on both groups. The particle outputs then missed setup already on the base pins, and the
longer wires to the south edge took another 17 ps. ``pp_ready``, whose budget did not
change, went from +4.1 ps to -41.1 ps for the same reason. The worst particle output path
ended in a ``BUFx2`` driving 27.7 fF of new wire::

    load_slew20080/Y (BUFx2_ASAP7_75t_R)   cap 27.7  slew 225.6  delay 232.1
    pp_data[10] (out)                      slack -69.3

The fill inputs kept over 130 ps of setup slack and needed nothing.

Repair may only size and buffer the combinational cells between the ports of the three
groups and their registers (1,234 cells, 1,461 nets). Every other cell and net, the 786
clock-tree cells among them, is held by ``dont_touch`` during repair and set free again
before the database is written. The first repair call changed nothing, because its worst
endpoint was a scan input of ``u_walker_7`` that it may not touch. The repair session now
leaves those endpoints out (19 in the first round) by a false path that exists only in
that session. Two rounds then closed the three groups. The cells that did not change were
locked around legalization, and only nets on changed cells were routed again.

.. list-table::
   :header-rows: 1

   * - Worst slack, ps, layout timer
     - Base, base budgets
     - Base, ECO budgets
     - Pins moved
     - ECO, round 2
   * - fill inputs, setup SS
     - 251.8
     - 134.2
     - 134.2
     - 134.2
   * - particle outputs, setup SS
     - 63.8
     - -53.8
     - -70.8
     - 1.8
   * - ``pp_ready``, setup SS
     - 4.1
     - 4.1
     - -41.1
     - 1.9
   * - fill inputs, hold FF
     - 21.1
     - 21.1
     - 21.1
     - 21.1
   * - particle outputs, hold FF
     - 29.2
     - 29.2
     - 17.9
     - 24.6
   * - ``pp_ready``, hold FF
     - 24.2
     - 24.2
     - 33.2
     - 31.1

The layout timer reads port paths with the margin of the tool layer's sign-off aim
(``tools/README.rst``), so its figures are well below sign-off's. Sign-off's own figures
for the two revisions, each under its own budgets:

.. list-table::
   :header-rows: 1

   * - Worst slack, ps, sign-off
     - Base
     - ECO
   * - fill inputs, setup SS
     - 314.4
     - 196.8
   * - particle outputs, setup SS
     - 229.0
     - 146.6
   * - ``pp_ready``, setup SS
     - 107.1
     - 101.2
   * - fill inputs, hold FF
     - 28.1
     - 28.0
   * - particle outputs, hold FF
     - 82.7
     - 93.3
   * - ``pp_ready``, hold FF
     - 50.5
     - 71.2

Changes
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Added
     - Resized
     - Moved
     - Removed
     - Changed
     - Limit (3%)
   * - engine
     - 45,358
     - 0
     - 62
     - 1
     - 0
     - 63 (0.14%)
     - 1,360

The walkers are not touched. Cells are counted without fill, decap, taps and the walkers.

Sign-off's ``[frozen]`` figures count 62 resized and 16 moved cells, since a resized cell
that legalization shifted counts in both, and 307 rerouted nets, the router's neighbours
included. No clock cell changed, and the clock latencies at the registers and the walkers'
pins are those of the base (481.3 to 510.4 ps and 227.2 to 231.4 ps at SS).

Checks
------

- ``frozen`` passes with ``logic``, ``ports``, ``clock_tree``, ``outline``, ``pins`` and
  ``pin_order`` kept. ``cc_data[128]`` is excepted with the particle pins, because its
  neighbour on the east edge is now the corner. Its place is unchanged.
- ``equiv`` and ``rtl`` pass, with ``scan_en`` at 0 and the scan outputs left out, as for
  the base.
- Sign-off's port limits do not hold the tighter budgets. The configuration names
  ``fill_*`` at ``input_pct = [0, 50]`` and ``pp_*`` at ``output_pct = [0, 55]``, but the
  ``sdc`` check also passed on the base constraints (40% and 45%), with the entries after
  the locked ones, as ``input_ns`` and ``output_ns``, and in a file included first. The
  budget check (``make eco-budgets``) stands in. It reads the constraints as the timer
  holds them and passes on the ECO's (139 inputs at 50%, 65 outputs at 55%), and failed on
  the base's, 204 ports under their budgets.

Sign-off
--------

The whole ``signoff run signoff/engine_eco.toml`` took 47 minutes on 4 cores::

    PASS  frozen       7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  rtl          6 of 6 items passed, 188 s
    PASS  slack        39 of 39 items passed, 203 s
    PASS  routing      6 of 6 items passed, 798 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  drc          3 of 3 items passed, 2770 s
    SIGNOFF FAIL engine-eco (not signed off): 27 passed; failed: structure, crossings, electrical, record; not applicable: antenna, rebuilt, faults

The four failures were those of the base revision's own run on the same database. The
base configuration then listed the zero bits of the records and the unread AHB inputs,
gave each crossing its scheme and timed ``scan_out`` against ``hclk``. The ECO's
configuration carries the same ``[[allow]]`` and ``[[crossing]]`` entries, and the ECO
ran again on the new constraints, with the same DEF as before. A second run of the checks
that these touch gave::

    PASS  structure    7 of 7 items passed, 20 s
    PASS  crossings    7 of 7 items passed, 42 s
    FAIL  electrical   12 of 13 items passed, 176 s
            fail port_buffers: 17 ports meet logic with no buffer or pad between: fill_valid, haddr[10], haddr[11], haddr[2], haddr[3] and 12 more
    PASS  slack        39 of 39 items passed, 176 s
    PASS  clocks       13 of 13 items passed, 395 s
    PASS  sdc          21 of 21 items passed, 396 s
    ERROR record       0 of 1 items passed, 0 s

The port buffers and the figure record stand in ``signoff/pending`` under ``engine-eco``,
as they do for the base. The base flow's placement now buffers every input, and the ECO
reruns on that database when it comes. The setup slack of 19.7 ps and the hold slack of
9.3 ps are the base's, on paths that the ECO does not touch. Power is 274.9 mW and the
static drop 2.15%.

Not checked: the ECO's views (``make eco-views``) are written, but nothing reads them yet.
The DRC deck ran on 308 of the die's 1,540 windows, as sign-off samples them. The ECO has
not run on a refreshed base database.

ECO on the closed base
----------------------

The revision was built again with ``make -f eco/stages.mk final gds`` on the base of
engine_route_9 (commit 6172a85). The base's ports now meet the new budgets with room, so
moving the pins was the whole change and no repair round ran:

.. code-block:: text

   eco: base, port paths setup 134.9 ps, hold 32.1 ps
   eco: 998 clock cells frozen, 952 cells and 1177 nets on the port paths free for repair, 64516 objects held
   eco: 66 pins on M5 at the south edge, x 510.204 to 542.316 um, at least 10 tracks apart, 202 supply shapes avoided
   eco: pins moved, port paths setup 61.7 ps, hold 32.6 ps
   eco: 0 of 32732 cells changed (0 added, 0 resized, 0 moved, 0 removed), limit 981

.. list-table:: Port groups under the ECO's budgets, layout timer (ps)
   :header-rows: 1

   * - Group
     - Base pins, setup SS
     - ECO pins, setup SS
     - ECO pins, hold FF
   * - fill inputs
     - 228.6
     - 228.6
     - 32.9
   * - particle outputs
     - 134.9
     - 61.7
     - 32.6
   * - ``pp_ready``
     - 145.8
     - 108.3
     - 57.1

Budgets under sign-off
----------------------

The revision's configuration now includes ``signoff/engine_eco.limits.toml``, a copy of the
engine's locked limits in which only the input budget of ``fill_*`` (50%) and the output
budget of ``pp_*`` (55%) differ, with the share of changed cells as a goal (at most 3% of the
placed instances). The lock check reads it as the revision's own limits. The ``sdc`` check
was run once with the base's constraints in the revision's place
(``-D func_sdc=constraints/engine.sdc``) and failed, as it must:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 423 s
           fail input_delay/func: fill_data[0], fill_data[100], fill_data[101] and 121 more: [0, 0.4704] ns against the mean clock arrival at SS (min at most 0, max at least 0.588)
           fail output_delay/func: pp_data[0], pp_data[10], pp_data[11] and 59 more: [0, 0.5292] ns against the mean clock arrival at SS (min at most 0, max at least 0.6468)

With the ECO's own constraints it passed (21 of 21 items). The project's budget check and
``make eco-budgets`` were removed, since sign-off now holds the budgets itself.

Second whole run
----------------

The first whole run on the closed base (engine_eco_signoff_1b, commit 582fa59) failed
``electrical`` alone: 39 pins over 0.32 ns at SS, on the particle-list nets that the moved
pins had lengthened, which the ECO did not yet check for slew. It was stopped after that
report. The ECO's rounds now count slew and load misses and repair them with the flow's
15% margin:

.. code-block:: text

   eco: pins moved, port paths setup 30.3 ps, hold 30.8 ps, 42 slew or load misses
   eco: round 1 rerouted 104 nets, port paths setup 63.2 ps, hold 30.9 ps, 0 slew or load misses
   eco: 58 of 31356 cells changed (12 added, 46 resized), limit 940

The whole run ``signoff run signoff/engine_eco.toml -j 14 --record`` (engine_eco_signoff_2)
ran in a clean clone of commit 5cda26f, on the revision that ``make eco-final eco-gds`` built
there byte-identical to the one above, and took 16 minutes::

    PASS  lock         1 of 1 items passed, 0 s
            note: this configuration includes no locked *.limits.toml, so its limits are its own
    PASS  frozen       7 of 7 items passed, 139 s
    PASS  sdc          21 of 21 items passed, 306 s
    PASS  drc          3 of 3 items passed, 904 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS engine-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (engine_eco_signoff_2)
     - Value
   * - setup slack, func, SS / TT / FF
     - +61.0 / +220.5 / +300.2 ps
   * - hold slack, func and shift, SS / TT / FF
     - +21.5 / +12.4 / +4.5 ps
   * - cells added, removed, resized, moved
     - 12, 0, 46, 0 (0.18% of 31,356 against 3%); no clock cell
   * - nets rerouted
     - 251
   * - power at TT, static drop
     - 274.2 mW, 2.15%

Feeding buffers moved with the port buffers
-------------------------------------------

On the base with spare cells (commit 55379e5) the 850 MHz ECO, which moves each moved port's
own buffer beside its new pin, left the port paths at -266.1 ps with the crosstalk terms at SS
after five repair rounds. The base holds the hold and repair buffers of most particle outputs
beside the old east pins (y = 36 to 76 um), while the gates that drive them stand at y = 37
to 41 um. With the port buffer moved alone, each of these paths ran up the east edge to its
feeding buffers and back down to the south edge. On ``pp_data[52]`` a ``BUFx2`` hold buffer
drove the 94 um net down to the moved port buffer, and the terms added 104 ps on that stage
and 61 ps on the 45 um net up to the hold buffers (reading of the failing revision)::

    stage  net20084  hold20695/A    60.7  44.7
    stage  net41425  output44010/A  103.6 93.9

The repair set that endpoint apart as far behind the others, so its buffers were never
sized, and the other outputs ended between -35 and -41 ps.

``ECO_PIN_CHAINS`` now moves every buffer that feeds a moved port buffer alone with it, a row
apart above the pin, and the nets of those buffers take the bundle's spacing rule and are
routed again. In engine_eco_try_1 100 such buffers moved with the 63 port buffers, so each
port path crosses the corner once, from its gate down to the pin. Two repair rounds then
closed the port paths. The setting is 0 in the 1000 MHz grade, where the port buffers do not
move. engine_eco_try_2 and engine_eco_try_3 ran the script again after changes to its comments
alone and wrote the same ``5_2_eco.odb`` bytes, so the later stages did not run again.

.. list-table:: Port paths of the 850 MHz ECO, layout tool's readings (ps)
   :header-rows: 1

   * - Reading
     - Port buffer moved alone
     - With its feeding buffers (engine_eco_try_1)
   * - ECO stage, port setup after the pin move, with the terms
     - -276.4
     - -120.6
   * - ECO stage, port setup after the last round, with the terms
     - -266.1 (5 rounds)
     - +5.9 (2 rounds)
   * - func setup at SS, group ``clk``, with the terms
     - -251.0 (``pp_data[52]``)
     - +0.3
   * - func setup at SS, group ``clk``, aim without the terms
     - -37.3
     - +94.9
   * - func setup at SS, group ``clk``, plain tables
     - -14.0
     - +110.9
   * - func setup at SS, particle outputs / ``pp_ready`` / fill inputs, with the terms
     - -251.0 / -42.5 / -31.5
     - +38.1 / +6.6 / +7.2
   * - hold with the terms at FF, func / shift
     - +3.8 / +4.0
     - +3.8 / +4.0
   * - shift hold of the particle outputs at FF, both corners / fast corner alone
     - not read
     - +53.5 / +36.7 (``pp_data[24]``)
   * - cells changed (limit 1,429)
     - 132
     - 322 (113 added, 139 resized, 70 moved)

The worst func setup with the terms after the fix is not a port path. It is the register
``u_pp_merge.u_output.g_entry[1].record[41]``, fed from ``g_stage[6]``'s ``read_pointer[5]``,
at +0.3 ps, where the same reading of the base database gives +20.8 ps. Its cells are those
of the base, and it runs along the south channel (y = 6 to 16 um), which the moved nets now
share. Which neighbours take those 20 ps was not read. Slew and load limits hold (no violator
in ``final_electrical.txt``), the router left no violation after either round, and the antenna
check found none. Sign-off's own checks, run alone on this revision, passed::

    PASS  sdc          21 of 21 items passed, 400 s
    PASS  frozen       7 of 7 items passed, 107 s
    PASS  electrical   13 of 13 items passed, 139 s
    PASS  slack        39 of 39 items passed, 140 s
    figures: period_ns=1.176 setup_slack_ns=0.087505 hold_slack_ns=0.008403

The legalizer moved 96 cells more than 12 rows, the buffer of ``pp_data[0]`` 22.2 um from its
pin, because the rows beside the pins are full. With the port buffers moved alone, 38 cells
moved that far.

Not checked here: the rest of sign-off (equivalence, routing, DRC and LVS among them), the
ECO's views and the 1000 MHz grade.
