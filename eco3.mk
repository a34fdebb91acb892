# ECO 3 of the top: spare cells in ECO 2's routed top, and a metal-only edit on them

ECO3 := $(BUILD)/zone_trigger_eco3
ECO3_SRC := $(ECO3)/src

# ECO 1's and ECO 2's patches first, then ECO 3's over them, each in the order rtl, model, bench, cases
ECO3_PATCHES := $(foreach part,rtl model bench cases,eco/$(part).patch) \
  $(foreach eco,eco2 eco3,$(foreach part,rtl model bench cases,$(wildcard eco/$(eco)/$(part).patch)))
ECO3_COPIED := $(ECO2_COPIED)
ECO3_RTL := $(sort $(addprefix $(ECO3_SRC)/,$(TOP_RTL) rtl/reset_sequencer.v))

.PHONY: eco3-src eco3-synth

eco3-src: $(ECO3_SRC)/applied
eco3-synth: $(ECO3)/synth.v

# Copy the released sources and apply the patches, each exactly
$(ECO3)/src.inputs: $(ECO3_PATCHES) $(ECO3_COPIED) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO3_SRC)/applied: $(ECO3)/src.inputs
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/tests
	cp -r rtl model tb $(ECO3_SRC)/ && cp -r tests/cases $(ECO3_SRC)/tests/
	for patch in $(ECO3_PATCHES); do \
	  echo "eco3: applying $$patch"; \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Synthesize the patched top with the released settings
ECO3_SDC := constraints/zone_trigger_eco2.sdc
ECO3_SDC_FILES := $(ECO2_SDC_FILES)

$(ECO3)/%: export DESIGN := zone_trigger
$(ECO3)/%: export LEVEL_DIR := $(ECO3)
$(ECO3)/%: export SDC_FILE := $(ECO3_SDC)
$(ECO3)/%: export MACRO_LEFS := $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef
$(ECO3)/%: export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib
$(ECO3)/%: export BLACK_BOXES := zone_lane
$(ECO3)/%: export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE_LAYOUT)/zone_lane_fast.lib

$(ECO3)/synth.inputs: $(ECO3_SRC)/applied $(TOP_SDC) tools/synth.tcl $(CELL_LIB) $(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib FORCE
	$(call stamp,$(ECO3_RTL) $(filter-out FORCE $(ECO3_SRC)/applied,$^),$(notdir $(ECO3_RTL)) synthesis at $(SYNTH_PERIOD) ns,)

$(ECO3)/synth.v: $(ECO3)/synth.inputs
	CLK_SMP_PERIOD=$(SYNTH_PERIOD) SDC_FILE=$(TOP_SDC) RTL_FILES="$(ECO3_RTL)" $(SYNTHESIZE) > $(ECO3)/logs/synth.log 2>&1 || { tail -20 $(ECO3)/logs/synth.log; exit 1; }
	@grep -A4 "^logic cells" $(ECO3)/synth_cells.txt

# The spare base: spare clusters with their ties in ECO 2's routed top, in a folder of its own
ECO3_SPARES := $(ECO3)/spares
ECO3_START := $(BUILD)/zone_trigger_eco2
ECO3_BACK := $(TOP_FLOW) $(ECO3_SDC_FILES) flow/zone_trigger/corners.tcl $(LANE_LAYOUT_VIEWS) $(TOP_SRAM_LIB_fast) \
  flow/eco_edit.tcl flow/zone_trigger/eco3.tcl

$(ECO3_SPARES)/%: export LEVEL_DIR := $(ECO3_SPARES)

.PHONY: eco3-spares eco3-spares-route eco3-spares-final

eco3-spares: $(ECO3_SPARES)/groute.odb
eco3-spares-route: $(ECO3_SPARES)/route.odb
eco3-spares-final: $(ECO3_SPARES)/final.def

$(ECO3_SPARES)/spares.inputs: $(ECO3_START)/final.odb $(ECO3_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO3_SPARES)/groute.odb $(ECO3_SPARES)/groute.def &: $(ECO3_SPARES)/spares.inputs
	ECO_STAGE=spares ECO_START=$(ECO3_START)/final.odb $(call pnr_stage,spares,flow/zone_trigger/eco3.tcl)
	@grep "^spares: [0-9]\|^spares: [0-9]* lines\|^area" $(ECO3_SPARES)/logs/spares.log

$(ECO3_SPARES)/route.inputs: $(ECO3_SPARES)/groute.odb $(ECO3_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO3_SPARES)/route.odb $(ECO3_SPARES)/route.def &: $(ECO3_SPARES)/route.inputs
	ECO_STAGE=spares_route $(call pnr_stage,route,flow/zone_trigger/eco3.tcl)
	@grep "^route" $(ECO3_SPARES)/logs/route.log

# Fill again, check and write the spare base's views, as for the released top
$(ECO3_SPARES)/final.inputs: $(ECO3_SPARES)/route.odb $(ECO3_BACK) flow/zone_trigger/finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO3_SPARES)/final.odb $(ECO3_SPARES)/final.def $(ECO3_SPARES)/final.v &: $(ECO3_SPARES)/final.inputs
	$(call pnr_stage,final,flow/zone_trigger/finish.tcl)
	@grep "^checks\|^timing final\|^utilization" $(ECO3_SPARES)/logs/final.log

# Find the changed logic against the spare base and write it as edits. The solver proves only the
# pins of the scope's own cells, since the front's arithmetic reads the setting banks' registers. A
# pin may take one gate over a new two-input gate of released nets, which keeps the edit to gates that the spares
# have.
ECO3_SCOPE := u_setting_banks.
ECO3_LEFS := $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef

.PHONY: eco3-edit eco3-route eco3-final eco3-gds eco3-picture eco3 eco3-paths

eco3: eco3-gds eco3-picture
eco3-edit: $(ECO3)/groute.odb
eco3-route: $(ECO3)/route.odb
eco3-final: $(ECO3)/final.odb
eco3-gds: $(ECO3)/final.gds
eco3-picture: $(ECO3)/final.png $(ECO3)/spares.png
eco3-paths: $(ECO3)/eco_paths.txt

$(ECO3)/cones.inputs: $(ECO3_SPARES)/final.v $(ECO3_SPARES)/final.def $(ECO3)/synth.v flow/eco_cones.py $(CELL_LIB) $(ECO3_LEFS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO3_SCOPE))

$(ECO3)/eco_edits.tcl: $(ECO3)/cones.inputs
	$(PYTHON_EXE) flow/eco_cones.py --prefix eco3 --register-anchors --scope-cells --helper-gates --fanout-room $(ECO3_SCOPE) $(ECO3_SPARES)/final.v \
	  $(ECO3_SPARES)/final.def $(ECO3)/synth.v $(CELL_LIB) $@ $(ECO3)/eco_cones.txt $(ECO3_LEFS) > $(ECO3)/logs/cones.log 2>&1 \
	  || { tail -5 $(ECO3)/logs/cones.log; exit 1; }
	@grep "changed\|copy\|rectified" $(ECO3)/logs/cones.log

# Edit the spare base in metal alone
$(ECO3)/edit.inputs: $(ECO3_SPARES)/final.odb $(ECO3)/eco_edits.tcl $(ECO3_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO3_SPARES)/final.spef)

$(ECO3)/groute.odb $(ECO3)/groute.def &: $(ECO3)/edit.inputs
	ECO_STAGE=edit ECO_START=$(ECO3_SPARES)/final.odb ECO_EDITS=$(ECO3)/eco_edits.tcl \
	  $(call pnr_stage,edit,flow/zone_trigger/eco3.tcl)
	@grep "^eco: [0-9]\|^eco: .* on spare_\|^eco: .* clock moved\|^timing eco_groute" $(ECO3)/logs/edit.log

$(ECO3)/route.inputs: $(ECO3)/groute.odb $(ECO3_BACK) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO3)/route.odb $(ECO3)/route.def &: $(ECO3)/route.inputs
	ECO_STAGE=route $(call pnr_stage,route,flow/zone_trigger/eco3.tcl)
	@grep "^route" $(ECO3)/logs/route.log

# Check, time the extracted wires and write the final views. The fill of the spare base stays, so
# the fill step finds no gap.
$(ECO3)/final.inputs: $(ECO3)/route.odb $(ECO3_BACK) flow/zone_trigger/finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO3)/final.odb $(ECO3)/final.def $(ECO3)/final.v &: $(ECO3)/final.inputs
	$(call pnr_stage,final,flow/zone_trigger/finish.tcl)
	@grep "^checks\|^timing final\|^arrivals final: lane\|^utilization" $(ECO3)/logs/final.log

