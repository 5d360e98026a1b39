Kasolite-DTT integration notes
==============================

The engine is delivered as one hard block, ``dtt_engine``, 544.32 by 272.16 um, with its eight
``dtt_walker`` partitions placed inside it as hard macros. Both levels are built in ASAP7 for a
1.176 ns core clock at SS. Two revisions of the engine are delivered. The base revision keeps the
particle-list pins at the south end of the east edge. The ECO revision moves the 66 particle-list
pins to the eastern half of the south edge and gives the node-fill inputs and the particle-list
outputs larger budgets outside the block. The ports, registers, phases and resets are specified
in the Kasolite-DTT interface document, and the function and the physical plan in the
Kasolite-DTT specification.

From release 1.3 the top carries register stages between its ports and the walkers, one for each
walker that a stream crosses. Each stream therefore takes several ``clk`` cycles to cross the top
(a fill beat reaches the walkers of column c after c + 2 cycles, and a root pair reaches a
walker's pins after 4). The stages add only latency, and the phases, the handshakes and the run
end at the ports are as the interface document specifies. The figures are given in Kasolite-DTT
interface, Latency.

The ECO revision's netlist is not the base's. Besides moving the pins, its ECO repairs the timing
of the port paths, and then of the internal paths that its wiring slows, with the clock tree
frozen. In run engine_eco_route_18 it added 66 buffers, resized 976 cells and moved 16, which is
1,058 of the base's 47,448 cells. The ECO revision's sign-off (engine_eco_signoff_7) found its
logic, ports, clock tree and outline unchanged from the base's. It counted 66 cells added, 976
resized and 178 moved (the ECO's own count has 16 moved), 2.57% of the revision's 47,514 cells,
against a limit of 3%. Both netlists are proved equal to the RTL with ``scan_en`` at 0.

Views
-----

``make views`` builds every view of both levels and both revisions from a clean checkout. Built
files are never committed. The views of release 1.5 are written from the databases in the tables
below, which are identified by the first 12 digits of the SHA-256 of their routed DEF, and views
must be taken from these. The figures further on that come from runs are of these databases, and
each names the run that made it.

.. list-table:: Engine databases of release 1.5
   :header-rows: 1

   * - Revision
     - Layout run
     - DEF
     - Sign-off
   * - ``engine``
     - engine_route_35
     - ab09da37004c
     - engine_signoff_10, SIGNOFF PASS
   * - ``engine-eco``
     - engine_eco_route_18
     - c3580659e949
     - engine_eco_signoff_7, SIGNOFF PASS
   * - ``engine_1000``
     - engine_1000_route_22
     - e685b668683d
     - engine_1000_signoff_10, SIGNOFF PASS
   * - ``engine_1000-eco``
     - engine_1000_eco_route_16
     - 5a7472550572
     - engine_1000_eco_signoff_7, SIGNOFF PASS

.. list-table:: Walker databases of release 1.5
   :header-rows: 1

   * - Revision
     - Layout run
     - DEF
     - Sign-off
   * - ``walker``
     - walker_spare_route_2
     - 17e9c4a144b1
     - walker_signoff_10, SIGNOFF PASS
   * - ``walker-leaf``
     - walker_leaf_spare_eco_2
     - b2ee57861932
     - walker_leaf_signoff_6, SIGNOFF PASS
   * - ``walker_1000``
     - walker_1000_route_2
     - a35c5c4cead5
     - walker_1000_signoff_4, SIGNOFF PASS
   * - ``walker_1000-leaf``
     - walker_1000_leaf_route_1
     - 541740fd9992
     - walker_1000_leaf_signoff_3, SIGNOFF PASS

The ``-leaf`` engine revisions below use the same DEF as the released top of their grade and pin
plan. Their sign-off runs are engine_leaf_signoff_7 and engine_eco_leaf_signoff_8 at 850 MHz and
engine_1000_leaf_signoff_4 and engine_1000_eco_leaf_signoff_4 at 1000 MHz, all SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - View
     - Walker
     - Engine, base
     - Engine, ECO
   * - GDS
     - ``build/walker/6_final.gds``
     - ``build/engine/6_final.gds``
     - ``build/engine_eco/6_final.gds``
   * - LEF abstract
     - ``build/walker/views/dtt_walker.lef``
     - ``build/engine/views/dtt_engine.lef``
     - ``build/engine_eco/views/dtt_engine.lef``
   * - Liberty
     - ``build/walker/views/dtt_walker_{slow,typical,fast}.lib``
     - ``build/engine/views/dtt_engine_{slow,typical,fast}.lib``
     - ``build/engine_eco/views/dtt_engine_{slow,typical,fast}.lib``
   * - netlist
     - ``build/walker/views/dtt_walker.v``
     - ``build/engine/views/dtt_engine.v``
     - ``build/engine_eco/views/dtt_engine.v``
   * - SPEF
     - ``build/walker/views/dtt_walker_{slow,typical,fast}.spef``
     - ``build/engine/views/dtt_engine_{slow,typical,fast}.spef``
     - ``build/engine_eco/views/dtt_engine_{slow,typical,fast}.spef``
   * - SDC, mode ``func``
     - ``constraints/walker.sdc``
     - ``constraints/engine.sdc``
     - ``eco/engine.sdc``
   * - SDC, mode ``shift``
     - ``constraints/walker_shift.sdc``
     - ``constraints/engine_shift.sdc``
     - ``constraints/engine_shift.sdc``

.. list-table:: Corners of the Liberty views
   :header-rows: 1

   * - View
     - Corner
     - Supply
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

Each Liberty view is written in its own session, one corner at a time, so that it keeps its own
corner's clock-to-output. The constraints are read without the driving cell on the inputs, because
the timing model would otherwise count that cell into every arc, the clock's included. The chip's
own input transitions apply in its place. The kit has one set of extraction rules, so the three
SPEF files of a level are copies of one extraction. The netlists leave out tap, filler and decap
cells. The ECO's SDC reads the base's and then replaces the node-fill input and particle-list
output budgets.

The engine's own flow and sign-off read the walker's LEF abstract and its three Liberty views for
placement and timing, and the walker's GDS for the merged layout. The flat timing check
reads the walker's netlist and parasitics from the walker's sign-off.

Empty-leaf revisions
~~~~~~~~~~~~~~~~~~~~

Each grade also has a revised walker (``-leaf``), which retires empty leaf
pairs without a particle record (Kasolite-DTT specification, Empty leaf pairs), and two
engine revisions that use it. An engine revision is the released top of its pin plan, byte
for byte, with the revised walker's views and GDS in place of the released walker's. The
walker's LEF abstract is the same in both walkers, so either walker can be placed in either
top, but the views must be taken as pairs from this table:

.. list-table::
   :header-rows: 1

   * - Engine revision
     - Top database from
     - Walker views and GDS from
     - Func SDC
   * - ``engine``, ``engine_1000``
     - ``build/engine``, ``build/engine_1000``
     - ``build/walker``, ``build/walker_1000``
     - ``constraints/engine.sdc``
   * - ``engine-eco``, ``engine_1000-eco``
     - ``build/engine_eco``, ``build/engine_1000_eco``
     - ``build/walker``, ``build/walker_1000``
     - ``eco/engine.sdc``
   * - ``engine-leaf``, ``engine_1000-leaf``
     - ``build/engine_leaf``, ``build/engine_1000_leaf``
     - ``build/walker_leaf``, ``build/walker_1000_leaf``
     - ``constraints/engine.sdc``
   * - ``engine-eco-leaf``, ``engine_1000-eco-leaf``
     - ``build/engine_eco_leaf``, ``build/engine_1000_eco_leaf``
     - ``build/walker_leaf``, ``build/walker_1000_leaf``
     - ``eco/engine.sdc``

The views of the revised walker are in ``build/walker$(GRADE)_leaf/views`` under the
released names, and those of the engine revisions in ``build/engine*_leaf/views``. The
engine revisions' top netlist, DEF, parasitics and SDC equal those of the released top of
the same pin plan, and only their GDS and Liberty views differ, through the walker. The
revised walker's Liberty views were compared with the released ones arc by arc
(``make check-leaf-views``), and the differences are given in Functional ECO: empty leaf pairs.

What was read back
~~~~~~~~~~~~~~~~~~

The LEF abstracts, Liberty views and GDS files written from the release 1.5 databases of the
walkers and of the four engine revisions of both grades were read back. The walker's abstract is
118.908 by 111.24 um at 850 MHz and 118.908 by 111.78 um at 1000 MHz, with 324 pins, and the
engine's is 544.32 by 272.16 um with 624 pins in every revision (VDD and VSS included). The
Liberty cells have 331 pins for the walker and 634 for the engine, buses counted. The GDS top cells
are ``dtt_walker`` and ``dtt_engine``. The walker's bounding box is the outline of its abstract.
The engine's runs from y = -0.023 to 272.183 um over the full 544.32 um width, because cell shapes
along the south and north edges stand 0.023 um beyond the die. The abstract's obstructions stand
0.023 um beyond the die at both of those edges.

In the abstract of ``engine_1000-eco`` the 66 particle-list pins stand where they stand in
``engine-eco``, and the other signal pins, the supply pins and the obstructions are those of
``engine_1000``. Each ``-leaf`` revision of this grade has the abstract and the Liberty pins of its
top.

The engine's abstract gives VDD and VSS as the ends of the M8 and M6 straps and of the M1 and M2
rails at the west and east edges, and covers M9 with an obstruction. The M9 straps that the bumps
land on are therefore not pins in the abstract. They are in the DEF's special nets and in the GDS,
and bump connection must be taken from those. The walker's supply pins are its full M6 straps.

Spare cells and metal-only ECO
------------------------------

The 850 MHz walker and top hold spare groups (Kasolite-DTT specification,
Spare cells and metal-only ECO), and the flow writes a spare list beside each level's views
(``views/spares.csv``). The 1000 MHz levels hold none.

.. list-table:: Spare list
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - ``spare_<group>_<region>_<index>``
   * - ``kind``
     - master cell
   * - ``x_um``, ``y_um``
     - cell centre
   * - ``region``
     - walker: ``band``, ``channel_1``, ``channel_2``, ``column_3``; top: ``west_strip``,
       ``east_strip``, ``north``, ``center``, ``south``
   * - ``group``
     - group number
   * - ``clock_leaf``
     - clock net of a spare flop, a leaf that reaches ``clk`` through buffers alone
   * - ``state``
     - ``free``, or ``used`` once an input leaves its tie net or the output drives a load

A group's inputs sit on its own TIEHI and TIELO nets, and its outputs are open. Spare gates,
their tie nets and the spare flops are dont_touch in the databases, and every spare is FIRM
(FIXED in the DEF). A spare flop's D is on its group's TIELO net, its SE on ``scan_en``
behind the port buffer, and it lies in a scan chain, with any hold buffers that repair put on
its scan links. The walker's revision ``walker-leaf`` has taken six spares of channel_1.

Metal-only ECO
~~~~~~~~~~~~~~

The empty-leaf revision of the 850 MHz walker (``make -f eco/walker_leaf.mk route final``) is
the procedure for the next fix of a spare level:

1. Start from the signed routed database and DEF of the level and its spare list. Patch the
   RTL and synthesize it with the released settings.
2. Take the changed registers' fan-in cones from the new netlist and map each cell onto a
   spare kind (``eco/spare_map.py``). A cell whose function no kind has becomes a kind and an
   inverter, or inverters, AND gates and an OR gate. Each gate goes onto one of the free
   spares of its kind nearest to the point between its inputs and loads, counted round the
   macros and their halo, because a wire below V3 cannot cross a macro. Do not load a net on a
   port's path (from an input port, or to an output port, through buffers and inverters):
   take an existing copy off the path, through a spare inverter where only the inverse is
   there, since a new load moves a port arc of the views that the top was signed with.
3. In the signed database, connect the chosen spares, cut their tie connections, move the
   changed register's data pin to the new net, and tie off the inputs of gates that no
   longer drive anything (``eco/metal_patch.tcl``). Release the taken spares and their tie
   nets from dont_touch for the edit alone. Write the patched DEF and the list of changed
   nets: new nets, nets that gain a pin, and nets that lose one.
4. Route in a scratch session read from the patched DEF (a database read back from its own
   file stops the router), in which every net not on the list is special with its wires as
   special shapes of the same size, on M2 and M3 alone (``eco/metal_route.tcl``). A net that
   only gains a pin keeps its wiring and gets a short branch from the new pin to its nearest
   M2 or M3 piece; letting the router extend such a net put new vias on its M4 and M5 wires.
   A net that loses a pin keeps its wiring above M3 and is routed again below it.
5. Splice the change's wiring into the patched DEF (``eco/def_splice.py``), read the result
   back, and check the change's nets for opens and the whole layout against the routing rules
   (``eco/metal_read.tcl``).
6. Check the result: ``make check-leaf-layers`` compares the DEF and the GDS with the base's
   layer by layer and fails on any net outside the list or any mask outside V1, M2, V2 and
   M3; sign-off's frozen check must count no cell added, removed, resized or moved and exactly
   the listed nets rerouted; equivalence with the patched RTL's synthesis must pass; and the
   revised walker's views must match the base's within 0.5 ps (``make check-leaf-views``)
   before a top is timed with them. Write the spare list again with the taken spares marked
   as used.

If a change cannot be closed on M2 and M3, V3 and M4 may be opened (``LEAF_ROUTE_TOP``), with
the reason recorded, at the cost of two more masks. The empty-leaf change alters V1, M2, V2 and M3
alone, on the 30 nets of its list (``make check-leaf-layers`` in checks_850_7, and
runs/spare_cells.rst).

Engine pin plan
---------------

Every signal pin of the west and east edges is an M4 rectangle of 0.084 by 0.024 um at the die
edge. Within a run, pins stand on every second M4 track (0.096 um). The pin placer chose the order
of the bits inside each group, so a bus is not in index order along the edge. The LEF abstract
gives the place of each bit. No pin is placed on the north edge, or on the south edge of the base
revision. ``clk`` and ``rst_n`` stand at the middle of the west edge, where the center channel
meets it. Both grades keep the released plan pin for pin. Every signal pin of engine_route_35 and
engine_1000_route_22 stands where the committed pin plan (``flow/engine/pin_plan.txt``) puts it,
and the ECO revisions differ from it only in the 66 particle-list pins.

.. list-table:: West edge, both revisions, from south to north (y in um)
   :header-rows: 1

   * - Group
     - Pins
     - From
     - To
     - Notes
   * - ``scan_en``
     - 1
     - 24.972
     - 24.972
     -
   * - ``scan_out[15:0]``
     - 16
     - 85.932
     - 87.372
     -
   * - ``scan_in[15:0]``
     - 16
     - 87.468
     - 88.908
     -
   * - ``root_*``
     - 35
     - 93.036
     - 132.876
     - ``root_data[31]`` (zero) alone at 93.036, the rest from 129.708
   * - ``rst_n``, ``clk``
     - 2
     - 136.140
     - 136.332
     - in that order
   * - ``fill_*``
     - 140
     - 139.020
     - 198.924
     - 125 pins up to 150.924, then ``fill_data[127:113]`` (zero) from 195.756
   * - AHB-Lite, ``hclk``, ``hresetn``
     - 88
     - 202.956
     - 268.140
     - 72 pins up to 209.772, then ``hwdata[25:16]``, ``htrans[0]``, ``hsize`` and ``haddr[1:0]`` (unread) from 266.700

.. list-table:: East edge, base revision, from south to north (y in um)
   :header-rows: 1

   * - Group
     - Pins
     - From
     - To
     - Notes
   * - ``pp_*``
     - 66
     - 15.756
     - 75.276
     - spread over the south end, ``pp_valid`` and ``pp_ready`` at 71.340 and 71.436
   * - ``cc_data[255:128]``
     - 128
     - 81.420
     - 93.612
     - walkers 4 to 7, in index order from south to north
   * - ``cc_ready``
     - 1
     - 93.708
     - 93.708
     -
   * - ``cc_valid``
     - 1
     - 169.548
     - 169.548
     -
   * - ``cc_data[127:0]``
     - 128
     - 251.628
     - 263.820
     - walkers 0 to 3

Revisions
~~~~~~~~~

The two revisions differ only in the 66 particle-list pins. In the ECO revision they stand on the
south edge from x = 510.204 to 542.316 um, as M5 rectangles of 0.024 by 0.084 um. They are ten M5
tracks (0.48 um) apart, and a little more (0.576 to 0.768 um) where a pin keeps two tracks clear of
an M5 supply strap. They keep the base's order, so the pins that run from south to north along the
east edge of the base run from west to east along the south edge, from ``pp_data[41]`` to
``pp_data[0]``, with ``pp_valid`` and ``pp_ready`` at 521.964 and 522.444 um. The other 556 signal
pins and the supply pins are in the same places in both DEF files. The sign-off of the ECO
revision holds every pin and the pin order to the base's, except ``pp_*`` and ``cc_data[128]``.
``cc_data[128]`` keeps its place, but it is now the southernmost pin of the east edge, so its
neighbour along the edge is the corner.

Walker pins
-----------

The walkers stand in two rows of four. The top row (``u_walker_0`` to ``u_walker_3``) is placed
unmirrored at y = 140.94 um, and the bottom row (``u_walker_4`` to ``u_walker_7``) is mirrored
about the x axis at y = 19.71 um, so every walker's inner edge faces the center channel between
y = 130.95 and 140.94 um. The columns start at x = 19.44, 148.176, 276.912 and 405.648 um, and
walkers c and c + 4 stand in one column. The walker's pins are M5 rectangles of 0.024 by 0.084 um,
on every second M5 track (0.096 um) within a run. In the engine a pin stands at its column's x plus
the x in the table below. The inner edge lies at y = 130.95 um in the bottom row and 140.94 um in
the top row, and the outer edge at y = 19.71 and 252.18 um. These figures are of the 850 MHz
walker. The 1000 MHz walker is 111.78 um deep, so its bottom row stands at y = 19.17 um and its
top row's outer edge at 252.72 um. It has the same pin groups on the same edges, and its own LEF
abstract gives the place of each pin.

.. list-table:: Walker pins, x from the walker's west edge (um)
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - From
     - To
   * - inner
     - ``fill_data[126:113]`` (zero)
     - 14
     - 17.292
     - 18.540
   * - inner
     - ``clk``, ``rst``
     - 2
     - 61.356
     - 61.452
   * - inner
     - ``fill_valid``, ``fill_index``, ``fill_data[112:0]``, ``fill_data[127]``
     - 124
     - 67.404
     - 79.212
   * - inner
     - ``root_*``, ``cfg_*``, ``busy``, ``ev_*``, ``scan_*``
     - 83
     - 96.012
     - 117.516
   * - outer
     - ``cc_*``
     - 33
     - 45.804
     - 59.436
   * - outer
     - ``pp_*``
     - 66
     - 59.532
     - 71.244

The walker's port budgets are its outside shares of the 1.176 ns period, counted from the mean
clock arrival at the walker's registers. The engine drives the inner-edge inputs from the stages
and copies of the walker's column in the center channel, and the list ready inputs from the room of
the list stages beside the walker's outer edge.

.. list-table:: Walker port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Outside share
   * - ``rst``, ``fill_*``, ``root_valid``, ``root_data``, ``cfg_*`` (inputs)
     - func
     - 60% (705.6 ps)
   * - ``root_ready``, ``busy``, ``ev_*`` (outputs)
     - func
     - 60% (705.6 ps)
   * - ``cc_valid``, ``cc_data``, ``pp_valid``, ``pp_data`` (outputs)
     - func
     - 60% (705.6 ps)
   * - ``cc_ready``, ``pp_ready`` (inputs)
     - func
     - 40% (470.4 ps)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 40% (470.4 ps)
   * - every port
     - shift
     - 40% of 10 ns

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 1.176 ns
     - func
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - func
   * - ``scan_clk``
     - ``clk`` and ``hclk``
     - 10 ns
     - shift

Every clock carries 35 ps of setup and 8 ps of hold uncertainty, with 5% on-chip variation on
cells and nets. ``clk`` and ``hclk`` are asynchronous, and the block's constraints bound the
crossings between them inside the block to one core period. The chip needs no timing between the
two clocks at this block's ports. ``rst_n`` is bounded to one core period from the port, without
clock latency and without a hold check, because it is asserted asynchronously and enters the reset
synchronizer.

A port budget is the share of the period outside the engine, as input or output delay, counted
from the mean clock arrival at the registers next to the ports of that clock. The minimum delay at
every port is 0. Outputs are timed into 10 fF.

.. list-table:: Engine port budgets, mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Base
     - ECO
   * - ``fill_valid``, ``fill_last``, ``fill_index``, ``fill_data``
     - clk
     - 40% (470.4 ps)
     - 50% (588.0 ps)
   * - ``fill_ready``
     - clk
     - 40% (470.4 ps)
     - 40%
   * - ``root_valid``, ``root_last``, ``root_data``, ``root_ready``
     - clk
     - 45% (529.2 ps)
     - 45%
   * - ``cc_valid``, ``cc_data``, ``cc_ready``
     - clk
     - 40% (470.4 ps)
     - 40%
   * - ``pp_valid``, ``pp_data``
     - clk
     - 45% (529.2 ps)
     - 55% (646.8 ps)
   * - ``pp_ready``
     - clk
     - 45% (529.2 ps)
     - 45%
   * - AHB-Lite inputs with ``hresetn``, and outputs
     - hclk
     - 50% (1,250 ps)
     - 50%
   * - ``scan_in``
     - clk
     - 40% (470.4 ps)
     - 40%
   * - ``scan_out``
     - hclk
     - 40% (1,000 ps)
     - 40%

In mode ``shift`` every timed port has 40% of the 10 ns tester period outside the engine.
``cc_ready``, ``pp_ready`` and ``scan_in`` are the only inputs that are not registered next to their
pins. Each ready input reaches only the output buffer of two records beside its list's pins, which
it pops, and its budget covers that path.
``scan_in`` runs through repeaters to the walkers' scan inputs, up to 523 um from the west
edge, and the timer keeps the walkers' checks on that path with ``scan_en`` at 0, so its 40% budget
holds in mode ``func`` too.

Clock insertion
~~~~~~~~~~~~~~~

The mean arrival below is that of sign-off in run engine_signoff_10, on the engine_route_35
database, over the registers next to the ports (804 for ``clk``, 116 for ``hclk`` and 871 for
``scan_clk``). It is the reference of the port budgets. The register arrivals and the skew come
from the flat check in run engine_flat_10, which times each walker instance from its own netlist
and parasitics. The flat check of the ECO revision (engine_eco_flat_5) gives the same arrivals at
the top's registers, and the walkers' registers within 0.2 ps of these.

.. list-table:: Clock arrival from the port (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at port registers
     - Top registers
     - Walker registers
     - Skew
   * - ``clk``
     - SS
     - 445.5
     - 438.6 to 524.0
     - 469.2 to 498.4
     - 85.4
   * - ``clk``
     - TT
     - 348.7
     - 340.6 to 418.7
     - 370.0 to 391.6
     - 78.1
   * - ``clk``
     - FF
     - 297.7
     - 289.3 to 362.7
     - 315.5 to 333.9
     - 73.4
   * - ``hclk``
     - SS
     - 409.3
     - 430.8 to 439.4
     -
     - 8.6
   * - ``hclk``
     - TT
     - 311.6
     - 327.3 to 334.8
     -
     - 7.5
   * - ``hclk``
     - FF
     - 257.8
     - 270.4 to 277.3
     -
     - 7.0
   * - ``scan_clk``
     - SS
     - 445.0
     - 430.8 to 524.0
     - 469.2 to 498.4
     - 93.2
   * - ``scan_clk``
     - TT
     - 348.2
     - 327.3 to 418.7
     - 370.0 to 391.6
     - 91.4
   * - ``scan_clk``
     - FF
     - 297.1
     - 270.4 to 362.7
     - 315.5 to 333.9
     - 92.3

The bars are 595 ps of insertion and 100 ps of skew in both modes, flat across the hierarchy at
every corner, and the flat check passes them. The ``hclk`` tree feeds only the west
strip and is padded to the ``clk`` registers, so that the scan chains' crossing into ``hclk``
registers holds in shift mode.

The two timers do not count arrival alike. Sign-off's mean at the ``hclk`` port registers lies below
the flat check's earliest ``hclk`` register at every corner. The port budgets follow sign-off's
figure, and the insertion and skew bars the flat check's.

Inside the walker the mean clock arrival is 196.8, 147.6 and 120.5 ps at SS, TT and FF, with
23.6 ps of skew (run walker_signoff_10). By the walker flow's own final figures the register clock
pins lie 203.3 to 227.4 ps from the walker's ``clk`` pin at SS (walker_spare_route_2). The engine's
trunk reaches the walker clock pins at 259.4 to 263.4 ps at SS (mean 261.5 ps) by the layout timer
in run engine_route_35. The same timer puts the top's ``clk`` registers at 421.1 to 500.7 ps and
its ``hclk`` registers at 432.6 to 440.9 ps at SS.

Sign-off timing
~~~~~~~~~~~~~~~

Sign-off times the engine with the walkers' Liberty views, in both modes at the three corners. The
base revision's figures come from run engine_signoff_10 and the ECO revision's from run
engine_eco_signoff_7. Both runs end in SIGNOFF PASS.

.. list-table:: Worst slack in sign-off (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, base
     - Hold, base
     - Setup, ECO
     - Hold, ECO
   * - func
     - SS
     - 87.6
     - 23.9
     - 87.8
     - 23.9
   * - func
     - TT
     - 222.1
     - 14.6
     - 222.5
     - 14.6
   * - func
     - FF
     - 289.4
     - 8.9
     - 291.1
     - 8.9
   * - shift
     - SS
     - 5,219.9
     - 23.9
     - 5,222.9
     - 23.9
   * - shift
     - TT
     - 5,457.5
     - 14.6
     - 5,458.7
     - 14.6
   * - shift
     - FF
     - 5,584.4
     - 8.9
     - 5,584.9
     - 8.9

In the base revision the worst setup path of mode ``func`` runs from ``scan_in[15]`` to the scan
input of ``u_walker_7`` at every corner. In the ECO revision it runs from ``fill_index[1]`` into the
fill input register at SS, and from ``scan_in[15]`` to ``u_walker_7`` at TT and FF. The flat check
in run engine_flat_10 passes both modes at every corner, with 101.9 ps of setup slack at SS in mode
``func`` and 8.9 ps of hold slack at FF in both modes as its worst figures. The flat check of the
ECO revision (engine_eco_flat_5) gives 83.8 ps and 8.9 ps.

The ``engine-leaf`` and ``engine-eco-leaf`` revisions, which hold the same tops with the revised
walker, passed sign-off in runs engine_leaf_signoff_7 and engine_eco_leaf_signoff_8 with the same
worst slacks as their tops. Their flat checks (engine_leaf_flat_4, engine_eco_leaf_flat_5) give
102.7 and 82.8 ps of setup slack at SS and 8.9 ps of hold slack at FF.

Crosstalk estimate
~~~~~~~~~~~~~~~~~~

Sign-off times the top by plain tables and does not judge crosstalk. The layout tool also reads
every routed top with crosstalk terms, in which a net whose neighbours switch within its timing
window gets a later late edge and an earlier early one. The figures below are that estimate, and
not sign-off figures. The plain-table figure of the same reading is given in brackets. The
release aims at positive slack with the terms for setup at SS in mode ``func`` and for hold at SS
and FF in both modes, with every crossing within its bound of one core period (Kasolite-DTT
specification, Signal integrity of the top).

.. list-table:: Worst slack with the crosstalk terms, layout tool's estimate (ps)
   :header-rows: 1

   * - Reading
     - engine_route_35
     - engine_eco_route_18
     - engine_1000_route_22
     - engine_1000_eco_route_16
   * - setup SS ``func``, ``clk``
     - +1.9 (+103.8)
     - +1.4 (+85.6)
     - -119.1 (+48.2)
     - -119.2 (+8.3)
   * - crossings SS (``path delay``)
     - +155.6 (+539.2)
     - +155.6 (+539.2)
     - +66.2 (+380.6)
     - +66.2 (+380.6)
   * - hold SS ``func``, ``clk``
     - +18.3 (+24.1)
     - +18.3 (+24.1)
     - +14.4 (+20.9)
     - +14.4 (+20.9)
   * - hold FF ``func``, ``clk``
     - +3.9 (+9.0)
     - +3.9 (+9.0)
     - +2.8 (+7.3)
     - +2.8 (+7.3)
   * - hold SS ``shift``
     - +18.6 (+24.1)
     - +18.6 (+24.1)
     - +14.8 (+20.9)
     - +14.8 (+20.9)
   * - hold FF ``shift``
     - +4.2 (+9.0)
     - +4.2 (+9.0)
     - -13.2 (+7.3)
     - -13.2 (+7.3)

At each grade the ``-leaf`` revisions hold the same tops and give the same worst figures. Both
850 MHz revisions meet every target, and their closest reading is setup at SS, with 1.9 ps in hand
on the base and 1.4 ps on the ECO revision.

Every 1000 MHz revision misses the target on setup at SS and on hold in mode ``shift`` at FF, and
these misses are open items of the release (README, Open items). In ``engine_1000`` setup misses
on 738 paths (engine_1000_route_22), mostly inside the particle merge, from the walkers'
``cc_data`` outputs into the lane stages beside them, and from the cell-cell output buffer to the
``cc_data`` pins. The worst runs from that buffer to ``cc_data[132]`` (-119.1 ps, and +151.3 ps by
plain tables). Hold in mode ``shift`` at FF misses on seven paths, six from the scan inputs
``scan_in[2]`` to ``scan_in[5]``, ``scan_in[12]`` and ``scan_in[13]`` to their walkers' scan inputs
and one from ``root_valid`` into the root dispatch. The worst is ``scan_in[12]`` into
``u_walker_6`` (-13.2 ps, and +107.6 ps by plain tables).

In ``engine_1000-eco`` setup misses on 801 paths (engine_1000_eco_route_16). The worst is the
base's path to ``cc_data[132]`` (-119.2 ps), and 62 of the paths end at the moved particle-list
pins, the worst at ``pp_data[3]`` (-93.4 ps, and +20.4 ps by plain tables). Hold in mode ``shift``
at FF misses on the same seven paths as in the base, by 13.2 ps at worst on ``scan_in[12]``. A
chip-level noise analysis should read these nets, and the 66 particle-list port nets of the ECO
revisions.

Scan
----

The engine has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` in both grades. Chains 2c
and 2c + 1 pass through walker c (``u_walker_c``). Each scan input drives its walker's scan input
directly, through repeaters and no register, because the walker's pins must match the RTL with
``scan_en`` at 0. The chain passes two of the walker's four chains and ends in a segment of top
registers, ``clk`` registers first and ``hclk`` registers last, so it crosses from ``clk`` to
``hclk`` once, at its end, and never back. A buffer drives each ``scan_out`` pin.

.. list-table:: Chain order
   :header-rows: 1

   * - Chain
     - Order from the scan input
   * - 2c
     - ``scan_in[2c]``, walker ``scan_in[0]`` to ``scan_out[0]``, walker ``scan_in[1]`` to ``scan_out[1]``, top segment, ``scan_out[2c]``
   * - 2c + 1
     - ``scan_in[2c+1]``, walker ``scan_in[2]`` to ``scan_out[2]``, walker ``scan_in[3]`` to ``scan_out[3]``, top segment, ``scan_out[2c+1]``

.. list-table:: Chain lengths at 850 MHz (registers)
   :header-rows: 1

   * - Chain
     - Walker chains
     - ``clk`` segment
     - ``hclk`` segment
     - Total
   * - 0
     - 1,311 + 1,300
     - 706
     - 9
     - 3,326
   * - 1
     - 1,305 + 1,298
     - 703
     - 10
     - 3,316
   * - 2
     - 1,311 + 1,300
     - 704
     - 9
     - 3,324
   * - 3
     - 1,305 + 1,298
     - 705
     - 10
     - 3,318
   * - 4
     - 1,311 + 1,300
     - 702
     - 9
     - 3,322
   * - 5
     - 1,305 + 1,298
     - 703
     - 10
     - 3,316
   * - 6
     - 1,311 + 1,300
     - 712
     - 9
     - 3,332
   * - 7
     - 1,305 + 1,298
     - 699
     - 10
     - 3,312
   * - 8
     - 1,311 + 1,300
     - 720
     - 10
     - 3,341
   * - 9
     - 1,305 + 1,298
     - 706
     - 10
     - 3,319
   * - 10
     - 1,311 + 1,300
     - 705
     - 10
     - 3,326
   * - 11
     - 1,305 + 1,298
     - 702
     - 10
     - 3,315
   * - 12
     - 1,311 + 1,300
     - 706
     - 10
     - 3,327
   * - 13
     - 1,305 + 1,298
     - 704
     - 10
     - 3,317
   * - 14
     - 1,311 + 1,300
     - 703
     - 10
     - 3,324
   * - 15
     - 1,305 + 1,298
     - 709
     - 10
     - 3,322

.. list-table:: Chain lengths at 1000 MHz (registers)
   :header-rows: 1

   * - Chains
     - Walker chains
     - ``clk`` segment
     - ``hclk`` segment
     - Total
   * - 2, 4, 6
     - 1,296 + 1,297
     - 699
     - 9
     - 3,301
   * - 0
     - 1,296 + 1,297
     - 700
     - 9
     - 3,302
   * - 1, 5, 7, 8, 10, 11, 13, 14
     - 1,296 + 1,297
     - 699
     - 10
     - 3,302
   * - 3, 9, 12, 15
     - 1,296 + 1,297
     - 700
     - 10
     - 3,303

The 850 MHz top holds 11,289 ``clk`` and 156 ``hclk`` scan registers, 11,445 in all, of which
100 are its spare flops, and its walker 5,214, of which 28 are spares. The 1000 MHz top holds
11,189 ``clk`` and 156 ``hclk`` scan registers, 11,345 in all, and its walker 5,186. The two flops
of the core reset synchronizer, which ``rst_n`` clears and sets asynchronously, are left out of the
chains. The top segments were traced through the final netlists of engine_route_35, whose ECO
revision keeps its chains, and engine_1000_route_22, and the walker chains are those of the
walkers' scan checks. The scan shift check passes every chain at these lengths on the four
850 MHz engine revisions (checks_850_7) and on ``engine_1000`` (checks_1000_3).

In shift mode ``scan_en``, ``rst_n`` and ``hresetn`` are held at 1, and one tester clock of 10 ns
drives both ``clk`` and ``hclk``. A load of the longest chain takes 3,341 shift cycles (33.41 us)
at 850 MHz and 3,303 shift cycles (33.03 us) at 1000 MHz. In mode ``func`` ``scan_en`` must be 0.

Supplies and bumps
------------------

The supplies are VDD and VSS. The top's grid has M8 horizontal and M9 vertical straps for power
only, 1.6 um wide, with each net at an 8 um pitch (VDD at 6 + 8k um and VSS at 2 + 8k um from the
die's south-west corner). M7 straps of 0.544 um at 10.8 um per net run over the walkers and in the
channels, and M5 and M6 straps at 5.4 um carry the supply down to the rails. The walker's supply
pins are its M6 straps.

The IR-drop analysis assumes a bump array of 40 um pitch with 16 um pads, VDD and VSS alternating
in both directions, centred on the die. It has 14 columns and 7 rows, 49 bumps of each net, with
centres at x = 12.16 + 40i um and y = 16.08 + 40j um, and a VDD bump at the south-west corner
(i = j = 0). Each bump is modelled as four source points along each of the two M9 straps of its
net under its pad, 392 points for each net. The chip's bump array must line up with the M9 straps
in the same way, or the analysis must be run again on its own points.

The static drop of 3% per rail is split as 0.75% inside a walker and 2.25% at the top, since the
two add. Both analyses are static at TT (0.70 V) with ideal supplies, the engine's at the 392 source
points of each net and the walker's on its 21 M6 supply pins, so the drop in the bumps, the package
and the chip's own grid is not included.

.. list-table:: Static IR drop at TT
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Worst place
     - Limit
     - Run
   * - engine top
     - VDD
     - 2.16% (15.1 mV)
     - ``u_walker_4`` at (78.894, 75.513) um
     - 2.25%
     - engine_signoff_10
   * - engine top
     - VSS
     - 1.70% (11.9 mV)
     - ``u_walker_7`` at (465.102, 75.897) um
     - 2.25%
     - engine_signoff_10
   * - walker
     - VDD
     - 0.27% (1.92 mV)
     - ``clkbuf_1_0__f_clk`` at (67.014, 68.85) um
     - 0.75%
     - walker_signoff_10
   * - walker
     - VSS
     - 0.25% (1.72 mV)
     - ``clkbuf_1_0__f_clk`` at (67.014, 68.58) um
     - 0.75%
     - walker_signoff_10

Added together, the worst figures of the two levels give 2.44% on VDD (2.164% and 0.274%) and
1.94% on VSS (1.695% and 0.246%), against 3%. The ECO revision's sign-off (engine_eco_signoff_7)
gives the same drops at the same places.

Power
-----

Power is taken at TT on the engine testbench's workload, in mode ``func`` with ``clk`` at 1.176 ns
and ``hclk`` at 2.5 ns. The activity comes from a simulation without cell delays, so glitch power is
left out. The engine's sign-off counts each walker with the 33.87 mW of the walker's own run
(walker_signoff_10), and the walker's activity is taken over the sustained window of that run
(1,200.4 to 20,310.4 ns), in which every context is busy.

.. list-table:: Power at TT, workload
   :header-rows: 1

   * - Figure
     - Engine (mW)
     - Walker (mW)
   * - total
     - 277.6
     - 33.9
   * - macros
     - 270.9 (eight walkers)
     - 27.2 (five SRAMs)
   * - clock
     - 2.9
     - 1.8
   * - sequential
     - 1.7
     - 3.1
   * - combinational
     - 2.1
     - 1.8
   * - run
     - engine_signoff_10
     - walker_signoff_10

The engine's own logic draws 6.7 mW, and the rest is the walkers, of which four fifths is their
SRAM macros. The ECO revision draws 277.6 mW as well (engine_eco_signoff_7). The macros have
typical-only views, and their power is only what those views and the stated 3.5 mW for each
``fakeram_256x128`` and 1.0 mW for each ``fakeram7_256x32`` give. Every
figure that rests on them is therefore an estimate: the walker's and the engine's power, the IR
drop at both levels, and the macros' timing at SS and FF, which uses the typical view with 10%
derate in place of the usual 5%.

1000 MHz grade
--------------

The 1000 MHz grade is delivered as the same hard block, with the same outline, both pin
plans, port names, scan chain order, supplies and bump array, timed for a 1.000 ns core clock at
SS. ``make views-grade GRADE=1000`` (or ``make views`` for both grades) writes its views to the
folders of the 850 MHz grade with ``_1000`` appended to the level: ``build/walker_1000``,
``build/engine_1000`` and ``build/engine_1000_eco``. The views of each mode are read with
``CORE_PERIOD_PS=1000`` in the environment, which the constraints take for the core period;
without it they time the 850 MHz grade. The port budgets are the same shares of the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1000 MHz
   * - walker outline
     - 118.908 by 111.24 um
     - 118.908 by 111.78 um
   * - walker power at TT in the workload window
     - 33.9 mW (walker_signoff_10)
     - 39.7 mW (walker_1000_signoff_4)
   * - M7 straps
     - 0.544 um at 10.8 um
     - 0.544 um at 5.4 um

The chip's grid joins the engine on M8 and M9 as in the 850 MHz grade. Inside the block,
the 1000 MHz grade carries twice as many M7 straps, so that only 80% of the M7 tracks over
the walkers are left to signals.

``engine_1000`` passed sign-off in run engine_1000_signoff_10, on engine_1000_route_22, and its
flat check in engine_1000_flat_8. ``engine_1000-eco`` passed sign-off in run
engine_1000_eco_signoff_7, on engine_1000_eco_route_16, and its flat check in
engine_1000_eco_flat_5.

.. list-table:: 1000 MHz tops, sign-off and flat check
   :header-rows: 1

   * - Figure
     - ``engine_1000``
     - ``engine_1000-eco``
   * - setup slack, ``func``, SS (ps)
     - +28.0
     - +39.3
   * - hold slack, ``func`` and ``shift``, FF (ps)
     - +7.3
     - +7.3
   * - setup slack, ``shift``, SS (ps)
     - +5,077.2
     - +5,074.5
   * - power at TT (mW)
     - 327.0
     - 327.1
   * - static IR drop, VDD
     - 1.85%
     - 1.85%
   * - cells changed by the ECO, sign-off's count
     - (none)
     - 1.08%
   * - flat setup at SS / hold at FF (ps)
     - +9.4 / +7.3 (engine_1000_flat_8)
     - +9.9 / +7.3 (engine_1000_eco_flat_5)
   * - flat clock insertion at SS, TT, FF (ps)
     - 512.7, 411.2, 356.8
     - 512.7, 411.2, 356.9
   * - flat clock skew, ``func``, at SS, TT, FF (ps)
     - 72.8, 64.3, 59.3
     - 72.9, 64.3, 59.3

The ``-leaf`` revisions, which hold the same tops with the revised walker, passed sign-off in runs
engine_1000_leaf_signoff_4 and engine_1000_eco_leaf_signoff_4 with the same worst slacks as their
tops. Their flat checks (engine_1000_leaf_flat_4, engine_1000_eco_leaf_flat_4) give 8.6 and 9.9 ps
of setup slack at SS and 7.3 ps of hold slack at FF.

In mode ``shift`` the flat skew of every revision of this grade is 85.5 to 85.6 ps at SS, 88.2 ps
at TT and 91.3 ps at FF, within 9 ps of the 100 ps limit at FF, so a chip-level tree that adds skew
at the engine's ``clk`` pin must allow for it. The layout tool's own figures of the final stage of
each layout follow.

.. list-table:: 1000 MHz tops, layout tool's figures (ps)
   :header-rows: 1

   * - Figure
     - engine_1000_route_22
     - engine_1000_eco_route_16
   * - worst setup slack, ``func``, SS
     - 11.5
     - 22.3
   * - worst hold slack, ``func``, SS
     - 20.9
     - 20.9
   * - worst setup slack, ``func``, FF
     - 210.8
     - 191.0
   * - worst hold slack, ``func``, FF
     - 7.3
     - 7.3
   * - worst setup slack, ``shift``, SS
     - 5,009.0
     - 5,009.0
   * - worst hold slack, ``shift``, FF
     - 7.3
     - 7.3
   * - clock arrival at the walker clock pins, SS
     - 290.8 to 292.6
     - 290.8 to 292.6
   * - clock arrival at the top's ``clk`` registers, SS
     - 428.2 to 483.1
     - 428.2 to 483.2
   * - clock arrival at the top's ``hclk`` registers, SS
     - 427.7 to 438.3
     - 427.7 to 438.3

The base top of this grade holds 51,650 cells, 25.2% of them SLVT (engine_1000_route_22). Its ECO
revision moves the same 66 pins, and as at 850 MHz the ECO moves the port buffers, and the buffers
that feed them, beside the new pins. At this grade the ECO's repair runs without the crosstalk
terms. A logic cell or register that drives a moved chain from more than 20 um away does so through
a new ``BUFx4f_ASAP7_75t_SL`` placed beside itself (``eco_driver_<n>``), so that the long net to
the chain is driven by a strong buffer and not by the logic cell. The 850 MHz ECO adds no such
buffers.

In engine_1000_eco_route_16 the ECO added 61 driver buffers, 37.1 to 78.8 um from their chains,
and four repair rounds left the port paths at +22.3 ps of setup and +48.5 ps of hold slack by the
layout tool's timing. By its own count it added 79 cells, resized 327 and moved 34, which is 440
of the base's 51,650 cells (0.85%). Sign-off (engine_1000_eco_signoff_7) found the revision's
logic, ports, clock tree and outline unchanged from the base's. It counted 79 cells added, 327
resized and 152 moved, 1.08% of the revision's 51,729 cells, against a limit of 3%. The revision
holds 25.5% SLVT cells. The crosstalk estimate of both revisions is given under Crosstalk estimate
above.
