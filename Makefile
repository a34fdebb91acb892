# Zone trigger engine implementation

BUILD ?= build
include tools/tools.mk

LANE_RTL ?= rtl/zone_lane.v rtl/lane_encoder.v rtl/sram_1p_256x64.v rtl/clock_gate.v
LANE_SDC := constraints/zone_lane.sdc
LANE := $(BUILD)/zone_lane
LANE_FLOW := flow/common.tcl flow/zone_lane/setup.tcl $(LANE_SDC)
LANE_VIEWS := $(LANE)/zone_lane.lef $(LANE)/zone_lane_slow.lib $(LANE)/zone_lane_typ.lib $(LANE)/zone_lane_fast.lib

TOP_RTL ?= $(filter-out rtl/lane_encoder.v rtl/sram_1p_256x64.v,$(sort $(wildcard rtl/*.v)))
TOP_SDC := constraints/zone_trigger.sdc
TOP := $(BUILD)/zone_trigger
TOP_FLOW := flow/common.tcl flow/zone_trigger/setup.tcl $(TOP_SDC)

.PHONY: all lane lane-synth lane-floorplan lane-place lane-trial lane-picture lane-drc lane-early lane-views
.PHONY: top top-synth top-floorplan top-place top-picture clean FORCE

all: lane top

lane: lane-place lane-picture lane-views

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-place: $(LANE)/place.odb
lane-trial: $(LANE)/groute.odb
lane-picture: $(LANE)/place.png
lane-drc: $(LANE)/drc/summary.txt
lane-early: $(LANE)/place.def
	$(EARLY) signoff/zone_lane.toml --early $(LANE)/place.def
lane-views: $(LANE_VIEWS)

top: top-place top-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png

# Stage settings for the lane
$(LANE)/%: export DESIGN := zone_lane
$(LANE)/%: export LEVEL_DIR := $(LANE)
$(LANE)/%: export SDC_FILE := $(LANE_SDC)
$(LANE)/%: export MACRO_LEFS := $(LANE_SRAM_LEF)
$(LANE)/%: export MACRO_LIBS := $(LANE_SRAM_LIB)
$(LANE)/%: export BLACK_BOXES :=

# Stage settings for the top, with the lane as a black box
$(TOP)/%: export DESIGN := zone_trigger
$(TOP)/%: export LEVEL_DIR := $(TOP)
$(TOP)/%: export SDC_FILE := $(TOP_SDC)
$(TOP)/%: export MACRO_LEFS := $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef
$(TOP)/%: export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib
$(TOP)/%: export BLACK_BOXES := zone_lane

# Run a stage script of flow/ with its log under the target's build folder
define pnr_stage
	$(PNR) -log $(@D)/logs/$(1).log $(2) > /dev/null || { tail -20 $(@D)/logs/$(1).log; exit 1; }
endef

# Write the hash of a stage's inputs, and touch the stamp only when it changes
define stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(1) > $@.new && echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesize the lane with its four macros
$(LANE)/synth.inputs: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(CELL_LIB) $(LANE_SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LANE_RTL))

$(LANE)/synth.v: $(LANE)/synth.inputs
	RTL_FILES="$(LANE_RTL)" $(SYNTHESIZE) > $(LANE)/logs/synth.log 2>&1 || { tail -20 $(LANE)/logs/synth.log; exit 1; }
	@grep -A3 "^logic cells" $(LANE)/synth_cells.txt

# Build the floorplan, swap the flops for scan flops and lay the grid
$(LANE)/floorplan.inputs: $(LANE)/synth.v $(LANE_FLOW) flow/zone_lane/floorplan.tcl flow/zone_lane/power.tcl flow/scan_swap.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/floorplan.odb: $(LANE)/floorplan.inputs
	$(call pnr_stage,floorplan,flow/zone_lane/floorplan.tcl)
	@grep "^outline\|^area" $(LANE)/logs/floorplan.log

# Place with timing, stitching the chains after the first global placement
$(LANE)/place.inputs: $(LANE)/floorplan.odb $(LANE_FLOW) flow/zone_lane/place.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/place.odb $(LANE)/place.def &: $(LANE)/place.inputs
	$(call pnr_stage,place,flow/zone_lane/place.tcl)
	@grep "^timing\|^area\|^chain\|^scan_en" $(LANE)/logs/place.log

# Route the trial placement globally
$(LANE)/groute.inputs: $(LANE)/place.odb $(LANE_FLOW) flow/zone_lane/route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/groute.odb $(LANE)/groute.def &: $(LANE)/groute.inputs
	$(call pnr_stage,groute,flow/zone_lane/route.tcl)
	@grep -A9 "Final congestion report" $(LANE)/logs/groute.log | grep "^Layer\|^Total"
	@grep "^timing" $(LANE)/logs/groute.log

# Draw the placed lane
$(LANE)/place.png: $(LANE)/place.def flow/picture.tcl
	$(PICTURE) -log $(LANE)/logs/picture.log flow/picture.tcl > /dev/null

# Leave the neighbours' driver out of the views' constraints, since the timing model would count it
# into every arc
$(LANE)/views.sdc: $(LANE_SDC)
	grep -v '^set_driving_cell' $< > $@

# Write the lane's abstract and one timing view a corner, each corner in a session of its own
$(LANE)/views.inputs: $(LANE)/place.odb $(LANE)/views.sdc flow/common.tcl flow/zone_lane/abstract.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

define lane_view
	CORNER=$(1) CELL_LIB=$(CELL_LIB_$(1)) MACRO_LIBS=$(LANE_SRAM_LIB_$(1)) SDC_FILE=$(LANE)/views.sdc \
	  $(call pnr_stage,views_$(1),flow/zone_lane/abstract.tcl)
endef

$(LANE)/zone_lane_slow.lib $(LANE)/zone_lane.lef &: $(LANE)/views.inputs
	$(call lane_view,slow)

$(LANE)/zone_lane_%.lib: $(LANE)/views.inputs
	$(call lane_view,$*)

# Synthesize the top around the lane's slow view and the record SRAMs
$(TOP)/synth.inputs: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(CELL_LIB) $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib FORCE
	$(call stamp,$(filter-out FORCE,$^),$(TOP_RTL))

$(TOP)/synth.v: $(TOP)/synth.inputs
	RTL_FILES="$(TOP_RTL)" $(SYNTHESIZE) > $(TOP)/logs/synth.log 2>&1 || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	@grep -A4 "^logic cells" $(TOP)/synth_cells.txt

# Build the top's floorplan, swap its flops for scan flops and lay the grid
$(TOP)/floorplan.inputs: $(TOP)/synth.v $(TOP_FLOW) flow/zone_trigger/floorplan.tcl flow/zone_trigger/power.tcl \
  flow/scan_swap.tcl $(LANE)/zone_lane.lef $(TOP_SRAM_LEF) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call pnr_stage,floorplan,flow/zone_trigger/floorplan.tcl)
	@grep "^outline\|^area\|^utilization" $(TOP)/logs/floorplan.log

# Place the top with timing against the lanes' slow view
$(TOP)/place.inputs: $(TOP)/floorplan.odb $(TOP_FLOW) flow/zone_trigger/place.tcl flow/scan_stitch.tcl \
  $(LANE)/zone_lane_slow.lib FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.inputs
	$(call pnr_stage,place,flow/zone_trigger/place.tcl)
	@grep "^timing\|^area\|^utilization\|^chain\|^scan_en" $(TOP)/logs/place.log

# Draw the placed top
$(TOP)/place.png: $(TOP)/place.def flow/picture.tcl
	$(PICTURE) -log $(TOP)/logs/picture.log flow/picture.tcl > /dev/null

# Stream the filled trial with its cells and macros, and run the kit's rule deck on it
$(LANE)/groute.gds: $(LANE)/groute.def flow/stream_gds.py
	$(STREAM) -rd def=$< -rd out=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(LANE_SRAM_LEF)" -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(LANE_SRAM_GDS)" > $(LANE)/logs/stream.log 2>&1

# The SRAM's own layout puts Metal1 pin shapes off the 5 nm grid, in any orientation
$(LANE)/drc/summary.txt: $(LANE)/groute.gds flow/drc_summary.py
	rm -rf $(LANE)/drc && mkdir -p $(LANE)/drc
	$(DRC) --path=$< --topcell=zone_lane --run_dir=$(LANE)/drc --mp=$(THREADS) --no_density --disable_extra_rules \
	  > $(LANE)/logs/drc.log 2>&1 || echo "drc: the rule deck found violations"
	$(PYTHON_EXE) flow/drc_summary.py $(LANE)/drc $<.macros $(LANE)/logs/drc_summary.txt metal1_pin_Offgrid > $@

clean:
	rm -rf $(LANE) $(TOP)

FORCE:

-include tests/ci.mk

.DELETE_ON_ERROR:
