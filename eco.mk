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
$(ECO)/%: export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib
$(ECO)/%: export BLACK_BOXES := zone_lane
$(ECO)/%: export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE)/zone_lane_fast.lib

$(ECO)/synth.inputs: $(ECO_SRC)/applied $(ECO_RTL) $(TOP_SDC) tools/synth.tcl $(CELL_LIB) $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib FORCE
	$(call stamp,$(filter-out FORCE $(ECO_SRC)/applied,$^),$(TOP_RTL) synthesis at $(SYNTH_PERIOD) ns,)

$(ECO)/synth.v: $(ECO)/synth.inputs
	CLK_SMP_PERIOD=$(SYNTH_PERIOD) RTL_FILES="$(ECO_RTL)" $(SYNTHESIZE) > $(ECO)/logs/synth.log 2>&1 || { tail -20 $(ECO)/logs/synth.log; exit 1; }
	@grep -A4 "^logic cells" $(ECO)/synth_cells.txt
