# Functional ECO 2 of the top: patched copies, synthesis and the edit of ECO 1's routed top

ECO2 := $(BUILD)/zone_trigger_eco2
ECO2_SRC := $(ECO2)/src

# ECO 1's patches first, then ECO 2's over them, each in the order rtl, model, bench, cases
ECO2_PATCHES := $(foreach part,rtl model bench cases,eco/$(part).patch) $(foreach part,rtl model bench cases,eco/eco2/$(part).patch)
ECO2_COPIED := $(sort $(wildcard rtl/*.v model/*.py tb/*.sv tb/models/*.v) $(shell find tests/cases -type f))

# The patch adds the reset sequencer's file to the released RTL list. The list is fixed here rather
# than read from the copy, which make may not see until the copy exists.
ECO2_RTL := $(sort $(addprefix $(ECO2_SRC)/,$(TOP_RTL) rtl/reset_sequencer.v))

.PHONY: eco2-src eco2-synth

eco2-src: $(ECO2_SRC)/applied
eco2-synth: $(ECO2)/synth.v

# Copy the released sources and apply the patches, each exactly
$(ECO2)/src.inputs: $(ECO2_PATCHES) $(ECO2_COPIED) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO2_SRC)/applied: $(ECO2)/src.inputs
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	cp -r rtl model tb $(ECO2_SRC)/ && cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Synthesize the patched top with the released settings. The layout stages take ECO 2's constraints,
# which add the reset pins' bound through the port gates.
ECO2_SDC := constraints/zone_trigger_eco2.sdc
ECO2_SDC_FILES := $(ECO2_SDC) constraints/zone_trigger_axi_reset.sdc constraints/zone_trigger_eco2_ports.sdc $(TOP_SDC)

$(ECO2)/%: export DESIGN := zone_trigger
$(ECO2)/%: export LEVEL_DIR := $(ECO2)
$(ECO2)/%: export SDC_FILE := $(ECO2_SDC)
$(ECO2)/%: export MACRO_LEFS := $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef
$(ECO2)/%: export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib
$(ECO2)/%: export BLACK_BOXES := zone_lane
$(ECO2)/%: export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE_LAYOUT)/zone_lane_fast.lib

$(ECO2)/synth.inputs: $(ECO2_SRC)/applied $(TOP_SDC) tools/synth.tcl $(CELL_LIB) $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib FORCE
	$(call stamp,$(ECO2_RTL) $(filter-out FORCE $(ECO2_SRC)/applied,$^),$(notdir $(ECO2_RTL)) synthesis at $(SYNTH_PERIOD) ns,)

$(ECO2)/synth.v: $(ECO2)/synth.inputs
	CLK_SMP_PERIOD=$(SYNTH_PERIOD) SDC_FILE=$(TOP_SDC) RTL_FILES="$(ECO2_RTL)" $(SYNTHESIZE) > $(ECO2)/logs/synth.log 2>&1 || { tail -20 $(ECO2)/logs/synth.log; exit 1; }
	@grep -A4 "^logic cells" $(ECO2)/synth_cells.txt

# Find the changed logic against ECO 1's routed top and write it as edits of that top. The scope
# names the instances of the patched modules. Gates put into ECO 1's nets take the place of copied
# cones where one gate will do, such as a run qualifier on a module input.
ECO2_START := $(BUILD)/zone_trigger_eco1
ECO2_SCOPE := u_rst_smp.,u_rst_cfg.,u_control_regs.,u_sample_front.u_crossbar.,u_trigger_back.u_record_fifo.
ECO2_LEFS := $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef

.PHONY: eco2-edit eco2-route eco2-final eco2-gds eco2-picture eco2 eco2-paths

eco2: eco2-gds eco2-picture
eco2-edit: $(ECO2)/groute.odb
eco2-route: $(ECO2)/route.odb
eco2-final: $(ECO2)/final.odb
eco2-gds: $(ECO2)/final.gds
eco2-picture: $(ECO2)/final.png $(ECO2)/eco_region.png
eco2-paths: $(ECO2)/eco_paths.txt

$(ECO2)/cones.inputs: $(ECO2_START)/final.v $(ECO2_START)/final.def $(ECO2)/synth.v flow/eco_cones.py $(CELL_LIB) $(ECO2_LEFS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO2_SCOPE))

$(ECO2)/eco_edits.tcl: $(ECO2)/cones.inputs
	$(PYTHON_EXE) flow/eco_cones.py --prefix eco2 --substitute --register-anchors $(ECO2_SCOPE) $(ECO2_START)/final.v $(ECO2_START)/final.def \
	  $(ECO2)/synth.v $(CELL_LIB) $@ $(ECO2)/eco_cones.txt $(ECO2_LEFS) > $(ECO2)/logs/cones.log 2>&1 \
	  || { tail -5 $(ECO2)/logs/cones.log; exit 1; }
	@grep "changed\|copy\|gates put\|moved to another" $(ECO2)/logs/cones.log

# Edit ECO 1's routed top as ECO 1 edited the released one
ECO2_BACK := $(TOP_FLOW) $(ECO2_SDC_FILES) flow/zone_trigger/corners.tcl $(LANE_LAYOUT_VIEWS) $(TOP_SRAM_LIB_fast) \
  flow/eco_edit.tcl flow/zone_trigger/eco2.tcl

$(ECO2)/edit.inputs: $(ECO2_START)/final.odb $(ECO2)/eco_edits.tcl $(ECO2_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO2)/groute.odb $(ECO2)/groute.def &: $(ECO2)/edit.inputs
	ECO_STAGE=edit ECO_START=$(ECO2_START)/final.odb ECO_EDITS=$(ECO2)/eco_edits.tcl \
	  $(call pnr_stage,edit,flow/zone_trigger/eco2.tcl)
	@grep "^eco: [0-9]\|^eco: .* moved from\|^timing eco_groute\|^area" $(ECO2)/logs/edit.log

# Route the touched nets in detail
$(ECO2)/route.inputs: $(ECO2)/groute.odb $(ECO2_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO2)/route.odb $(ECO2)/route.def &: $(ECO2)/route.inputs
	ECO_STAGE=route $(call pnr_stage,route,flow/zone_trigger/eco2.tcl)
	@grep "^route" $(ECO2)/logs/route.log

# Fill, check, time the extracted wires and write the final views, as for the released top
$(ECO2)/final.inputs: $(ECO2)/route.odb $(ECO2_BACK) flow/zone_trigger/finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO2)/final.odb $(ECO2)/final.def $(ECO2)/final.v &: $(ECO2)/final.inputs
	$(call pnr_stage,final,flow/zone_trigger/finish.tcl)
	@grep "^checks\|^timing final\|^arrivals final: lane\|^utilization" $(ECO2)/logs/final.log

$(ECO2)/gds.inputs: $(ECO2)/final.def flow/stream_gds.py $(LANE)/final.gds FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO2)/final.gds: $(ECO2)/gds.inputs
	$(STREAM) -rd def=$(ECO2)/final.def -rd out=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(TOP_SRAM_GDS) $(LANE)/final.gds" \
	  > $(ECO2)/logs/final_stream.log 2>&1 || { tail -5 $(ECO2)/logs/final_stream.log; exit 1; }
	@grep "^stream" $(ECO2)/logs/final_stream.log

$(ECO2)/picture.inputs: $(ECO2)/final.def flow/zone_trigger/picture.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO2)/final.png: $(ECO2)/picture.inputs
	$(PICTURE) -log $(ECO2)/logs/final_picture.log flow/zone_trigger/picture.tcl > /dev/null

# Draw the ECO's region with its new cells marked
$(ECO2)/region.inputs: $(ECO2)/final.def flow/eco_picture.py FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO2)/eco_cells.txt)

$(ECO2)/eco_region.png: $(ECO2)/region.inputs
	$(PYTHON_EXE) flow/eco_picture.py $(ECO2)/final.def $(ECO2)/eco_cells.txt $@ $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef

# Time the worst paths through the new cells at each grade's period, on the flow's scaled extraction
# and the lane's views on scaled wires, as sign-off times them
$(ECO2)/eco_paths.txt: private export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib
$(ECO2)/eco_paths.txt: private export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE)/zone_lane_fast.lib

$(ECO2)/paths.inputs: $(ECO2)/final.odb tests/eco_paths.tcl $(ECO2_SDC_FILES) $(LANE_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO2)/final.spef $(ECO2)/eco_cells.txt)

$(ECO2)/eco_paths.txt: $(ECO2)/paths.inputs
	@rm -f $@
	@for period in 7.272 6.25; do \
	  CLK_SMP_PERIOD=$$period $(PNR) -log $(ECO2)/logs/eco_paths_$$period.log tests/eco_paths.tcl > /dev/null \
	    || { tail -5 $(ECO2)/logs/eco_paths_$$period.log; exit 1; }; \
	  grep "^eco paths" $(ECO2)/logs/eco_paths_$$period.log >> $@; \
	done
	@cat $@
