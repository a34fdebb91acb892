# Hand-off, sign-off and the tables of the routed levels

HANDOFF := $(BUILD)/handoff
LANE_HANDOFF := $(HANDOFF)/zone_lane
TOP_HANDOFF := $(HANDOFF)/zone_trigger
MODES := func shift

# The flow's extraction rules are nominal only. Each level is extracted once with the LEF's via
# resistance, as sign-off extracts it, and each corner's SPEF takes that capacitance scaled as sign-off
# scales it: 1.12 at the slow corner, 0.88 at the fast one, and as extracted at the typical one.
RC_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
SPEF_CORNERS := slow typ fast

LANE_SPEFS := $(foreach corner,$(SPEF_CORNERS),$(LANE_HANDOFF)/zone_lane_$(corner).spef)
TOP_SPEFS := $(foreach corner,$(SPEF_CORNERS),$(TOP_HANDOFF)/zone_trigger_$(corner).spef)
TOP_VIEWS := $(TOP)/zone_trigger.lef $(TOP)/zone_trigger_slow.lib $(TOP)/zone_trigger_typ.lib $(TOP)/zone_trigger_fast.lib

.PHONY: handoff top-views eco-views eco2-views eco3-views eco4-views signoff skew-table hold-report

# Level settings of the hand-off sessions, as in the stages
$(LANE_HANDOFF)/%: export DESIGN := zone_lane
$(LANE_HANDOFF)/%: export LEVEL_DIR := $(LANE)
$(LANE_HANDOFF)/%: export SDC_FILE := $(LANE_SDC)
$(LANE_HANDOFF)/%: export MACRO_LEFS := $(LANE_SRAM_LEF)
$(LANE_HANDOFF)/%: export MACRO_LIBS := $(LANE_SRAM_LIB)
$(LANE_HANDOFF)/%: export FAST_LIBS := $(CELL_LIB_fast) $(LANE_SRAM_LIB_fast)

$(TOP_HANDOFF)/%: export DESIGN := zone_trigger
$(TOP_HANDOFF)/%: export LEVEL_DIR := $(TOP)
$(TOP_HANDOFF)/%: export SDC_FILE := $(TOP_SDC)
$(TOP_HANDOFF)/%: export MACRO_LEFS := $(TOP_SRAM_LEF) $(LANE)/zone_lane.lef
$(TOP_HANDOFF)/%: export MACRO_LIBS := $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib
$(TOP_HANDOFF)/%: export FAST_LIBS := $(CELL_LIB_fast) $(TOP_SRAM_LIB_fast) $(LANE)/zone_lane_fast.lib

# Extract a routed level once and write each corner's scaled SPEF into its hand-off folder: level name
define extract_level
	SPEF_FILE=$(@D)/$(1).spef SPEF_CORNERS="$(SPEF_CORNERS)" RC_RULES=$(RC_RULES) $(call pnr_stage,spef,flow/extract.tcl)
	@grep -h "\] extracted\|\] wrote" $(@D)/logs/spef.log
endef

$(LANE_HANDOFF)/spef.inputs: $(LANE)/final.odb flow/common.tcl flow/extract.tcl $(RC_RULES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SPEF_CORNERS))

$(LANE_SPEFS) &: $(LANE_HANDOFF)/spef.inputs
	$(call extract_level,zone_lane)

$(TOP_HANDOFF)/spef.inputs: $(TOP)/final.odb $(LANE_VIEWS) flow/common.tcl flow/extract.tcl $(RC_RULES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SPEF_CORNERS))

$(TOP_SPEFS) &: $(TOP_HANDOFF)/spef.inputs
	$(call extract_level,zone_trigger)

# Write each mode's constraints at each grade as read behind the routed tree, on the slow and fast
# corners' scaled wires: level, mode and clk_smp period. The 137.5 MHz files keep the release's names,
# and the 160 MHz files end in _160.
define export_sdc
	CLK_SMP_PERIOD=$(3) SIGNOFF_MODE=$(2) EXPORT_SDC=$@ SLOW_SPEF=$(@D)/$(1)_slow.spef \
	  FAST_SPEF=$(@D)/$(1)_fast.spef $(call pnr_stage,sdc_$(basename $(notdir $@)),flow/export_sdc.tcl)
	@grep -h "\] wrote" $(@D)/logs/sdc_$(basename $(notdir $@)).log
