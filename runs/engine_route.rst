Engine, synthesis on the real walker to first sign-off
======================================================

The engine was taken from synthesis to a routed database on the routed walker's views
(``build/walker/views``, from the walker layout that its own sign-off passed, GDS
``d58e2cdf``) on 2026-12-23, with the engine RTL of the working tree after commit 5372def.
That RTL changed twice during the day, and the last netlist has 20,843 cells and 8,304
registers, of which 3,968 are the entries of the last particle merge stage. The stages ran
on 4 or 8 threads, and placement through the clock tree takes about five minutes.

Synthesis
---------

Synthesis now reads the walker's slow Liberty view after the SRAM views. The walker is
then a library cell, with its pins and arcs, and the netlist instantiates it without the
parameter that the layout tool refused before. The view's content is part of the
synthesis stamp, so a new walker view runs synthesis again.

Clock tree
----------

The walker's own insertion is read from its slow view, as the mean of the
``min_clock_tree_path`` and ``max_clock_tree_path`` tables at the slew that its clock pins
see. That gives 160.9 ps, where the configuration held 300 ps. The walker's sign-off
measures a mean register arrival of 176.8 ps at SS from its port, behind the port's
driving cell, which agrees.

The registers' tree could not meet the lower target. In LVT it reached the registers at
465 to 495 ps, 70 ps after the walkers' registers. Estimating the clock wires on M5, as the
walker does, made the tree deeper (20 levels, 565 to 584 ps). SLVT buffers brought it to
367 to 400 ps on the first netlist, and to 429 to 459 ps on the last one, whose 8,148 clock
sinks fill all three horizontal channels. No setting of the tree builder that was tried
(root buffer, cluster size and diameter, skew bound) brought that under 410 ps, so the
registers are not padded, and the report states their offset instead.

.. list-table::
   :header-rows: 1

   * - Tree (slow corner, placement estimate)
     - Walker pins, ps
     - Registers, ps
     - Offset from the walkers' registers, ps
   * - LVT, insertion 300 ps (before)
     - 249.2
     - 465.1 to 495.1
     - 85.0
   * - SLVT, first netlist
     - 247.4
     - 367.5 to 399.8
     - 40.9
   * - SLVT, last netlist
     - 253.4
     - 429.6 to 458.9
     - 44.6

A trunk with twice the width and spacing reached the walkers' pins at 186 to 191 ps, and
was then padded to 238 ps to meet the registers. That variant's detailed route failed
(see Routing), so the trunk is back at the default rule and at 253.4 ps, 3.4 ps over the
250 ps budget.

Shift mode
----------

In shift mode one tester clock enters at both clock ports. The ``hclk`` tree reaches its
156 registers at 70 to 84 ps, and the port budgets of the shift constraints count from
the mean arrival at all registers, which the ``clk`` registers set. Timing both modes in
one session (``flow/engine/modes.tcl``) showed where that bites::

    shift_slow: hold -293.3 ps, 50 violating endpoints
      32 hrdata[*]   16 scan_out[*]   1 hreadyout   1 hresp

The AHB outputs and the chain ends are real shift paths, since each chain ends on ``hclk``
registers. Delaying them by buffers conflicts with their functional budget, because
``scan_out`` leaves through the clock crossing's 1,176 ps bound with a 40% output delay:
on the first tree the hold buffers took ``scan_out[13]`` to -185.8 ps of setup. The
``hclk`` tree is now padded at its root to the ``clk`` registers' mean (431.1 ps against
450.1 ps), with SLVT pads so that both trees move alike across corners. With LVT pads the
padded tree came 85 ps early at FF.

The request bundle and request level that the fabric link sends to the core link are not
shift paths. ``scan_en`` = 1 selects SI on every scan flop, so their D pins are not
sampled in shift. With LVT pads they missed hold by 55.7 ps at FF
(``u_fabric_link.request_bundle[28]`` to ``u_core_link.request[28]``). The shift
constraints carry a hold false path from those registers to those D pins, and
``make engine-shift-proof`` proves it on the final netlist: every endpoint is a scan flop
whose SE pin is driven from ``scan_en`` through buffers alone, and whose Liberty next
state does not depend on D while SE is 1. It proved 39 endpoints, and was seen to fail on
three bad inputs: a netlist with one SE pin taken from ``scan_in[0]``, a copy of the
constraints with ``scan_en`` held at 0, and a Liberty file whose next state reads D.

Because the flow loaded the shift constraints after their own scenes existed only once
the order was fixed, the first two-mode repair saw the shift ports with no clock latency
and inserted 8,122 hold buffers. The shift scenes are now defined before the constraints
are read.

Scan order and hold
-------------------

