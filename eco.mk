# Functional ECO 1 of the top: patched copies, synthesis and the edit of the released routed top

ECO := $(BUILD)/zone_trigger_eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.v model/*.py tb/*.sv tb/models/*.v) $(shell find tests/cases -type f))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO)/synth.v

# Copy the released sources and apply the patches, each exactly
$(ECO)/src.inputs: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_SRC)/applied: $(ECO)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(ECO_RTL): $(ECO_SRC)/applied

# Synthesize the patched top with the released settings
$(ECO)/%: export DESIGN := zone_trigger
$(ECO)/%: export LEVEL_DIR := $(ECO)
$(ECO)/%: export SDC_FILE := $(TOP_SDC)
$(ECO)/%: export MACRO_LEFS := $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef
$(ECO)/%: export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib
$(ECO)/%: export BLACK_BOXES := zone_lane
$(ECO)/%: export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE_LAYOUT)/zone_lane_fast.lib

$(ECO)/synth.inputs: $(ECO_SRC)/applied $(ECO_RTL) $(TOP_SDC) tools/synth.tcl $(CELL_LIB) $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib FORCE
	$(call stamp,$(filter-out FORCE $(ECO_SRC)/applied,$^),$(TOP_RTL) synthesis at $(SYNTH_PERIOD) ns,)

$(ECO)/synth.v: $(ECO)/synth.inputs
	CLK_SMP_PERIOD=$(SYNTH_PERIOD) RTL_FILES="$(ECO_RTL)" $(SYNTHESIZE) > $(ECO)/logs/synth.log 2>&1 || { tail -20 $(ECO)/logs/synth.log; exit 1; }
	@grep -A4 "^logic cells" $(ECO)/synth_cells.txt

# Find the changed logic and write it as edits of the released top. The scope names the instances
# of the patched modules.
ECO_SCOPE := u_trigger_back.u_record_queue.,u_trigger_back.u_record_fifo.,u_rst_
ECO_LEFS := $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef

.PHONY: eco-edit eco-route eco-final eco-gds eco-picture eco

eco: eco-gds eco-picture
eco-edit: $(ECO)/groute.odb
eco-route: $(ECO)/route.odb
eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
eco-picture: $(ECO)/final.png $(ECO)/eco_region.png

$(ECO)/cones.inputs: $(TOP)/final.v $(TOP)/final.def $(ECO)/synth.v flow/eco_cones.py $(CELL_LIB) $(ECO_LEFS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_SCOPE))

$(ECO)/eco_edits.tcl: $(ECO)/cones.inputs
	$(PYTHON_EXE) flow/eco_cones.py $(ECO_SCOPE) $(TOP)/final.v $(TOP)/final.def $(ECO)/synth.v $(CELL_LIB) $@ $(ECO)/eco_cones.txt \
	  $(ECO_LEFS) > $(ECO)/logs/cones.log 2>&1 || { tail -5 $(ECO)/logs/cones.log; exit 1; }
	@grep "changed\|copy" $(ECO)/logs/cones.log

# Edit the released routed top: fill out, cones in, dead gates out, new cells placed with every start
# cell locked, clocks and chains joined, and the touched nets routed again globally
ECO_BACK := $(TOP_FLOW) flow/zone_trigger/corners.tcl $(LANE_LAYOUT_VIEWS) $(TOP_SRAM_LIB_fast) flow/zone_trigger/eco.tcl flow/eco_edit.tcl

$(ECO)/edit.inputs: $(TOP)/final.odb $(ECO)/eco_edits.tcl $(ECO_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO)/groute.odb $(ECO)/groute.def &: $(ECO)/edit.inputs
	ECO_STAGE=edit ECO_START=$(TOP)/final.odb ECO_EDITS=$(ECO)/eco_edits.tcl $(call pnr_stage,edit,flow/zone_trigger/eco.tcl)
	@grep "^eco: [0-9]\|^eco: .* moved from\|^timing eco_groute\|^area" $(ECO)/logs/edit.log

# Route the touched nets in detail
$(ECO)/route.inputs: $(ECO)/groute.odb $(ECO_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO)/route.odb $(ECO)/route.def &: $(ECO)/route.inputs
	ECO_STAGE=route $(call pnr_stage,route,flow/zone_trigger/eco.tcl)
	@grep "^route" $(ECO)/logs/route.log

# Fill, check, time the extracted wires and write the final views, as for the released top
$(ECO)/final.inputs: $(ECO)/route.odb $(ECO_BACK) flow/zone_trigger/finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/final.inputs
	$(call pnr_stage,final,flow/zone_trigger/finish.tcl)
	@grep "^checks\|^timing final\|^arrivals final: lane\|^utilization" $(ECO)/logs/final.log

$(ECO)/gds.inputs: $(ECO)/final.def $(STREAM_VIEWS) $(TOP_SRAM_LEF) $(TOP_SRAM_GDS) $(LANE)/zone_lane.lef $(LANE)/final.gds FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO)/final.gds: $(ECO)/gds.inputs
	$(STREAM) -rd def=$(ECO)/final.def -rd out=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(TOP_SRAM_GDS) $(LANE)/final.gds" \
	  > $(ECO)/logs/final_stream.log 2>&1 || { tail -5 $(ECO)/logs/final_stream.log; exit 1; }
	@grep "^stream" $(ECO)/logs/final_stream.log

$(ECO)/final_picture.inputs: $(ECO)/final.def flow/zone_trigger/picture.tcl $(ECO_LEFS) $(TECH_LEF) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO)/final.png: $(ECO)/final_picture.inputs
	$(PICTURE) -log $(ECO)/logs/final_picture.log flow/zone_trigger/picture.tcl > /dev/null

# Draw the ECO's region with its new cells marked
$(ECO)/region_picture.inputs: $(ECO)/final.def $(ECO)/groute.odb flow/eco_picture.py $(ECO_LEFS) FORCE
	$(call stamp,$(filter-out FORCE $(ECO)/groute.odb,$^) $(ECO)/eco_cells.txt)

$(ECO)/eco_region.png: $(ECO)/region_picture.inputs
	$(PYTHON_EXE) flow/eco_picture.py $(ECO)/final.def $(ECO)/eco_cells.txt $@ $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef

# Time the worst paths through the new cells at each grade's period, on the flow's scaled extraction
# and the lane's views on scaled wires, as sign-off times them
.PHONY: eco-paths
eco-paths: $(ECO)/eco_paths.txt

$(ECO)/eco_paths.txt: private export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib
$(ECO)/eco_paths.txt: private export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE)/zone_lane_fast.lib

$(ECO)/paths.inputs: $(ECO)/final.odb tests/eco_paths.tcl $(ECO_BACK) $(LANE_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^),7.272 6.25)

$(ECO)/eco_paths.txt: $(ECO)/paths.inputs
	@rm -f $@
	@for period in 7.272 6.25; do \
	  CLK_SMP_PERIOD=$$period $(PNR) -log $(ECO)/logs/eco_paths_$$period.log tests/eco_paths.tcl > /dev/null \
	    || { tail -5 $(ECO)/logs/eco_paths_$$period.log; exit 1; }; \
	  grep "^eco paths" $(ECO)/logs/eco_paths_$$period.log >> $@; \
	done
	@cat $@