endef

$(LANE_HANDOFF)/sdc.inputs: $(LANE)/final.odb $(LANE_SPEFS) $(LANE_SDC) flow/common.tcl flow/export_sdc.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE_HANDOFF)/zone_lane_%.sdc: $(LANE_HANDOFF)/sdc.inputs
	$(call export_sdc,zone_lane,$*,$(GRADE_137_PERIOD))

$(LANE_HANDOFF)/zone_lane_%_160.sdc: $(LANE_HANDOFF)/sdc.inputs
	$(call export_sdc,zone_lane,$*,$(GRADE_160_PERIOD))

$(TOP_HANDOFF)/sdc.inputs: $(TOP)/final.odb $(TOP_SPEFS) $(LANE_VIEWS) $(TOP_SDC) flow/common.tcl flow/export_sdc.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_HANDOFF)/zone_trigger_%.sdc: $(TOP_HANDOFF)/sdc.inputs
	$(call export_sdc,zone_trigger,$*,$(GRADE_137_PERIOD))

$(TOP_HANDOFF)/zone_trigger_%_160.sdc: $(TOP_HANDOFF)/sdc.inputs
	$(call export_sdc,zone_trigger,$*,$(GRADE_160_PERIOD))

# Leave the neighbours' driver out of the top's views too, since the timing model would count it into
# every arc
$(TOP)/views_sdc.inputs $(ECO_LEVEL)/views_sdc.inputs: $(TOP_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP)/views.sdc $(ECO_LEVEL)/views.sdc: %/views.sdc: %/views_sdc.inputs
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

# ECO 2's views take its own constraints after the released ones, in one file, and ECO 3's the same.
# ECO 4's take the AXI4-Lite bound alone.
$(ECO2_LEVEL)/views_sdc.inputs $(ECO3_LEVEL)/views_sdc.inputs: $(TOP_SDC) constraints/zone_trigger_axi_reset.sdc \
  constraints/zone_trigger_eco2_ports.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO2_LEVEL)/views.sdc $(ECO3_LEVEL)/views.sdc: %/views.sdc: %/views_sdc.inputs
	cat $(TOP_SDC) constraints/zone_trigger_axi_reset.sdc constraints/zone_trigger_eco2_ports.sdc | grep -v '^set_driving_cell' > $@

$(ECO4_LEVEL)/views_sdc.inputs: $(TOP_SDC) constraints/zone_trigger_axi_reset.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO4_LEVEL)/views.sdc: $(ECO4_LEVEL)/views_sdc.inputs
	cat $(TOP_SDC) constraints/zone_trigger_axi_reset.sdc | grep -v '^set_driving_cell' > $@

# Write the top's abstract and one timing view a corner, each corner in a session of its own with the
# lanes' view and the scaled wires of that corner. A timing view holds arcs and checks but no clock
# period, so one set serves both grades, and it is written with the faster grade's constraints.
$(TOP)/views.inputs: $(TOP)/final.odb $(TOP_SPEFS) $(TOP)/views.sdc $(LANE_VIEWS) flow/common.tcl \
  flow/zone_trigger/abstract.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

# Write one corner's view of a top: corner and hand-off folder, which holds the extraction
define top_view
	CLK_SMP_PERIOD=$(GRADE_160_PERIOD) CORNER=$(1) CELL_LIB=$(CELL_LIB_$(1)) \
	  MACRO_LIBS="$(TOP_SRAM_LIB_$(1)) $(LANE)/zone_lane_$(1).lib" \
	  SDC_FILE=$(@D)/views.sdc SPEF_FILE=$(2)/zone_trigger_$(1).spef \
	  $(call pnr_stage,views_$(1),flow/zone_trigger/abstract.tcl)
	@grep -h "\] wrote" $(@D)/logs/views_$(1).log
endef

$(TOP)/zone_trigger_slow.lib $(TOP)/zone_trigger.lef &: $(TOP)/views.inputs
	$(call top_view,slow,$(TOP_HANDOFF))

$(TOP)/zone_trigger_%.lib: $(TOP)/views.inputs
	$(call top_view,$*,$(TOP_HANDOFF))

top-views: $(TOP_VIEWS)

