# commands of the tools that the Makefile runs for each step

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
RUN_SYNTH     = $(SYNTH_TOOL) --run-record $(1).run.json $(SYNTH_SCRIPT)
RUN_SYNTH_REF = $(SYNTH_TOOL) ref --threads $(NUM_CORES)

# layout
LAYOUT_HOOK  := $(CURDIR)/tools/layout_hook.tcl
CROSSTALK_SCRIPT := tools/crosstalk_report.tcl
export CROSSTALK_PROCS := $(CURDIR)/tools/crosstalk.tcl
CROSSTALK_READING := tools/crosstalk_reading.tcl
ARC_DETAIL := tools/arc_detail.tcl
PORT_SESSIONS := tools/port_sessions.tcl
ENGINE_LAYOUT_HOOK := $(CURDIR)/tools/engine_hook.tcl
export WIRING_PROCS := $(CURDIR)/tools/wiring.tcl
RUN_LAYOUT    = $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit

# the tree builder spends skew on timing unless bounded, and aims its slew at the register pins
export CTS_ARGS = $(if $(CLOCK_SKEW_LIMIT),-max_skew $(CLOCK_SKEW_LIMIT)) $(if $(CLOCK_SLEW),-max_slew $(CLOCK_SLEW))

# simulation
RUN_SIM       = $(SIM_TOOL) sim

# equivalence
RUN_EQUIV     = $(EQUIV_TOOL) --config

TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version; done
