# Functional ECO 4 of the top: the record FIFO's read side enters a clk_smp reset on clk_disp edges,
# and zone_event's register takes no event from the clk_smp stop

ECO4 := $(BUILD)/zone_trigger_eco4
ECO4_SRC := $(ECO4)/src

# ECO 1's to ECO 3's patches first, then ECO 4's over them, each in the order rtl, model, bench, cases
ECO4_PATCHES := $(foreach part,rtl model bench cases,eco/$(part).patch) \
  $(foreach eco,eco2 eco3 eco4,$(foreach part,rtl model bench cases,$(wildcard eco/$(eco)/$(part).patch)))
ECO4_COPIED := $(ECO2_COPIED)
ECO4_RTL := $(sort $(addprefix $(ECO4_SRC)/,$(TOP_RTL) rtl/reset_sequencer.v))

.PHONY: eco4-src eco4-synth

eco4-src: $(ECO4_SRC)/applied
eco4-synth: $(ECO4)/synth.v

# Copy the released sources and apply the patches, each exactly
$(ECO4)/src.inputs: $(ECO4_PATCHES) $(ECO4_COPIED) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO4_SRC)/applied: $(ECO4)/src.inputs
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)/tests
	cp -r rtl model tb $(ECO4_SRC)/ && cp -r tests/cases $(ECO4_SRC)/tests/
	for patch in $(ECO4_PATCHES); do \
	  echo "eco4: applying $$patch"; \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO4_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Synthesize the patched top with the released settings
ECO4_SDC := constraints/zone_trigger_eco4.sdc
ECO4_SDC_FILES := $(ECO4_SDC) constraints/zone_trigger_axi_reset.sdc $(TOP_SDC)

$(ECO4)/%: export DESIGN := zone_trigger
$(ECO4)/%: export LEVEL_DIR := $(ECO4)
$(ECO4)/%: export SDC_FILE := $(ECO4_SDC)
$(ECO4)/%: export MACRO_LEFS := $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef
$(ECO4)/%: export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib
$(ECO4)/%: export BLACK_BOXES := zone_lane
$(ECO4)/%: export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE_LAYOUT)/zone_lane_fast.lib

$(ECO4)/synth.inputs: $(ECO4_SRC)/applied $(TOP_SDC) tools/synth.tcl $(CELL_LIB) $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib FORCE
	$(call stamp,$(ECO4_RTL) $(filter-out FORCE $(ECO4_SRC)/applied,$^),$(notdir $(ECO4_RTL)) synthesis at $(SYNTH_PERIOD) ns,)

$(ECO4)/synth.v: $(ECO4)/synth.inputs
	CLK_SMP_PERIOD=$(SYNTH_PERIOD) SDC_FILE=$(TOP_SDC) RTL_FILES="$(ECO4_RTL)" $(SYNTHESIZE) > $(ECO4)/logs/synth.log 2>&1 || { tail -20 $(ECO4)/logs/synth.log; exit 1; }
	@grep -A4 "^logic cells" $(ECO4)/synth_cells.txt

# Find the changed logic against ECO 3's routed top and write it as edits of that top. The scope names
# the instances of the patched modules.
ECO4_START := $(ECO3)
ECO4_SCOPE := u_rst_smp.,u_rst_fifo_rd.,u_rst_fifo_wr.,u_control_regs.,u_trigger_back.u_record_queue.,u_trigger_back.u_record_fifo.
ECO4_LEFS := $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef

.PHONY: eco4-edit eco4-route eco4-final eco4-gds eco4-picture eco4 eco4-paths

eco4: eco4-gds eco4-picture
eco4-edit: $(ECO4)/groute.odb
eco4-route: $(ECO4)/route.odb
eco4-final: $(ECO4)/final.odb
eco4-gds: $(ECO4)/final.gds
eco4-picture: $(ECO4)/final.png $(ECO4)/eco_region.png
eco4-paths: $(ECO4)/eco_paths.txt

$(ECO4)/cones.inputs: $(ECO4_START)/final.v $(ECO4_START)/final.def $(ECO4)/synth.v flow/eco_cones.py $(CELL_LIB) $(ECO4_LEFS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO4_SCOPE))