# Copy the routed database, layout, netlist and views of each level. The lane's timing views are
# copied as the lane's flow wrote them, since they hold no clock period and serve both grades.
LANE_COPIES := $(addprefix $(LANE_HANDOFF)/,final.odb final.gds final.v $(notdir $(LANE_VIEWS)))
TOP_COPIES := $(addprefix $(TOP_HANDOFF)/,final.odb final.gds final.v $(notdir $(TOP_VIEWS)))

$(LANE_HANDOFF)/copies.inputs: $(addprefix $(LANE)/,$(notdir $(LANE_COPIES))) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE_COPIES) &: $(LANE_HANDOFF)/copies.inputs
	cp $(addprefix $(LANE)/,$(notdir $(LANE_COPIES))) $(LANE_HANDOFF)/

$(TOP_HANDOFF)/copies.inputs: $(addprefix $(TOP)/,$(notdir $(TOP_COPIES))) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(TOP_COPIES) &: $(TOP_HANDOFF)/copies.inputs
	cp $(addprefix $(TOP)/,$(notdir $(TOP_COPIES))) $(TOP_HANDOFF)/

# The ECOs' views keep the top's file names, each in a hand-off folder of its own and written in its
# build folder as the released top's are, with the level settings of its stages: the target prefix,
# hand-off folder, level folder, and constraints where they are not the released ones
define eco_handoff_rules
$(1)_SPEFS := $$(foreach corner,$$(SPEF_CORNERS),$(2)/zone_trigger_$$(corner).spef)
$(1)_VIEWS := $$(patsubst $$(TOP)/%,$(3)/%,$$(TOP_VIEWS))
$(1)_COPIES := $$(addprefix $(2)/,final.odb final.gds final.v $$(notdir $$($(1)_VIEWS)))
$(1)_SDCS := $$(foreach mode,$$(MODES),$(2)/zone_trigger_$$(mode).sdc $(2)/zone_trigger_$$(mode)_160.sdc)

$(2)/% $$($(1)_VIEWS) $(3)/views.inputs: export DESIGN := zone_trigger
$(2)/% $$($(1)_VIEWS) $(3)/views.inputs: export LEVEL_DIR := $(3)
$(2)/% $$($(1)_VIEWS) $(3)/views.inputs: export SDC_FILE := $$(or $(4),$$(TOP_SDC))
$(2)/% $$($(1)_VIEWS) $(3)/views.inputs: export MACRO_LEFS := $$(TOP_SRAM_LEF) $$(LANE)/zone_lane.lef
$(2)/% $$($(1)_VIEWS) $(3)/views.inputs: export MACRO_LIBS := $$(TOP_SRAM_LIB) $$(LANE)/zone_lane_slow.lib
$(2)/% $$($(1)_VIEWS) $(3)/views.inputs: export FAST_LIBS := $$(CELL_LIB_fast) $$(TOP_SRAM_LIB_fast) $$(LANE)/zone_lane_fast.lib

$(2)/spef.inputs: $(3)/final.odb $$(LANE_VIEWS) flow/common.tcl flow/extract.tcl $$(RC_RULES) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(SPEF_CORNERS))

$$($(1)_SPEFS) &: $(2)/spef.inputs
	$$(call extract_level,zone_trigger)

$(2)/sdc.inputs: $(3)/final.odb $$($(1)_SPEFS) $$(LANE_VIEWS) $$(TOP_SDC) $(4) $(5) flow/common.tcl flow/export_sdc.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(2)/zone_trigger_%.sdc: $(2)/sdc.inputs
	$$(call export_sdc,zone_trigger,$$*,$$(GRADE_137_PERIOD))

$(2)/zone_trigger_%_160.sdc: $(2)/sdc.inputs
	$$(call export_sdc,zone_trigger,$$*,$$(GRADE_160_PERIOD))

$(3)/views.inputs: $(3)/final.odb $$($(1)_SPEFS) $(3)/views.sdc $$(LANE_VIEWS) flow/common.tcl \
  flow/zone_trigger/abstract.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(3)/zone_trigger_slow.lib $(3)/zone_trigger.lef &: $(3)/views.inputs
	$$(call top_view,slow,$(2))