Hold repair after the tree added 5,398 buffers. The largest group was the scan links of
the last particle merge stage, whose entries sit behind their own clock gates: a link
from ``g_entry[60]`` to ``g_entry[12]`` of stage 6 saw 63 ps of skew. The stitch now keeps
the flops behind one clock gate together, which cut the hold endpoints from 2,435 to
1,067 and the hold buffers to 3,085.

Routing
-------

The first route, on the 8,304-register netlist with the old scan order and LVT pads,
closed with no marker but read -512.6 ps of setup once extracted, on the fill broadcast's
path from ``middle_beat[93]`` to ``g_column[3].column_beat[93]``, where two BUFx3 cells
drove 51.5 and 47.6 fF of wire at 251 and 441 ps. Every later route at a placement density
of 0.55 left the center channel over the third column too full::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 161% near (383.0, 128.8) um
    [WARNING DRT-9910] 1759 violations are left after 5 rounds; this call does not close the route.
    [ERROR RCX-0577] 476 faults of the layout; no parasitics are kept.

Of the 1,759 markers 85% lay between x = 320 and 400 um in the center channel, where the
read multiplexer of the last particle merge stage (62 entries of 64 bits) stood, with 1,563
slew buffers and 628 rebuffers of repair. The wide trunk was not the cause: without it the
route left 1,757 markers in the same place, and a second detailed route on that database
went down to 756 and no further. Fencing that stage's registers into the east strip and
the south channel took placement to -952.6 ps, and a soft blockage at 40% over the center
channel to -678 ps with 1,547 gcell edges over at placement, so both were dropped. A
placement density of 0.35 spreads the stage along the channel, and the route then closes
with no marker.

The lower density costs clock latency: the registers' tree reaches them at 476 to 503 ps,
against 430 to 459 ps at 0.55, and the padded trunk stays at 243 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Setup at global route, ps
     - Router markers
     - Extracted setup, ps
   * - first route
     - 0.55
     - -314.8
     - 0
     - -512.6
   * - wide trunk
     - 0.55
     - -201.8
     - 1,759
     - not extracted
   * - default trunk
     - 0.55
     - -202.2
     - 1,757
     - not extracted
   * - final
     - 0.35
     - -169.4
     - 0
     - -89.0

Repair on extracted wires
-------------------------

The repair stage found -89.0 ps of setup and -3.3 ps of hold on the extracted route. Its
first round rerouted 886 nets and reached -87.8 ps and +4.3 ps, and two more rounds gained
nothing. The setup that is left is the scan inputs to the eastern walkers (``scan_in[14]``
to ``u_walker_7``, -84.7 ps at SS after extraction), which run some 520 um from the west
edge to the walkers' inner-edge pins with a 40% input budget counted from the registers'
mean arrival of 501 ps.

Sign-off
--------

The first whole ``signoff run signoff/engine.toml`` ran on that database on 4 cores in
about 47 minutes, with the walker's own run at PASS on the same GDS. Every timing,
layout and deck check passed, and four failed::

    PASS  slack        39 of 39 items passed, 253 s
    PASS  clocks       13 of 13 items passed, 574 s
    PASS  ir           2 of 2 items passed, 736 s
    PASS  drc          3 of 3 items passed, 2775 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  structure    4 of 6 items passed, 36 s
    FAIL  crossings    1 of 2 items passed, 150 s
    FAIL  electrical   12 of 13 items passed, 252 s
            fail port_buffers: 17 ports meet logic with no buffer or pad between: fill_valid, haddr[10], haddr[11], haddr[2], haddr[3] and 12 more
    ERROR record       0 of 1 items passed, 0 s

Sign-off reads setup at +19.7 ps (SS) and hold at +9.3 ps (FF) where the layout's own timer
read -87.8 ps and +4.3 ps. The drop is 2.15% against 2.25%, power 274.9 mW at TT (269.9 mW
of it in the walkers' own runs), and the mean clock arrival 478.1 ps at SS with 44.3 ps of
skew. DRC ran on 308 of 1,540 windows.

The zero bits and the crossing entries were listed afterwards, and ``scan_out`` is budgeted
against ``hclk``. A run of ``--only structure,crossings`` on the same database then passed
the crossings and showed that the 38 unread inputs are the node's and root pair's zero
bits and the AHB inputs that no register reads. The shift proof passed on the final
netlist (39 endpoints).

After the sign-off
------------------

The placement stage now buffers every input, as the walker's does. The flow with that
change and the ``scan_out`` budget was run once to GDS in a scratch folder: it routed
with no marker, and the repair stage ended at -139.1 ps (SS) and +3.3 ps, on
``scan_in[15]`` to ``u_walker_7``, with the trunk padded to 284 ps once extracted (the
placement estimate had it under 250 ps). That database was not signed off, and the one in
``build/engine`` predates both changes.

Not run or not checked here: flat timing across the hierarchy (run by the project's check),
the engine's views against its layout, and a recorded run.
