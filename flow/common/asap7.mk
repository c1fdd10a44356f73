# ASAP7 KIT FILES
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Cell libraries of one corner and threshold: $(call cell_libs,CORNER,VT)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz

# Synthesis maps to LVT and RVT, and SLVT is left for timing repair.
SYNTH_VTS := LVT RVT
LAYOUT_VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(2),$(call cell_libs,$(1),$(vt)))

# Cells kept out of every netlist: the kit's weakest sizes, latches, and flops without a scan twin.
# Clock gates stay free, because the RTL instantiates them through its wrapper.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# MEMORY MACROS
macro_lef = $(LEF_DIR)/$(1).lef
macro_lib = $(LIB_DIR)/$(1).lib

# LAYOUT STREAM
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The memories are the kit's abstracts and have no layout.
GDS_ALLOW_EMPTY := fake.*