$(3)/zone_trigger_%.lib: $(3)/views.inputs
	$$(call top_view,$$*,$(2))

$(1)-views: $$($(1)_VIEWS)

$(2)/copies.inputs: $$(addprefix $(3)/,$$(notdir $$($(1)_COPIES))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$$($(1)_COPIES) &: $(2)/copies.inputs
	cp $$(addprefix $(3)/,$$(notdir $$($(1)_COPIES))) $(2)/
endef

$(eval $(call eco_handoff_rules,eco,$(HANDOFF)/zone_trigger_eco1,$(ECO_LEVEL)))
$(eval $(call eco_handoff_rules,eco2,$(HANDOFF)/zone_trigger_eco2,$(ECO2_LEVEL),constraints/zone_trigger_eco2.sdc,\
  constraints/zone_trigger_eco2_ports.sdc))
$(eval $(call eco_handoff_rules,eco3,$(HANDOFF)/zone_trigger_eco3,$(ECO3_LEVEL),constraints/zone_trigger_eco2.sdc,\
  constraints/zone_trigger_axi_reset.sdc constraints/zone_trigger_eco2_ports.sdc))
$(eval $(call eco_handoff_rules,eco4,$(HANDOFF)/zone_trigger_eco4,$(ECO4_LEVEL),constraints/zone_trigger_eco4.sdc,\
  constraints/zone_trigger_axi_reset.sdc))

# ECO 4's database is the one handed over. The released top's and the earlier ECOs' folders keep their
# layouts, with views written on sign-off's wires.
HANDOFF_SDCS := $(foreach mode,$(MODES),$(LANE_HANDOFF)/zone_lane_$(mode).sdc $(LANE_HANDOFF)/zone_lane_$(mode)_160.sdc \
  $(TOP_HANDOFF)/zone_trigger_$(mode).sdc $(TOP_HANDOFF)/zone_trigger_$(mode)_160.sdc)
HANDOFF_FILES := $(LANE_COPIES) $(LANE_SPEFS) $(filter $(LANE_HANDOFF)/%,$(HANDOFF_SDCS)) \
  $(TOP_COPIES) $(TOP_SPEFS) $(filter $(TOP_HANDOFF)/%,$(HANDOFF_SDCS)) \
  $(eco_COPIES) $(eco_SPEFS) $(eco_SDCS) $(eco2_COPIES) $(eco2_SPEFS) $(eco2_SDCS) $(eco3_COPIES) $(eco3_SPEFS) $(eco3_SDCS) \
  $(eco4_COPIES) $(eco4_SPEFS) $(eco4_SDCS)

handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
	@cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) | awk '{ printf "%14d  %s\n", $$5, $$9 }'

# Build both levels and the four ECOs of the top, sign each configuration off one after the other, run
# the project's checks on the released and the ECO databases, and list every verdict. A top's levels check
# reads its grade's lane run, so the lanes go before the tops. It finds the lane's GDS among the files
# that the lane's run recorded, and a run records only files inside the checkout, so BUILD must lie
# there (a link to another folder will do).
SIGNOFF_CONFIGS := $(GRADE_137_CONFIGS) $(GRADE_160_CONFIGS) zone_trigger_eco1 zone_trigger_eco1_160 zone_trigger_eco2 \
  zone_trigger_eco2_160 zone_trigger_eco3 zone_trigger_eco3_160 zone_trigger_eco4 zone_trigger_eco4_160

# The spare base is not handed over, and sign-off judges it by its frozen and goals checks alone, in a
# partial run. Its verdict stays PARTIAL and counts as a pass only when those checks pass. The goals
# of the top's limits bound the bench's figures and the die area, so the run takes the bench and
# placement checks too, which measure them.
PARTIAL_CONFIGS := zone_trigger_spares
SPARES_ONLY := frozen,goals,placement,bench

# A run with the release bars runs every check, so the partial run takes every flag but that one
SPARES_FLAGS = $(filter-out --release,$(SIGNOFF_FLAGS))
SPARES_CHECKS := frozen goals placement bench
ECO3_SPARE_DEF := $(ECO3_LEVEL)/spares/final.def

# Flags for every sign-off run, such as --record after a change that moves the recorded figures
SIGNOFF_FLAGS ?=
SIGNOFF_VERDICTS := $(BUILD)/signoff/verdicts.txt