$(ECO4)/eco_edits.tcl: $(ECO4)/cones.inputs
	$(PYTHON_EXE) flow/eco_cones.py --prefix eco4 --substitute --register-anchors --ports-copied $(ECO4_SCOPE) $(ECO4_START)/final.v $(ECO4_START)/final.def \
	  $(ECO4)/synth.v $(CELL_LIB) $@ $(ECO4)/eco_cones.txt $(ECO4_LEFS) > $(ECO4)/logs/cones.log 2>&1 \
	  || { tail -5 $(ECO4)/logs/cones.log; exit 1; }
	@grep "changed\|copy\|gates put\|moved to another" $(ECO4)/logs/cones.log

# Edit ECO 3's routed top as ECO 2 edited ECO 1's
ECO4_BACK := $(TOP_FLOW) $(ECO4_SDC_FILES) flow/zone_trigger/corners.tcl $(LANE_LAYOUT_VIEWS) $(TOP_SRAM_LIB_fast) \
  flow/eco_edit.tcl flow/zone_trigger/eco4.tcl

$(ECO4)/edit.inputs: $(ECO4_START)/final.odb $(ECO4)/eco_edits.tcl $(ECO4_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO4)/groute.odb $(ECO4)/groute.def &: $(ECO4)/edit.inputs
	ECO_STAGE=edit ECO_START=$(ECO4_START)/final.odb ECO_EDITS=$(ECO4)/eco_edits.tcl \
	  $(call pnr_stage,edit,flow/zone_trigger/eco4.tcl)
	@grep "^eco: [0-9]\|^eco: .* moved from\|^timing eco_groute\|^area" $(ECO4)/logs/edit.log

# Route the touched nets in detail
$(ECO4)/route.inputs: $(ECO4)/groute.odb $(ECO4_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO4)/route.odb $(ECO4)/route.def &: $(ECO4)/route.inputs
	ECO_STAGE=route $(call pnr_stage,route,flow/zone_trigger/eco4.tcl)
	@grep "^route" $(ECO4)/logs/route.log

# Fill, check, time the extracted wires and write the final views, as for the released top
$(ECO4)/final.inputs: $(ECO4)/route.odb $(ECO4_BACK) flow/zone_trigger/finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO4)/final.odb $(ECO4)/final.def $(ECO4)/final.v &: $(ECO4)/final.inputs
	$(call pnr_stage,final,flow/zone_trigger/finish.tcl)
	@grep "^checks\|^timing final\|^arrivals final: lane\|^utilization" $(ECO4)/logs/final.log

$(ECO4)/gds.inputs: $(ECO4)/final.def flow/stream_gds.py $(LANE)/final.gds FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO4)/final.gds: $(ECO4)/gds.inputs
	$(STREAM) -rd def=$(ECO4)/final.def -rd out=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(TOP_SRAM_GDS) $(LANE)/final.gds" \
	  > $(ECO4)/logs/final_stream.log 2>&1 || { tail -5 $(ECO4)/logs/final_stream.log; exit 1; }
	@grep "^stream" $(ECO4)/logs/final_stream.log

$(ECO4)/picture.inputs: $(ECO4)/final.def flow/zone_trigger/picture.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO4)/final.png: $(ECO4)/picture.inputs
	$(PICTURE) -log $(ECO4)/logs/final_picture.log flow/zone_trigger/picture.tcl > /dev/null

# Draw the ECO's region with its new cells marked
$(ECO4)/region.inputs: $(ECO4)/final.def flow/eco_picture.py FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO4)/eco_cells.txt)

$(ECO4)/eco_region.png: $(ECO4)/region.inputs
	$(PYTHON_EXE) flow/eco_picture.py $(ECO4)/final.def $(ECO4)/eco_cells.txt $@ $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef

# Time the worst paths through the new cells at each grade's period, on the flow's scaled extraction,
# with the lane's views on scaled wires, as sign-off times them
$(ECO4)/eco_paths.txt: private export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib
$(ECO4)/eco_paths.txt: private export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE)/zone_lane_fast.lib

$(ECO4)/paths.inputs: $(ECO4)/final.odb tests/eco_paths.tcl $(ECO4_SDC_FILES) $(LANE_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO4)/final.spef $(ECO4)/eco_cells.txt)

$(ECO4)/eco_paths.txt: $(ECO4)/paths.inputs
	@rm -f $@
	@for period in 7.272 6.25; do \
	  CLK_SMP_PERIOD=$$period $(PNR) -log $(ECO4)/logs/eco_paths_$$period.log tests/eco_paths.tcl > /dev/null \
	    || { tail -5 $(ECO4)/logs/eco_paths_$$period.log; exit 1; }; \
	  grep "^eco paths" $(ECO4)/logs/eco_paths_$$period.log >> $@; \
	done
	@cat $@
