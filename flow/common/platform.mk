# ASAP7 views for both levels, slow corner first

PLATFORM     := asap7
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := L R SL
VT_NAME_L    := LVT
VT_NAME_R    := RVT
VT_NAME_SL   := SLVT

vt_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_$(1)_nldm_220123.lib)

MACRO_NAMES  := fakeram_256x128 fakeram7_256x32
MACRO_LIBS   := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

export SLOW_LIB_FILES    := $(call vt_libs,SS) $(MACRO_LIBS)
export TYPICAL_LIB_FILES := $(call vt_libs,TT) $(MACRO_LIBS)
export FAST_LIB_FILES    := $(call vt_libs,FF) $(MACRO_LIBS)
export TECH_LEF          := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF            := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS   := $(MACRO_LEFS)
export PLATFORM_DIR

# cells that synthesis and repair leave alone: the stock congestion list, scan and clock-gate cells
# (added by their own steps), and flops that have no scan twin
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*

# repair may resize the scan flops and clock gates that are already placed
export LAYOUT_DONT_USE := $(filter-out SDF* ICG*,$(DONT_USE_CELLS))