# Inputs of a sign-off run: its configuration, limits and design, the sources, benches and constraints
# that the design names, and the build files of its level. A top's run also reads the lane's views,
# layout and report, and ECO 1's run its patched sources and the released top's DEF.
SIGNOFF_SOURCES := doc/interface.rst $(wildcard constraints/*.sdc) \
  $(sort $(wildcard rtl/*.v model/*.py tb/*.sv tb/models/*.v) $(shell find tests/cases -type f))
SIGNOFF_LANE_FILES := $(LANE)/zone_lane.lef $(LANE)/final.gds $(filter %.lib,$(LANE_VIEWS))
LANE_SIGNOFF := $(BUILD)/signoff/zone_lane/report.json
LANE_160_SIGNOFF := $(BUILD)/signoff/zone_lane_160/report.json

$(BUILD)/signoff/zone_lane.inputs $(BUILD)/signoff/zone_lane_160.inputs: $(LANE)/synth.v $(LANE)/final.def $(LANE)/final.gds
$(BUILD)/signoff/zone_trigger.inputs $(BUILD)/signoff/zone_trigger_160.inputs: $(TOP)/synth.v $(TOP)/final.def \
  $(TOP)/final.gds $(SIGNOFF_LANE_FILES)
$(BUILD)/signoff/zone_trigger_eco1.inputs $(BUILD)/signoff/zone_trigger_eco1_160.inputs: $(ECO_LEVEL)/synth.v \
  $(ECO_LEVEL)/final.def $(ECO_LEVEL)/final.gds $(ECO_LEVEL)/src.inputs $(TOP)/final.def $(SIGNOFF_LANE_FILES)
$(BUILD)/signoff/zone_trigger_eco2.inputs $(BUILD)/signoff/zone_trigger_eco2_160.inputs: $(ECO2_LEVEL)/synth.v \
  $(ECO2_LEVEL)/final.def $(ECO2_LEVEL)/final.gds $(ECO2_LEVEL)/src.inputs $(ECO_LEVEL)/final.def $(SIGNOFF_LANE_FILES)
$(BUILD)/signoff/zone_trigger_eco3.inputs $(BUILD)/signoff/zone_trigger_eco3_160.inputs: $(ECO3_LEVEL)/synth.v \
  $(ECO3_LEVEL)/final.def $(ECO3_LEVEL)/final.gds $(ECO3_LEVEL)/src.inputs $(ECO3_SPARE_DEF) $(SIGNOFF_LANE_FILES)
$(BUILD)/signoff/zone_trigger_eco4.inputs $(BUILD)/signoff/zone_trigger_eco4_160.inputs: $(ECO4_LEVEL)/synth.v \
  $(ECO4_LEVEL)/final.def $(ECO4_LEVEL)/final.gds $(ECO4_LEVEL)/src.inputs $(ECO3_LEVEL)/final.def $(SIGNOFF_LANE_FILES)
$(BUILD)/signoff/zone_trigger.inputs $(BUILD)/signoff/zone_trigger_eco1.inputs $(BUILD)/signoff/zone_trigger_eco2.inputs \
  $(BUILD)/signoff/zone_trigger_eco3.inputs $(BUILD)/signoff/zone_trigger_eco4.inputs: $(LANE_SIGNOFF)
$(BUILD)/signoff/zone_trigger_160.inputs $(BUILD)/signoff/zone_trigger_eco1_160.inputs \
  $(BUILD)/signoff/zone_trigger_eco2_160.inputs $(BUILD)/signoff/zone_trigger_eco3_160.inputs \
  $(BUILD)/signoff/zone_trigger_eco4_160.inputs: $(LANE_160_SIGNOFF)

# The spare base's configuration includes the top's limits and reads ECO 2's design and netlist, the
# spare base's DEF and ECO 2's DEF, which its frozen check starts from
$(BUILD)/signoff/zone_trigger_spares.inputs: signoff/zone_trigger_spares.toml signoff/zone_trigger.limits.toml \
  designs/zone_trigger_eco2.json $(ECO2_LEVEL)/synth.v $(ECO3_SPARE_DEF) $(ECO2_LEVEL)/final.def $(SIGNOFF_LANE_FILES) \
  $(LANE_SIGNOFF) $(ECO2_LEVEL)/src/applied FORCE
	$(call stamp,$(filter-out FORCE,$^),--only $(SPARES_ONLY) $(SPARES_FLAGS) $(shell $(SIGNOFF) --version 2>&1 | head -1))

$(BUILD)/signoff/zone_trigger_spares/report.json: $(BUILD)/signoff/zone_trigger_spares.inputs
	@echo "signoff: zone_trigger_spares, $(SPARES_ONLY) only, log $(BUILD)/signoff/zone_trigger_spares.log"
	@$(SIGNOFF) run signoff/zone_trigger_spares.toml --only $(SPARES_ONLY) $(SPARES_FLAGS) \
	  -D build=$(BUILD) -j $(THREADS) --out $(@D) > $(BUILD)/signoff/zone_trigger_spares.log 2>&1; \
	code=$$?; grep '^FAIL\|^ERROR' $(BUILD)/signoff/zone_trigger_spares.log; \
	grep '^SIGNOFF ' $(BUILD)/signoff/zone_trigger_spares.log | tail -1 | grep . || echo "signoff: zone_trigger_spares gave no verdict (exit $$code)"; \
	[ -f $@ ] && [ $@ -nt $< ]

$(BUILD)/signoff/%.inputs: signoff/%.toml signoff/%.limits.toml designs/%.json $(SIGNOFF_SOURCES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SIGNOFF_FLAGS) $(shell $(SIGNOFF) --version 2>&1 | head -1))

# Run a configuration again only when its inputs change. A run that ends without a report fails, and
# its verdict stays in its log.
$(BUILD)/signoff/%/report.json: $(BUILD)/signoff/%.inputs
	@echo "signoff: $*, log $(BUILD)/signoff/$*.log"
	@$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) -j $(THREADS) --out $(@D) > $(BUILD)/signoff/$*.log 2>&1; \
	code=$$?; grep '^FAIL\|^ERROR' $(BUILD)/signoff/$*.log; \
	grep '^SIGNOFF ' $(BUILD)/signoff/$*.log | tail -1 | grep . || echo "signoff: $* gave no verdict (exit $$code)"; \
	[ -f $@ ] && [ $@ -nt $< ]

# make -n still runs every line that calls make. In a dry run the line of the sign-off runs therefore
# only lists them, and the line of the checks stops at once, so that both leave the last run's logs
# alone. Each configuration is made on its own, so that a failed run stops none of the others, and a
# lane's report is not made again for its top once its run has been tried. A configuration whose
# inputs are unchanged keeps the verdict in its log.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff: $(LANE)/final.gds $(LANE_VIEWS) $(TOP)/final.gds $(ECO_LEVEL)/final.gds $(ECO_LEVEL)/synth.v $(ECO2_LEVEL)/final.gds \
  $(ECO2_LEVEL)/synth.v $(ECO3_SPARE_DEF) $(ECO3_LEVEL)/final.gds $(ECO3_LEVEL)/synth.v $(ECO4_LEVEL)/final.gds \
  $(ECO4_LEVEL)/synth.v
	@case "$(abspath $(BUILD))" in "$(CURDIR)"/*) ;; \
	  *) echo "signoff: BUILD ($(BUILD)) lies outside the checkout, where the top cannot find the lane's run"; exit 1;; esac
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_VERDICTS)
	@$(if $(DRY_RUN),$(MAKE) --no-print-directory $(call signoff_reports,$(SIGNOFF_CONFIGS) $(PARTIAL_CONFIGS)); exit 0;) \
	started=$$(date +%s); tried=""; \
	for config in $(SIGNOFF_CONFIGS) $(PARTIAL_CONFIGS); do \
	  log=$(BUILD)/signoff/$$config.log; \
	  $(MAKE) --no-print-directory $$tried $(BUILD)/signoff/$$config/report.json; code=$$?; \
	  tried="$$tried -o $(BUILD)/signoff/$$config/report.json"; \
	  verdict=$$(grep -s '^SIGNOFF ' $$log | tail -1); \
	  if [ -f $$log ] && [ $$(stat -c %Y $$log) -ge $$started ]; then [ -n "$$verdict" ] || verdict="no verdict"; \
	  elif [ $$code -eq 0 ]; then echo "signoff: $$config, inputs unchanged since the run in $$log"; echo "$$verdict"; \
	  else verdict="not run (make exit $$code)"; echo "signoff: $$config $$verdict"; fi; \
	  case " $(PARTIAL_CONFIGS) " in *" $$config "*) \
	    missing=""; case "$$verdict" in "SIGNOFF PARTIAL"*) ;; *) missing="no PARTIAL verdict";; esac; \
	    for check in $(SPARES_CHECKS); do \
	      grep -qs "^PASS  *$$check " $$log || missing="$$missing$${missing:+, }$$check not passed"; done; \
	    if [ -z "$$missing" ]; then verdict="$$verdict; $(SPARES_CHECKS): pass"; else verdict="$$verdict; FAIL: $$missing"; fi;; \
	  esac; \
	  printf '%-24s %s\n' $$config "$$verdict" >> $(SIGNOFF_VERDICTS); \
	done
	@$(if $(DRY_RUN),exit 0;) echo "signoff: project checks of the released and the four ECO databases at" \
	  "$(CHECK_PERIODS) ns, log $(BUILD)/signoff/checks.log"; \
	$(MAKE) --no-print-directory checks > $(BUILD)/signoff/checks.log 2>&1; \
	count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/signoff/checks.log | tail -1); \
	failures=$$(sed -n 's/^checks: failed://p' $(BUILD)/signoff/checks.log | tail -1); \
	for check in $(RELEASED_CHECKS) $(ECO_CHECK_TARGETS) $(ECO2_CHECK_TARGETS) $(ECO3_CHECK_TARGETS) $(ECO4_CHECK_TARGETS); do \
	  case " $(ECO4_CHECK_TARGETS) " in *" $$check "*) database=zone_trigger_eco4;; \
	    *) case " $(ECO3_CHECK_TARGETS) " in *" $$check "*) database=zone_trigger_eco3;; \
	    *) case " $(ECO2_CHECK_TARGETS) " in *" $$check "*) database=zone_trigger_eco2;; \
	    *) case " $(ECO_CHECK_TARGETS) " in *" $$check "*) database=zone_trigger_eco1;; *) database=released;; esac;; esac;; esac;; esac; \
	  if [ -z "$$count" ]; then result="not run to the end"; \
	  elif echo " $$failures " | grep -q " $$check "; then \
	    case " $(PENDING_CHECKS) " in *" $$check "*) result="FAIL, pending";; *) result=FAIL;; esac; \
	  else result=pass; fi; \
	  printf '%-30s %-18s %s\n' $$check $$database "$$result" >> $(SIGNOFF_VERDICTS); \
	done; \
	echo "signoff: results"; \
	cat $(SIGNOFF_VERDICTS); \
	total=$$(wc -l < $(SIGNOFF_VERDICTS)); \
	passed=$$(grep -c ' SIGNOFF PASS\| pass$$' $(SIGNOFF_VERDICTS)); \
	pending=$$(grep -c ' FAIL, pending$$' $(SIGNOFF_VERDICTS)); \
	echo "$$passed passed, $$((total - passed)) failed, $$pending of them pending"; \
	[ $$((passed + pending)) -eq $$total ] && \
	  [ $$total -eq $(words $(SIGNOFF_CONFIGS) $(PARTIAL_CONFIGS) $(RELEASED_CHECKS) $(ECO_CHECK_TARGETS) $(ECO2_CHECK_TARGETS) \
	  $(ECO3_CHECK_TARGETS) $(ECO4_CHECK_TARGETS)) ]

# Skew schedule table: each mode, corner and grade of the lane alone and of the top with its four
# lanes in a session of its own, then the document. The clock figures must agree between the grades,
# and the page gives them once.
SKEW_TABLE := $(BUILD)/skew_table
SKEW_CORNERS := slow fast

define skew_session
	{ name=$(1)_$(2)_$(3)_$(4); \
	  CLK_SMP_PERIOD=$(4) SIGNOFF_MODE=$(2) CORNER=$(3) TABLE_LEVEL=$(1) TABLE_FILE=$(SKEW_TABLE)/$$name.txt \
	  LANE_EXPORT=$(CHECKS)/zone_lane TOP_EXPORT=$(CHECKS)/zone_trigger LANE_SDC=$(LANE_SDC) TOP_SDC=$(TOP_SDC) \
	  REPORT_DIR=$(SKEW_TABLE) CORNER_LIBS="$(CELL_LIB_$(3)) $(LANE_SRAM_LIB_$(3)) $(TOP_SRAM_LIB_$(3))" \
	  timeout $(CHECK_TIMEOUT) $(PNR) -log $(SKEW_TABLE)/logs/$$name.log tests/skew_table.tcl > /dev/null \
	  || { tail -5 $(SKEW_TABLE)/logs/$$name.log; exit 1; }; \
	  grep -h '^skew_table: ' $(SKEW_TABLE)/logs/$$name.log; }
endef

skew-table: checks-export
	@rm -rf $(SKEW_TABLE) && mkdir -p $(SKEW_TABLE)/logs
	@$(foreach period,$(CHECK_PERIODS),$(foreach level,zone_lane zone_trigger,$(foreach mode,$(MODES),\
	  $(foreach corner,$(SKEW_CORNERS),$(call skew_session,$(level),$(mode),$(corner),$(period)) &&)))) true
	$(CHECK_PYTHON) tests/skew_table.py --results $(SKEW_TABLE) --lane-export $(CHECKS)/zone_lane \
	  --top-export $(CHECKS)/zone_trigger --periods $(CHECK_PERIODS) --out doc/skew_schedule.rst

# Hold cells of each level, timed at each mode and corner in a session of its own on the hand-off's
# wires, then the document. Both grades share the layout and so its hold cells, and no hold check
# depends on the clk_smp period, so the sessions read the constraints at the faster grade alone.
HOLD_REPORT := $(BUILD)/hold_report
HOLD_PERIOD := $(GRADE_160_PERIOD)

define hold_session
	{ CLK_SMP_PERIOD=$(HOLD_PERIOD) SIGNOFF_MODE=$(3) CORNER=$(4) CELL_LIB=$(CELL_LIB_$(4)) MACRO_LIBS="$(strip $(5))" \
	  SPEF_FILE=$(strip $(6)) \
	  TABLE_FILE=$(HOLD_REPORT)/$(1)_$(3)_$(4).txt $(2) \
	  timeout $(CHECK_TIMEOUT) $(PNR) -log $(HOLD_REPORT)/logs/$(1)_$(3)_$(4).log tests/hold_report.tcl > /dev/null \
	  || { tail -5 $(HOLD_REPORT)/logs/$(1)_$(3)_$(4).log; exit 1; }; \
	  grep -h '^hold_report: ' $(HOLD_REPORT)/logs/$(1)_$(3)_$(4).log; }
endef

HOLD_LANE_ENV = DESIGN=zone_lane LEVEL_DIR=$(LANE) SDC_FILE=$(LANE_SDC) MACRO_LEFS="$(LANE_SRAM_LEF)"
HOLD_TOP_ENV = DESIGN=zone_trigger LEVEL_DIR=$(TOP) SDC_FILE=$(TOP_SDC) MACRO_LEFS="$(TOP_SRAM_LEF) $(LANE)/zone_lane.lef"

hold-report: $(LANE)/place.def $(TOP)/place.def $(LANE_VIEWS) $(LANE_SPEFS) $(TOP_SPEFS)
	@rm -rf $(HOLD_REPORT) && mkdir -p $(HOLD_REPORT)/logs
	@$(foreach mode,$(MODES),$(foreach corner,slow fast,\
	  $(call hold_session,zone_lane,$(HOLD_LANE_ENV),$(mode),$(corner),$(LANE_SRAM_LIB_$(corner)),\
	    $(LANE_HANDOFF)/zone_lane_$(corner).spef) && \
	  $(call hold_session,zone_trigger,$(HOLD_TOP_ENV),$(mode),$(corner),$(TOP_SRAM_LIB_$(corner)) $(LANE)/zone_lane_$(corner).lib,\
	    $(TOP_HANDOFF)/zone_trigger_$(corner).spef) &&)) true
	$(CHECK_PYTHON) tests/hold_report.py --results $(HOLD_REPORT) --lane-logs $(LANE)/logs --top-logs $(TOP)/logs \
	  --period $(HOLD_PERIOD) --out doc/hold_buffers.rst
