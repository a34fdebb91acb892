# Zone trigger engine implementation

BUILD ?= build
include tools/tools.mk

# Grades: one layout signs off at 137.5 MHz and at 160 MHz. Placement and routing close it at the
# faster grade's clk_smp period. Synthesis keeps the released grade's period, whose netlist sized
# the outline at RTL freeze.
FLOW_PERIOD ?= 6.25
SYNTH_PERIOD ?= 7.272
export CLK_SMP_PERIOD := $(FLOW_PERIOD)

LANE_RTL ?= rtl/zone_lane.v rtl/lane_encoder.v rtl/sram_1p_256x64.v rtl/clock_gate.v
LANE_SDC := constraints/zone_lane.sdc
LANE := $(BUILD)/zone_lane
LANE_FLOW := flow/common.tcl flow/zone_lane/setup.tcl $(LANE_SDC)
LANE_VIEWS := $(LANE)/zone_lane.lef $(LANE)/zone_lane_slow.lib $(LANE)/zone_lane_typ.lib $(LANE)/zone_lane_fast.lib
LANE_LAYOUT := $(LANE)/layout
LANE_LAYOUT_VIEWS := $(LANE)/zone_lane.lef $(LANE_LAYOUT)/zone_lane_slow.lib $(LANE_LAYOUT)/zone_lane_typ.lib \
  $(LANE_LAYOUT)/zone_lane_fast.lib

