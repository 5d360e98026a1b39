Flat clock figures with the SRAMs, and the reset check's case warning
======================================================================

Two of the project's checks were corrected after release 1.0. The flat timing check now
reports the clock pins of the 40 SRAMs beside the registers, and the four-state reset check
now shows why its one case warning is harmless. Both were run on 2026-12-23 from the work
tree on the 850 MHz databases, at 4 threads.

Flat clock figures
------------------

The engine holds its 40 SRAMs inside the walkers, four 256x128 node memories and one 256x32
stack memory in each. Their clock pins hang on the register tree, and the bars of 595 ps
insertion and 100 ps skew are measured flat across the hierarchy at every corner
(Kasolite-DTT specification, Clock, power, test and Vt). The check is meant to time the
registers and to leave the macros out.

It never left them out. The timer lists an SRAM among the registers, because its Liberty
cell has setup and hold checks on ``clk``, and the filter that was to drop it asked for the
macro property, which is set only from a LEF. The flat session reads no LEF, so the filter
passed every pin. The old figures therefore held the 40 SRAM clock pins (49,676 pins of
``clk``, of which 41,528 in the walkers), while the note at the end of the report said that
the macros' clock pins were left out. The result would have changed without notice the day
a LEF was read into the session.

The session now finds the SRAMs by the memory group of their Liberty cell and reports
their clock arrivals on their own lines, one for each clock. The registers are counted
without them. The script counts the same memory instances in the netlists (the top's own
and each block's times its instances) and gives each figure twice, for the registers alone
and for the registers with the SRAM clock pins. In mode ``func`` both are held to the bars,
so the check fails when either misses. The figure with the SRAMs is the one the bars speak
of, and the one of the registers alone shows at once which of the two populations caused a
miss. The check also fails when the link finds another number of SRAMs than the netlists
hold, when an SRAM clock pin has no clock, and when a clock's SRAM line is missing from the
session's log or cannot be read.

Sign-off's netlists and parasitics of both levels (build/signoff/walker and
build/signoff/engine) were not on the machine, so ``make check-flat-timing`` stopped on the
missing files and failed, as it must. The check was run instead on the routed layout builds
of the signed 850 MHz databases, whose one extraction serves all three corners::

    python3 scripts/flat_timing.py --top dtt_engine \
        --top-netlist build/engine/6_final.v --top-spef build/engine/6_final.spef \
        --block dtt_walker --block-netlist build/walker/6_final.v --block-spef build/walker/6_final.spef \
        --mode func=constraints/engine.sdc --mode shift=constraints/engine_shift.sdc \
        --layout "$RUN_LAYOUT" --work build/checks_review/after

The Liberty lists and ``CORE_PERIOD_PS`` were exported as make exports them, and
``RUN_LAYOUT`` is the layout command of the tools' make include at 4 threads. Both
versions of the check pass. Setup and hold are unchanged (+70.1 ps setup at SS, +7.7 ps
hold at FF). The new report's lines for ``clk`` at SS read::

    mode   corner   clock     registers  SRAMs  insertion (ps)  insertion with SRAMs (ps)  skew (ps)  skew with SRAMs (ps)  top (ps)        dtt_walker (ps)  SRAMs (ps)      result
    func   slow     clk       49636      40     472.1           472.1                      47.3       47.3                  424.8 to 472.1  428.8 to 458.2   435.6 to 446.3  pass
    note: limits 595 ps insertion and 100 ps skew in mode func, held by the registers alone and by the registers with the SRAM clock pins
    PASS

.. list-table:: ``clk`` in mode ``func`` on the layout builds
   :header-rows: 1

   * - Corner
     - Before, pins
     - Before, insertion / skew (ps)
     - After, registers + SRAMs
     - After, insertion (ps)
     - After, skew (ps)
     - SRAM clock pins (ps)
   * - SS
     - 49,676
     - 472.1 / 47.3
     - 49,636 + 40
     - 472.1, with SRAMs 472.1
     - 47.3, with SRAMs 47.3
     - 435.6 to 446.3
   * - TT
     - 49,676
     - 364.4 / 39.4
     - 49,636 + 40
     - 364.4, with SRAMs 364.4
     - 39.4, with SRAMs 39.4
     - 336.9 to 346.4
   * - FF
     - 49,676
     - 310.3 / 40.8
     - 49,636 + 40
     - 310.3, with SRAMs 310.3
     - 40.8, with SRAMs 40.8
     - 282.9 to 292.3

