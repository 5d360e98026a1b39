Kasolite-DTT integration notes
==============================

The engine is delivered as one hard block, ``dtt_engine``, with its eight walkers placed
inside it. The accelerator carries four engines, each feeding a cell-cell pipeline and a
particle-particle pipeline. The ports, registers and phases are specified in the
Kasolite-DTT interface document, and the function and the physical plan in the
Kasolite-DTT specification.

Views
-----

``make`` builds every view from a clean checkout, for both revisions. Built files are
never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Engine
     - Walker
   * - GDS
     - ``build/engine/6_final.gds``
     - ``build/walker/6_final.gds``
   * - LEF abstract
     - ``build/engine/views/dtt_engine.lef``
     - ``build/walker/views/dtt_walker.lef``
   * - Liberty, slow, typical and fast
     - ``build/engine/views/dtt_engine_{slow,typical,fast}.lib``
     - ``build/walker/views/dtt_walker_{slow,typical,fast}.lib``
   * - netlist
     - ``build/engine/views/dtt_engine.v``
     - ``build/walker/views/dtt_walker.v``
   * - SPEF
     - ``build/engine/views/dtt_engine_{slow,typical,fast}.spef``
     - ``build/walker/views/dtt_walker_{slow,typical,fast}.spef``
   * - SDC, by mode
     - ``constraints/engine.sdc``, ``constraints/engine_shift.sdc``
     - ``constraints/walker.sdc``, ``constraints/walker_shift.sdc``

The Liberty views are written one corner to a session, from constraints without a
driving cell, so that each view carries its own corner's clock-to-output.

Connecting the engine
---------------------

- ``clk`` and ``hclk`` are asynchronous. Nothing but the engine's own synchronizers
  crosses between them, so the chip needs no timing between the two clocks at this
  block's ports.
- ``rst_n`` is asserted asynchronously and must be held for at least 4 ``clk`` cycles
  and 3 ``hclk`` cycles with both clocks running. ``hresetn`` is the AHB bus reset and
  must be released synchronously to ``hclk``.
- The streaming ports are registered at the pins, except the ready inputs of the two
  list outputs. The port budgets (the share of the period outside the engine, counted
  from the mean clock arrival at the engine's registers) are the specification's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside share
   * - node fill
     - west
     - clk
     - 40%
   * - root pair
     - west
     - clk
     - 45%
   * - cell-cell list
     - east
     - clk
     - 40%
   * - particle list
     - east, south end
     - clk
     - 45%
   * - AHB-Lite
     - west
     - hclk
     - 50%
   * - scan
     - west
     - scan clock
     - 40% of 10 ns

- In shift mode one 10 ns tester clock drives both ``clk`` and ``hclk``, with
  ``scan_en`` at 1 and both resets inactive. Each of the sixteen chains ends in ``hclk``
  registers.
- Supplies are VDD and VSS on the M8 and M9 straps. The bump plan assumed for the
  IR-drop analysis is a 40 um array with VDD and VSS alternating.

Revisions
---------

Two revisions are delivered. The base revision keeps today's pin plan. The ECO revision,
which waits for the chip owner's approval of the new chip floorplan, raises the node-fill
input delay to 50% and the particle-list output delay to 55%, and moves the 66
particle-list pins to the eastern half of the south edge. It is a script on the base database,
with the clock tree frozen, and is proved equivalent to the frozen RTL.