$(ECO3)/gds.inputs: $(ECO3)/final.def flow/stream_gds.py $(LANE)/final.gds FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO3)/final.gds: $(ECO3)/gds.inputs
	$(STREAM) -rd def=$(ECO3)/final.def -rd out=$@ -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(TOP_SRAM_GDS) $(LANE)/final.gds" \
	  > $(ECO3)/logs/final_stream.log 2>&1 || { tail -5 $(ECO3)/logs/final_stream.log; exit 1; }
	@grep "^stream" $(ECO3)/logs/final_stream.log

$(ECO3)/picture.inputs: $(ECO3)/final.def flow/zone_trigger/picture.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO3)/final.png: $(ECO3)/picture.inputs
	$(PICTURE) -log $(ECO3)/logs/final_picture.log flow/zone_trigger/picture.tcl > /dev/null

# Time the worst paths through the changed nets at each grade's period, with the lane's views on
# scaled wires, as sign-off times them
$(ECO3)/eco_paths.txt: private export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib
$(ECO3)/eco_paths.txt: private export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE)/zone_lane_fast.lib

$(ECO3)/paths.inputs: $(ECO3)/final.odb tests/eco_paths.tcl $(ECO3_SDC_FILES) $(LANE_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO3)/final.spef $(ECO3)/eco_cells.txt)

$(ECO3)/eco_paths.txt: $(ECO3)/paths.inputs
	@rm -f $@
	@for period in 7.272 6.25; do \
	  CLK_SMP_PERIOD=$$period $(PNR) -log $(ECO3)/logs/eco_paths_$$period.log tests/eco_paths.tcl > /dev/null \
	    || { tail -5 $(ECO3)/logs/eco_paths_$$period.log; exit 1; }; \
	  grep "^eco paths" $(ECO3)/logs/eco_paths_$$period.log >> $@; \
	done
	@cat $@

# Draw the spare clusters with the spares that the edit used marked
$(ECO3)/spares_picture.inputs: $(ECO3)/final.def flow/eco_picture.py FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO3)/eco_cells.txt)

$(ECO3)/spares.png: $(ECO3)/spares_picture.inputs
	$(PYTHON_EXE) flow/eco_picture.py --spares $(ECO3)/final.def $(ECO3)/eco_cells.txt $@ $(CELL_LEF) $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef

# The spare base's slack at each grade, which shows the spare stage's share in ECO 3's slack
# (runs/eco3.rst): sign-off's timing item alone, on ECO 2's configuration of the grade with the spare
# base's DEF in place of ECO 2's. These runs are partial, judge nothing else, and sign nothing off.
ECO3_SPARES_TIMING := $(BUILD)/analysis/spares_eco2 $(BUILD)/analysis/spares_eco2_160

.PHONY: eco3-spares-timing

eco3-spares-timing: $(addsuffix /report.json,$(ECO3_SPARES_TIMING))

# ECO 2's configuration with the spare base's DEF, and no GDS, which the timing item does not read
$(BUILD)/analysis/spares_%.toml: signoff/zone_trigger_%.toml $(ECO3_SPARES)/final.def
	@mkdir -p $(@D)
	sed -e 's|^def = "$$build/zone_trigger_eco2/final.def"$$|def = "$$build/zone_trigger_eco3/spares/final.def"|' \
	  -e '/^gds = "$$build\/zone_trigger_eco2\/final.gds"$$/d' $< > $@.tmp
	@[ $$(grep -c '^def = "$$build/zone_trigger_eco3/spares/final.def"$$' $@.tmp) -eq 1 ] \
	  && ! grep -q 'zone_trigger_eco2/final' $@.tmp || { echo "$@: $< has no single DEF and GDS line of ECO 2"; exit 1; }
	@mv $@.tmp $@

$(BUILD)/analysis/spares_eco2/report.json: | $(BUILD)/signoff/zone_lane/report.json
$(BUILD)/analysis/spares_eco2_160/report.json: | $(BUILD)/signoff/zone_lane_160/report.json

$(BUILD)/analysis/spares_%/report.json: $(BUILD)/analysis/spares_%.toml $(ECO3_SPARES)/final.def
	@rm -f $@
	-$(SIGNOFF) run $< --only timing -D build=$(BUILD) -j $(THREADS) --out $(@D) > $(@D).log 2>&1
	@grep '^FAIL\|^ERROR\|^figures\|^SIGNOFF ' $(@D).log
	@grep -q '^PASS  slack ' $(@D).log && [ -f $@ ] || { echo "$@: the timing item did not pass"; exit 1; }
