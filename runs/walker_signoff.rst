Walker, first whole sign-off
============================

The routed walker went through ``signoff run signoff/walker.toml`` five times on
2026-12-22, each whole, on 8 cores, in 4 to 12 minutes. The layout runs between them are
described in Walker, clock tree to GDS.

First run
---------

The first run, on the 12-context RTL, failed five checks of the layout's own::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": pp_data[61], pp_data[62], pp_data[63]
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": fill_data[113], ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: fill_valid, pp_ready, root_valid
    FAIL  equiv        5 of 6 items passed
            fail macros: 2 of 599 macro inputs differ from the synthesised netlist: u_node_store.g_bank[1].u_copy_b.u_ram/clk, u_node_store.g_bank[0].u_copy_b.u_ram/clk
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 97.89 ps (at most 60), p_cc_record[26]$_DFF_P_/CLK; 30 of 4738 pins over

The constant and unread bits are the zero bits of the particle record, the root pair and
the node word (Kasolite-DTT interface, Data formats), and are listed under ``[[allow]]``
with that reason. Every input port now gets a buffer in the placement stage. The
equivalence, RTL and slew failures came from the SRAM clock hook-up (Walker, clock tree to
GDS, Clock tree). The RTL check's 228 undecided registers followed from the same gated
SRAM clocks and went with them.

Last run
--------

The last run was on the walker RTL of commit 09d834c, with the engine RTL and testbench
of the working tree after commit 5372def, and signs the walker off::

    PASS  structure    7 of 7 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  clocks       10 of 10 items passed, 231 s
    PASS  routing      6 of 6 items passed, 262 s
    PASS  drc          3 of 3 items passed, 504 s
    PASS  power        3 of 3 items passed, 525 s
    PASS  gatesim      24 of 24 items passed, 542 s
    PASS  ir           2 of 2 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 706 s
    SIGNOFF PASS walker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Last run
   * - structure
     - fail, 19 bits unlisted
     - pass
   * - electrical
     - fail, 3 bare ports
     - pass
   * - equiv, rtl
     - fail, 2 SRAM clocks gated
     - pass
   * - clocks
     - fail, 97.9 ps slew at TT
     - pass, 28.3 ps
   * - setup slack, ps
     - 144.5
     - 125.6
   * - hold slack, ps
     - 9.5
     - 9.5
   * - verdict
     - fail
     - pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack, ps
     - Hold slack, ps
     - Mean clock arrival, ps
   * - func, SS
     - 125.6
     - 23.8
     - 176.8
   * - func, TT
     - 226.7
     - 14.8
     - 130.1
   * - func, FF
     - 279.6
     - 9.5
     - 104.8
   * - shift, SS
     - 5,564.9
     - 23.8
     - 176.8
   * - shift, TT
     - 5,699.8
     - 14.8
     - 130.1
   * - shift, FF
     - 5,770.9
     - 9.5
     - 104.8

No endpoint fails, so the total negative slack is 0 in every mode and corner, by the
flow's own reports as well. The clock skew is 21.5 ps and the port skew 6.4 ps. By the
flow's reports, the register clock pins lie 182.5 to 206.2 ps from the clock port at SS,
within the 300 ps budget, and their largest slew at TT is 27.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 19,667 (5,186 registers)
   * - routed utilization, with taps
     - 56.21%
   * - SLVT share of cells
     - 6.5%
   * - router markers, deck markers
     - 0, 0 (22,433 markers of rules that stock blocks break too)
   * - wire length
     - 187,976 um, 261,136 vias
   * - power at TT, workload
     - 32.4 mW (27.1 mW in the SRAMs, 1.6 mW in the clock tree)
   * - static drop at TT
     - 0.22% (1.57 mV), against 0.75%

Rebuild and second whole run
----------------------------

The walker was built again from a clean build folder with the committed scripts
(``make walker-views walker-gds NUM_CORES=8``) after the engine's run of RTL assertions was
added. The routed DEF, the final netlist and the slow and fast views came out byte-identical
to the signed-through ones. The whole run on that database and the RTL with its assertions,
``signoff run signoff/walker.toml -j 4 --record`` at commit c78fd2e, ended::

    PASS  slack        36 of 36 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 1024 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (setup +125.6 ps, hold +9.5 ps, 19,667 cells, 33.7 mW) equal the recorded row,
so runs/signoff.csv did not change. The mutant draw was 27 of 30 over all modules and 16 of
20 in control logic, as before.

Runs between
------------

The three runs between the first and the last came before the walker was tested where it
stands in the engine testbench. Their layout, timing, logic and deck checks passed from
the second run on, and the testbench, coverage, mutants, gate simulation, power and drop
checks did not run. In the fourth the testbench was named but did not build on the walker's netlist,
since the engine then overrode ``NUM_CONTEXTS`` at each walker instance.

Not judged
----------

Sign-off has no antenna rules for the kit and no metal-fill density rule for the block.
The deck ran on 36 of the die's 144 windows of 10 um, and on the others not.
