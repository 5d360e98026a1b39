Walker, clock tree to GDS
=========================

The walker was taken from the placed database through the clock tree, routing, a repair
stage on extracted wires, the final database, the GDS and its views on 2026-12-22, with
the walker RTL of commit 09d834c and the flow changes of this run in the working tree. That
RTL has ``NUM_CONTEXTS`` = 16 from its package, which gives 19,667 cells and 5,186
registers after synthesis. Every stage ran on 8 threads, and the flow from synthesis to the views
took about two minutes.

Clock tree
----------

The first tree left the SRAMs on the nearest leaf net of the register tree. Two faults
came out of that. Both copy-B node macros landed on one leaf behind a clock gate, so
their clock was gated where the RTL has it free, and sign-off's equivalence and RTL
checks failed on their clock pins. The same leaf drove 50 fF of SRAM pins besides its
registers, which took the clock-pin slew at TT to 98 ps::

    fail macros: 2 of 599 macro inputs differ from the synthesised netlist: u_node_store.g_bank[1].u_copy_b.u_ram/clk, u_node_store.g_bank[0].u_copy_b.u_ram/clk
    fail slew/func/TT: 97.89 ps (at most 60), p_cc_record[26]$_DFF_P_/CLK; 30 of 4738 pins over

Each SRAM now gets a buffer of its own, driven from the net that feeds the nearest leaf
buffer whose path to ``clk`` holds buffers alone. A buffer whose SRAM comes more than
8 ps after the registers' mean latency moves up the tree one level. At the tree stage the
SRAM clock pins come 3.7 to 6.5 ps before the mean of 208.8 ps. The leaves aim at a slew
of 35 ps at SS, since 50 ps left some register pins at 63 ps at TT once extracted.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First tree (12 contexts)
     - Final (16 contexts)
   * - mean clock arrival at SS, ps
     - 178.0
     - 176.8
   * - clock skew, ps
     - 49.9
     - 21.5
   * - largest clock-pin slew at TT, ps
     - 97.9
     - 28.3
   * - clock pins over 60 ps at TT
     - 30
     - 0

Routing and repair
------------------

Global routing ended with no overflow and 22% of the tracks in use. The tightest spot lies
over the copy-A bank-1 macro near the inner edge, under the fill pins (119% of what the
detailed router can fill, with 4.2% of the die over 100%). The first detailed route left
one marker, the M4 spacing between the two copies' SRAMs, which stood back to back with
touching obstructions. The floorplan now leaves a gap of 0.54 um between them, and the
route ends with no marker.

The repair stage on extracted wires found setup at +29.6 ps and hold at +3.8 ps and ran no
round. It was exercised once on a scratch copy with a setup target of 45 ps, where one
round added 297 hold buffers, rerouted 667 nets with no marker left, and reached +46.7 ps
of setup and +5.4 ps of hold.

Hold repair added 1,843 buffers after the tree and 656 at global routing, 2,497 in the
final netlist. Most sit on port inputs, whose minimum delay is 0 from the mean clock
arrival, and on scan links between leaves. A margin of 10 ps after the tree had cost
2,742 buffers in that stage on the 12-context netlist, against 2,087 at 3 ps, so the tree
stage keeps 3 ps and global routing none.

Utilization
-----------

The outline's width is set by the macro row at 118.908 um (117.828 um of core). Its depth
follows from the scan netlist's cell area, grown by a factor for the clock tree, repair
and hold buffers, over 56% of the core less the macros. The factor was calibrated from
the routed runs.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Growth factor
     - Core depth, um
     - Routed utilization
   * - 12 contexts
     - 1.10
     - 102.06
     - 59.61%
   * - 12 contexts
     - 1.17
     - 105.30
     - 56.07%
   * - 16 contexts
     - 1.17
     - 111.78
     - 54.82%
   * - 16 contexts
     - 1.145
     - 110.70
     - 55.37%
   * - 16 contexts, M5 straps at 2.7 um
     - 1.145
     - 110.70
     - 55.76%
   * - 16 contexts, RTL of 09d834c
     - 1.145
     - 110.16
     - 56.21%

Utilization counts standard cells with taps, clock tree and buffers, and leaves fill and
decap cells out (3,940.6 um² over 7,010.9 um²).

Supply grid
-----------

A vectorless analysis at TT (activity 0.2, 26.7 mW, the grid fed over its M6 pins) put the
worst drop at 0.75% on VDD and 0.80% on VSS, at the clock root buffer in the channel
between the copy-B macros. The M5 straps moved from a 5.4 um to a 2.7 um pitch, and the
same analysis then gave 0.37% and 0.34%. Sign-off, with the activity of the engine
testbench's workload, reads 32.4 mW and a drop of 0.22%.

Not checked
-----------

Metal fill was not added, and sign-off's density rules are off for this block. The three
SPEF views are one extraction, since the kit has one set of RC rules. The abstract
obstructs M1 to M6 over the whole outline, its pins included, and has not yet been read
by the engine's router.