The SRAM clock pins land inside the spread of the walkers' registers at every corner, so
the SRAMs change no figure. The same holds in mode ``shift``, where ``scan_clk`` reaches all
40 SRAMs and the figures are only reported. Because the released check used the same
session script, the figures of run engine_flat_5 held the SRAMs as well.

The check was then given bad inputs at SS. Each session log was altered by a wrapper that
stood in for the layout command and passed the session's output through sed.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Input
     - Result
   * - skew bar lowered to 45 ps in a copy of the targets
     - FAIL, ``clk`` misses with 47.3 ps in both figures
   * - the ``clk`` SRAM line taken out of the log
     - FAIL, no SRAM figures for ``clk``, only 0 of 40 SRAM clock pins have a clock arrival
   * - the latest ``clk`` SRAM arrival set to 610 ps in the log
     - FAIL, with SRAMs 610.0 ps insertion and 185.2 ps skew, the registers alone pass
   * - the ``clk`` SRAM line cut short after its pin count
     - FAIL, unreadable SRAM line for ``clk``
   * - ``make check-flat-timing`` without sign-off's files
     - FAIL, the eight missing netlists and parasitics are named

Four-state reset check
----------------------

``make check-xprop`` simulates the engine's RTL from an unknown start, asserts ``rst_n``
and ``hresetn`` together, releases them at 6.350 ns after 5 ``clk`` edges, and samples the
control outputs on every falling edge after that. It passed, with a note of one violation
warning from the unique case at line 62 of ``dtt_core_control``, for which the log gives no
time.

The case selects on ``phase``, a 3-bit enumeration of five states whose register has a
synchronous reset only. The register therefore holds no value until the first ``clk`` edge,
at 0.588 ns, although the core reset is asserted from 0.1 ns on. The combinational block
runs once at time zero, finds ``phase`` unknown and matches no item. A run that was ended
1 ps after the start still gave the warning, and the simulator's case checks raised to
errors reported nothing, because they raise a known value outside the items but not an
unknown selector. The warning therefore comes from time zero, 6.350 ns before the release.

It is harmless. The first of the five ``clk`` edges in reset loads ``UNCONFIGURED``, and
after that every value of ``phase_next`` is one of the five states, so the selector is never
unknown or out of range again. Until 0.588 ns ``run_start``, ``roots_allowed`` and
``status`` are unknown and the configuration clock gate passes an unknown edge. The
registers it clocks (``cfg_theta_inv2`` and ``cfg_p2p_threshold``) have no reset and are
unknown until the first run loads them in any case. All registered outputs of the block are
reset at that same edge. No fix in the RTL is needed.

The testbench now samples ``phase`` after the release like the outputs, and the script
reports when it first became known. A ``phase`` unknown after the release fails the check.
The rerun (``make check-xprop CHECKS_DIR=build/checks_review/xprop_ckdir``, 4 threads)
reads::

    core phase             499      0        0              -                   pass
    note: rst_n and hresetn asserted together from an unknown start and released at 6.350 ns, after 5 clk edges; sampled on every falling edge after that
    note: the core control's phase, which its unique case selects on, known from 0.588 ns, 5.762 ns before the release
    PASS

.. list-table:: Reset check before and after
   :header-rows: 1

   * - Item
     - Before
     - After
   * - signals sampled after the release
     - 11
     - 12, with ``phase``
   * - violation warnings
     - 1
     - 1
   * - ``phase`` known from
     - not reported
     - 0.588 ns
   * - result
     - PASS
     - PASS

As a bad input, a copy of the testbench forced ``phase`` unknown for 0.5 ns, 20 ns after the
release. The check failed with ``phase`` and ``root_ready`` unknown in 501 of 518 samples
from 27.048 ns on and an unknown ``STATUS`` read, and the simulator gave three violation
warnings.

What went unchecked
-------------------

The flat check was not run on sign-off's netlists and parasitics, which were missing, so
its figures come from the layout's single extraction and differ from those of run
engine_flat_5 (488.1 ps insertion and 42.6 ps skew at SS). The arrival at an SRAM clock pin
is the latest over the clocks that reach it, as at the registers, which is exact only while
one clock reaches each pin in a mode. The reset check samples ``phase`` because the core
control holds the only unique case of the RTL. A new unique or priority case would again
show only as a timeless note.