TOP_RTL ?= $(filter-out rtl/lane_encoder.v rtl/sram_1p_256x64.v,$(sort $(wildcard rtl/*.v)))
TOP_SDC := constraints/zone_trigger.sdc
TOP := $(BUILD)/zone_trigger
TOP_FLOW := flow/common.tcl flow/zone_trigger/setup.tcl $(TOP_SDC)

.PHONY: all lane lane-synth lane-floorplan lane-place lane-trial lane-picture lane-drc lane-early lane-views
.PHONY: lane-clock lane-route lane-final lane-gds lane-signoff
.PHONY: top top-synth top-floorplan top-place top-picture clean FORCE
.PHONY: top-clock top-repair top-groute top-route top-final top-gds top-final-picture

all: lane top

lane: lane-place lane-picture lane-gds lane-views

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-place: $(LANE)/place.odb
lane-trial: $(LANE)/groute.odb
lane-picture: $(LANE)/place.png
lane-drc: $(LANE)/drc/summary.txt
lane-early: $(LANE)/place.def
	$(EARLY) signoff/zone_lane.toml --early $(LANE)/place.def
lane-views: $(LANE_VIEWS) $(LANE_LAYOUT_VIEWS)
lane-clock: $(LANE)/clock.odb
lane-route: $(LANE)/route.odb
lane-final: $(LANE)/final.odb
lane-gds: $(LANE)/final.gds

# Sign the routed lane off in full, from its files in BUILD
lane-signoff: $(BUILD)/signoff/zone_lane/report.json
	@grep -q '^SIGNOFF PASS' $(BUILD)/signoff/zone_lane.log

top: top-place top-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png
top-clock: $(TOP)/clock.odb
top-repair: $(TOP)/repair.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-final-picture: $(TOP)/final.png

# Stage settings for the lane
$(LANE)/%: export DESIGN := zone_lane
$(LANE)/%: export LEVEL_DIR := $(LANE)
$(LANE)/%: export SDC_FILE := $(LANE_SDC)
$(LANE)/%: export MACRO_LEFS := $(LANE_SRAM_LEF)
$(LANE)/%: export MACRO_LIBS := $(LANE_SRAM_LIB)
$(LANE)/%: export BLACK_BOXES :=
$(LANE)/%: export FAST_LIBS := $(CELL_LIB_fast) $(LANE_SRAM_LIB_fast)

# Stage settings for the top, with the lane as a black box
$(TOP)/%: export DESIGN := zone_trigger
$(TOP)/%: export LEVEL_DIR := $(TOP)
$(TOP)/%: export SDC_FILE := $(TOP_SDC)
$(TOP)/%: export MACRO_LEFS := $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef
$(TOP)/%: export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib
$(TOP)/%: export BLACK_BOXES := zone_lane
$(TOP)/%: export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE_LAYOUT)/zone_lane_fast.lib

# Run a stage script of flow/ with its log under the target's build folder
define pnr_stage
	$(PNR) -log $(@D)/logs/$(1).log $(2) > /dev/null || { tail -20 $(@D)/logs/$(1).log; exit 1; }
endef

# Write the hash of a stage's inputs, and touch the stamp only when it changes
define stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(1) > $@.new && echo '$(2) clk_smp $(CLK_SMP_PERIOD) ns' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Kit views that a stream of either level reads
STREAM_VIEWS := flow/stream_gds.py $(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/sg13g2.map $(CELL_GDS)

# Synthesize the lane with its four macros
$(LANE)/synth.inputs: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(CELL_LIB) $(LANE_SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LANE_RTL) synthesis at $(SYNTH_PERIOD) ns,)

$(LANE)/synth.v: $(LANE)/synth.inputs
	CLK_SMP_PERIOD=$(SYNTH_PERIOD) RTL_FILES="$(LANE_RTL)" $(SYNTHESIZE) > $(LANE)/logs/synth.log 2>&1 || { tail -20 $(LANE)/logs/synth.log; exit 1; }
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

# Build the register tree and the macros' early branch, and repair setup and hold at both corners
$(LANE)/clock.inputs: $(LANE)/place.odb $(LANE_FLOW) flow/zone_lane/corners.tcl flow/zone_lane/clock.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/clock.odb: $(LANE)/clock.inputs
	$(call pnr_stage,clock,flow/zone_lane/clock.tcl)
	@grep "^tree\|^offset\|^hold\|^timing clock \|^area" $(LANE)/logs/clock.log

# Route globally, repair, protect against antennas and route in detail
$(LANE)/route.inputs: $(LANE)/clock.odb $(LANE_FLOW) flow/zone_lane/corners.tcl flow/zone_lane/route_final.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/route.odb: $(LANE)/route.inputs
	$(call pnr_stage,route,flow/zone_lane/route_final.tcl)
	@grep "^antenna\|^route\|^timing groute" $(LANE)/logs/route.log

# Fill, check, save the final database and time its extracted wires
$(LANE)/final.inputs: $(LANE)/route.odb $(LANE_FLOW) flow/zone_lane/corners.tcl flow/zone_lane/finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef $(LANE)/final_timing.spef \
  $(LANE)/final_timing_slow.spef $(LANE)/final_timing_fast.spef &: $(LANE)/final.inputs
	$(call pnr_stage,final,flow/zone_lane/finish.tcl)
	@grep "^timing final \|^tree\|^offset\|^hold\|^checks\|^area" $(LANE)/logs/final.log

# Stream the final lane with its cells and macros
$(LANE)/gds.inputs: $(LANE)/final.def $(STREAM_VIEWS) $(LANE_SRAM_LEF) $(LANE_SRAM_GDS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/final.gds: $(LANE)/gds.inputs
	$(STREAM) -rd def=$(LANE)/final.def -rd out=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(LANE_SRAM_LEF)" -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(LANE_SRAM_GDS)" > $(LANE)/logs/final_stream.log 2>&1 \
	  || { tail -5 $(LANE)/logs/final_stream.log; exit 1; }
	@grep "^stream" $(LANE)/logs/final_stream.log

# Draw the placed lane
$(LANE)/picture.inputs: $(LANE)/place.def flow/picture.tcl $(TECH_LEF) $(CELL_LEF) $(LANE_SRAM_LEF) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/place.png: $(LANE)/picture.inputs
	$(PICTURE) -log $(LANE)/logs/picture.log flow/picture.tcl > /dev/null

# Leave the neighbours' driver out of the views' constraints, since the timing model would count it
# into every arc
$(LANE)/views_sdc.inputs: $(LANE_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/views.sdc: $(LANE)/views_sdc.inputs
	grep -v '^set_driving_cell' $(LANE_SDC) > $@

# Write the lane's abstract and one timing view a corner from the routed lane, each corner in a session
# of its own on the final stage's wires of that corner. The typical corner reads the extraction unscaled.
LANE_SPEF_slow := $(LANE)/final_timing_slow.spef
LANE_SPEF_typ := $(LANE)/final_timing.spef
LANE_SPEF_fast := $(LANE)/final_timing_fast.spef

$(LANE)/views.inputs: $(LANE)/final.odb $(LANE)/final_timing.spef $(LANE)/views.sdc flow/common.tcl flow/zone_lane/abstract.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

# Write one corner's view: corner and SPEF
define lane_view
	CORNER=$(1) CELL_LIB=$(CELL_LIB_$(1)) MACRO_LIBS=$(LANE_SRAM_LIB_$(1)) SDC_FILE=$(LANE)/views.sdc SPEF_FILE=$(2) \
	  VIEW_DIR=$(@D) $(call pnr_stage,views_$(1),flow/zone_lane/abstract.tcl)
endef

$(LANE)/zone_lane_slow.lib $(LANE)/zone_lane.lef &: $(LANE)/views.inputs
	LEF_FILE=$(LANE)/zone_lane.lef $(call lane_view,slow,$(LANE_SPEF_slow))

$(LANE)/zone_lane_%.lib: $(LANE)/views.inputs
	$(call lane_view,$*,$(LANE_SPEF_$*))

# The top's synthesis and layout stages read these views on the nominal wires, because the released
# layouts were made against them and must rebuild byte for byte, while sign-off and the hand-off read
# the scaled views above.
$(LANE_LAYOUT)/views.inputs: $(LANE)/final.odb $(LANE)/final.spef $(LANE)/views.sdc flow/common.tcl flow/zone_lane/abstract.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE_LAYOUT)/zone_lane_%.lib: $(LANE_LAYOUT)/views.inputs
	$(call lane_view,$*,$(LANE)/final.spef)

# Synthesize the top around the lane's slow view and the record SRAMs
$(TOP)/synth.inputs: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(CELL_LIB) $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib FORCE
	$(call stamp,$(filter-out FORCE,$^),$(TOP_RTL) synthesis at $(SYNTH_PERIOD) ns,)

$(TOP)/synth.v: $(TOP)/synth.inputs
	CLK_SMP_PERIOD=$(SYNTH_PERIOD) RTL_FILES="$(TOP_RTL)" $(SYNTHESIZE) > $(TOP)/logs/synth.log 2>&1 || { tail -20 $(TOP)/logs/synth.log; exit 1; }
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
  $(LANE_LAYOUT)/zone_lane_slow.lib FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.inputs
	$(call pnr_stage,place,flow/zone_trigger/place.tcl)
	@grep "^timing\|^area\|^utilization\|^chain\|^scan_en\|^record" $(TOP)/logs/place.log

# Draw the placed top
$(TOP)/picture.inputs: $(TOP)/place.def flow/picture.tcl $(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/place.png: $(TOP)/picture.inputs
	$(PICTURE) -log $(TOP)/logs/picture.log flow/picture.tcl > /dev/null

# Build the clk_smp trunk to the lane pins and leaf points, the clk_disp trunk to its sinks, the leaf
# trees and the clk_cfg and clk_disp trees, each padded to the arrival at the lane registers that the
# lane's views give
TOP_BACK := $(TOP_FLOW) flow/zone_trigger/corners.tcl $(LANE_LAYOUT_VIEWS) $(TOP_SRAM_LIB_fast)

$(TOP)/clock.inputs: $(TOP)/place.odb $(TOP_BACK) flow/zone_trigger/clock.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/clock.odb $(TOP)/clock.def &: $(TOP)/clock.inputs
	$(call pnr_stage,clock,flow/zone_trigger/clock.tcl)
	@grep "^trunk: clk_disp\|^tree: lane\|^tree: round 2\|^arrivals clock: lane\|^utilization" $(TOP)/logs/clock.log

# Repair setup and hold at both corners after the tree, and hold in shift
$(TOP)/repair.inputs: $(TOP)/clock.odb $(TOP_BACK) flow/zone_trigger/repair.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/repair.odb $(TOP)/repair.def &: $(TOP)/repair.inputs
	$(call pnr_stage,repair,flow/zone_trigger/repair.tcl)
	@grep "^repair\|^timing repair\|^hold\|^utilization" $(TOP)/logs/repair.log

# Put the antenna diodes beside the lanes and route globally
$(TOP)/groute.inputs: $(TOP)/repair.odb $(TOP_BACK) flow/zone_trigger/groute.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/groute.odb $(TOP)/groute.def &: $(TOP)/groute.inputs
	$(call pnr_stage,groute,flow/zone_trigger/groute.tcl)
	@grep -A12 "Final congestion report" $(TOP)/logs/groute.log | grep "^Layer\|^Total"
	@grep "^antenna\|^timing groute\|^arrivals groute: lane" $(TOP)/logs/groute.log

# Route in detail, and repair setup and hold on the extracted wires
$(TOP)/route.inputs: $(TOP)/groute.odb $(TOP_BACK) flow/zone_trigger/route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/route.odb $(TOP)/route.def &: $(TOP)/route.inputs
	$(call pnr_stage,route,flow/zone_trigger/route.tcl)
	@grep "^route" $(TOP)/logs/route.log

# Fill, check, time the extracted wires and write the final views
$(TOP)/final.inputs: $(TOP)/route.odb $(TOP_BACK) flow/zone_trigger/finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.inputs
	$(call pnr_stage,final,flow/zone_trigger/finish.tcl)
	@grep "^checks\|^timing final\|^arrivals final: lane\|^utilization" $(TOP)/logs/final.log

# Stream the final top with the layouts of its cells, record SRAMs and lanes
$(TOP)/gds.inputs: $(TOP)/final.def $(STREAM_VIEWS) $(TOP_SRAM_LEF) $(TOP_SRAM_GDS) $(LANE)/zone_lane.lef $(LANE)/final.gds FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/final.gds: $(TOP)/gds.inputs
	$(STREAM) -rd def=$(TOP)/final.def -rd out=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(TOP_SRAM_GDS) $(LANE)/final.gds" \
	  > $(TOP)/logs/final_stream.log 2>&1 || { tail -5 $(TOP)/logs/final_stream.log; exit 1; }
	@grep "^stream" $(TOP)/logs/final_stream.log

# Draw the routed top
$(TOP)/final_picture.inputs: $(TOP)/final.def flow/zone_trigger/picture.tcl $(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEF) \
  $(LANE)/zone_lane.lef FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/final.png: $(TOP)/final_picture.inputs
	$(PICTURE) -log $(TOP)/logs/final_picture.log flow/zone_trigger/picture.tcl > /dev/null

# Stream the filled trial with its cells and macros, and run the kit's rule deck on it
$(LANE)/groute_gds.inputs: $(LANE)/groute.def $(STREAM_VIEWS) $(LANE_SRAM_LEF) $(LANE_SRAM_GDS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/groute.gds: $(LANE)/groute_gds.inputs
	$(STREAM) -rd def=$(LANE)/groute.def -rd out=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(LANE_SRAM_LEF)" -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(LANE_SRAM_GDS)" > $(LANE)/logs/stream.log 2>&1

# The SRAM's own layout puts Metal1 pin shapes off the 5 nm grid, in any orientation. The stamp stays
# outside drc/, which each run clears.
$(LANE)/drc.inputs: $(LANE)/groute.gds flow/drc_summary.py FORCE
	$(call stamp,$(filter-out FORCE,$^),metal1_pin_Offgrid)

$(LANE)/drc/summary.txt: $(LANE)/drc.inputs
	rm -rf $(LANE)/drc && mkdir -p $(LANE)/drc
	$(DRC) --path=$(LANE)/groute.gds --topcell=zone_lane --run_dir=$(LANE)/drc --mp=$(THREADS) --no_density --disable_extra_rules \
	  > $(LANE)/logs/drc.log 2>&1 || echo "drc: the rule deck found violations"
	$(PYTHON_EXE) flow/drc_summary.py $(LANE)/drc $(LANE)/groute.gds.macros $(LANE)/logs/drc_summary.txt metal1_pin_Offgrid > $@

clean:
	rm -rf $(LANE) $(TOP)

FORCE:

-include tests/ci.mk
-include tests/checks.mk

.DELETE_ON_ERROR:

# Draw the routed top for the README, which commits the picture
.PHONY: picture
picture: $(TOP)/final.def flow/readme_picture.tcl
	PICTURE_FILE=doc/zone_trigger.png DESIGN=zone_trigger LEVEL_DIR=$(TOP) MACRO_LEFS="$(TOP_SRAM_LEF) $(LANE)/zone_lane.lef" \
	  $(PICTURE) -log $(TOP)/logs/readme_picture.log flow/readme_picture.tcl > /dev/null

-include handoff.mk
-include eco.mk
-include eco2.mk
-include eco3.mk
-include eco4.mk
