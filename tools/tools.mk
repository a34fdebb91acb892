# Tool commands and kit views

THREADS ?= 8
export THREADS

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

# Layout views and cell Liberty from the flow's platform, which sign-off reads too. SRAM Liberty
# from the kit's release, whose views give A_DOUT a load limit of 0.064 pF where the platform's
# copy gives 6.4e-14 pF.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export DRC_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

LANE_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
LANE_SRAM_LEF := $(PLATFORM_DIR)/lef/$(LANE_SRAM).lef
LANE_SRAM_LIB := $(KIT_VIEWS)/sg13g2_sram/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
LANE_SRAM_GDS := $(PLATFORM_DIR)/gds/$(LANE_SRAM).gds

# The platform has no views of the record SRAM, so they come from the kit
TOP_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SRAM_LEF := $(KIT_VIEWS)/sg13g2_sram/lef/$(TOP_SRAM).lef
TOP_SRAM_LIB := $(KIT_VIEWS)/sg13g2_sram/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
TOP_SRAM_LIB_slow := $(TOP_SRAM_LIB)
TOP_SRAM_LIB_typ := $(KIT_VIEWS)/sg13g2_sram/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
TOP_SRAM_LIB_fast := $(KIT_VIEWS)/sg13g2_sram/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
TOP_SRAM_GDS := $(KIT_VIEWS)/sg13g2_sram/gds/$(TOP_SRAM).gds

# Corners of the partition views
CELL_LIB_slow := $(CELL_LIB)
CELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LANE_SRAM_LIB_slow := $(LANE_SRAM_LIB)
LANE_SRAM_LIB_typ := $(KIT_VIEWS)/sg13g2_sram/lib/$(LANE_SRAM)_typ_1p20V_25C.lib
LANE_SRAM_LIB_fast := $(KIT_VIEWS)/sg13g2_sram/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib

# Synthesis: gatesyn runs tools/synth.tcl, which takes its settings from the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Placement and routing: laypnr runs a stage script of flow/ and exits
PNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# Pictures: openroad draws a DEF without a window
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)

# GDS of a DEF with its cells, and the kit's rule deck
STREAM = $(KLAYOUT) -zz -r flow/stream_gds.py
DRC = $(PYTHON_EXE) $(DRC_DECK_DIR)/run_drc.py

# Sign-off before routing
EARLY = $(SIGNOFF) run

# Tool versions for the build record
TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1); $(shell $(LAYPNR) -version 2>&1 | head -1)
