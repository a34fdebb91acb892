# Project checks beyond sign-off
include tools/checks.mk

CHECKS := $(BUILD)/checks
CHECK_CASES := $(CHECKS)/cases
CHECK_PYTHON ?= python3
CHECK_TIMEOUT ?= 1800

# Each check reads the latest of these stages that a level has, once these targets have built them.
# The lane's trial route is left out, since it comes before the tree.
LANE_CHECK_STAGES ?= final route clock place
TOP_CHECK_STAGES ?= final route groute repair clock place
CHECK_DATABASES ?= lane-final top-final

# A net with more register clock pins than this shows that a level has no clock tree yet
TREE_FANOUT ?= 32

# Grades: the clk_smp period of each, and its sign-off configurations, lane before top. One layout
# serves both grades, so only the checks whose figures follow the period run at each. The clock
# checks read the constraints once, at the faster grade, since no clock arrival depends on the period.
GRADE_137_PERIOD := 7.272
GRADE_160_PERIOD := 6.25
GRADE_137_CONFIGS := zone_lane zone_trigger
GRADE_160_CONFIGS := zone_lane_160 zone_trigger_160
CHECK_PERIODS ?= $(GRADE_137_PERIOD) $(GRADE_160_PERIOD)
CLOCK_CHECK_PERIOD ?= $(GRADE_160_PERIOD)

# Sign-off reports of configurations, which hold each level's static drop
signoff_reports = $(foreach config,$(1),$(BUILD)/signoff/$(config)/report.json)

# ECO 1 of the top, checked as the released top is, with the released lanes. Its checks keep their
# files in a folder of their own.
ECO_LEVEL := $(BUILD)/zone_trigger_eco1
ECO_CHECK_STAGES ?= final route groute
ECO_CHECK_DATABASES ?= lane-final eco-final
ECO_CHECKS := $(CHECKS)/eco1
ECO_EXPORT := $(ECO_CHECKS)/zone_trigger_eco1
GRADE_137_ECO_CONFIGS := zone_lane zone_trigger_eco1
GRADE_160_ECO_CONFIGS := zone_lane_160 zone_trigger_eco1_160

# Kit views of the checks. The cell models take their functions from the kit's Liberty, because the
# platform's copy writes some of them with postfix negation (RESET_B'), which the model writer does
# not read. Both copies give every cell the same function.
SRAM_MODELS := $(addprefix $(KIT_VIEWS)/sg13g2_sram/verilog/,$(LANE_SRAM).v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TOP_SRAM).v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
MODEL_LIB := $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_MODELS := $(CHECKS)/cell_models.v

CHECK_LANE_ENV = DESIGN=zone_lane LEVEL_DIR=$(LANE) SDC_FILE=$(LANE_SDC) CHECK_STAGES="$(LANE_CHECK_STAGES)" \
  MACRO_LEFS="$(LANE_SRAM_LEF)" MACRO_LIBS="$(LANE_SRAM_LIB)"
CHECK_TOP_ENV = DESIGN=zone_trigger LEVEL_DIR=$(TOP) SDC_FILE=$(TOP_SDC) CHECK_STAGES="$(TOP_CHECK_STAGES)" \
  MACRO_LEFS="$(TOP_SRAM_LEF) $(LANE)/zone_lane.lef" MACRO_LIBS="$(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib"

# The checks' lines name the ECO by its folder, while its module stays zone_trigger
CHECK_ECO_ENV = DESIGN=zone_trigger_eco1 LEVEL_DIR=$(ECO_LEVEL) SDC_FILE=$(TOP_SDC) CHECK_STAGES="$(ECO_CHECK_STAGES)" \
  MACRO_LEFS="$(TOP_SRAM_LEF) $(LANE)/zone_lane.lef" MACRO_LIBS="$(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib"

CHECK_NAMES := scan reset flat-timing insertion skew schedule hold utilization ir
ECO_CHECK_NAMES := $(CHECK_NAMES)
RELEASED_CHECKS := $(addprefix check-,$(CHECK_NAMES))
ECO_CHECK_TARGETS := $(addprefix check-eco-,$(ECO_CHECK_NAMES)) check-reset-domains
CHECK_CASE_NAMES := scan-cut scan-swap reset-lost path-late clock-late write-clock-late hold-heavy utilization-dense \
  ir-over eco-scan-extra reset-domains-write-full reset-domains-small

.PHONY: checks check-cases checks-export checks-export-eco $(RELEASED_CHECKS) $(ECO_CHECK_TARGETS) \
  $(addprefix case-,$(CHECK_CASE_NAMES))

# Run each target even after a failure, and count them
define run_all
	@passed=0; failed=0; failures=""; \
	for target in $(1); do \
	  echo "$(2): $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$target"; fi; \
	done; \
	[ -z "$$failures" ] || echo "$(2): failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

checks:
	$(call run_all,$(RELEASED_CHECKS) $(ECO_CHECK_TARGETS),checks)

check-cases:
	$(call run_all,$(addprefix case-,$(CHECK_CASE_NAMES)),check-cases)

# Export a level's latest database as a netlist with its parasitics: level environment, folder, and a case
# that damages the copy
define export_level
	@mkdir -p $(2)
	@$(1) EXPORT_DIR=$(2) TREE_FANOUT=$(TREE_FANOUT) $(if $(3),CASE_FILE=$(3)) \
	  timeout $(CHECK_TIMEOUT) $(PNR) -log $(2)/export.log tests/export_level.tcl > /dev/null || { tail -20 $(2)/export.log; exit 1; }
	@grep -h '^export:\|^case:' $(2)/export.log
endef

# Export a level again only when the database that it reads or the export's own inputs change. The
# database is the first of the level's check stages that exists: level folder and stages.
EXPORT_FILES := netlist.v parasitics.spef export.info
export_database = $(firstword $(foreach stage,$(2),$(wildcard $(1)/$(stage).odb)))
EXPORT_INPUTS := tests/export_level.tcl flow/common.tcl $(TECH_LEF) $(CELL_LEF) $(CELL_LIB)

checks-export: $(addprefix $(CHECKS)/zone_lane/,$(EXPORT_FILES)) $(addprefix $(CHECKS)/zone_trigger/,$(EXPORT_FILES))

checks-export-eco: $(addprefix $(CHECKS)/zone_lane/,$(EXPORT_FILES)) $(addprefix $(ECO_EXPORT)/,$(EXPORT_FILES))

$(CHECKS)/zone_lane/export.inputs: $(filter lane-%,$(CHECK_DATABASES) $(ECO_CHECK_DATABASES)) $(EXPORT_INPUTS) \
  $(LANE_SDC) $(LANE_SRAM_LEF) $(LANE_SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE $(CHECK_DATABASES) $(ECO_CHECK_DATABASES),$^) \
	  $(call export_database,$(LANE),$(LANE_CHECK_STAGES)),$(LANE_CHECK_STAGES) fanout $(TREE_FANOUT))

$(CHECKS)/zone_trigger/export.inputs: $(filter top-%,$(CHECK_DATABASES)) $(EXPORT_INPUTS) $(TOP_SDC) $(TOP_SRAM_LEF) \
  $(TOP_SRAM_LIB) $(LANE)/zone_lane.lef $(LANE)/zone_lane_slow.lib FORCE
	$(call stamp,$(filter-out FORCE $(CHECK_DATABASES),$^) \
	  $(call export_database,$(TOP),$(TOP_CHECK_STAGES)),$(TOP_CHECK_STAGES) fanout $(TREE_FANOUT))

$(ECO_EXPORT)/export.inputs: $(filter eco-%,$(ECO_CHECK_DATABASES)) $(EXPORT_INPUTS) $(TOP_SDC) $(TOP_SRAM_LEF) \
  $(TOP_SRAM_LIB) $(LANE)/zone_lane.lef $(LANE)/zone_lane_slow.lib FORCE
	$(call stamp,$(filter-out FORCE $(ECO_CHECK_DATABASES),$^) \
	  $(call export_database,$(ECO_LEVEL),$(ECO_CHECK_STAGES)),$(ECO_CHECK_STAGES) fanout $(TREE_FANOUT))

$(addprefix $(CHECKS)/zone_lane/,$(EXPORT_FILES)) &: $(CHECKS)/zone_lane/export.inputs
	$(call export_level,$(CHECK_LANE_ENV),$(CHECKS)/zone_lane)

$(addprefix $(CHECKS)/zone_trigger/,$(EXPORT_FILES)) &: $(CHECKS)/zone_trigger/export.inputs
	$(call export_level,$(CHECK_TOP_ENV),$(CHECKS)/zone_trigger)

$(addprefix $(ECO_EXPORT)/,$(EXPORT_FILES)) &: $(ECO_EXPORT)/export.inputs
	$(call export_level,$(CHECK_ECO_ENV),$(ECO_EXPORT))

$(CHECKS)/cell_models.inputs: tests/cell_models.py $(MODEL_LIB) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(CELL_MODELS): $(CHECKS)/cell_models.inputs
	$(CHECK_PYTHON) tests/cell_models.py $@ $(MODEL_LIB)

# Run a check on a bad input, which must fail with the given line: check, case, log and command
define check_fails
	@mkdir -p $(dir $(3)); echo "$(1): bad input $(2)"; \
	if $(4) > $(3) 2>&1; then cat $(3); echo "$(1) case $(2): passed the check, which it must fail"; exit 1; fi; \
	if grep -q '$(strip $(5))' $(3); then grep -h '$(strip $(5))' $(3) | head -6; echo "$(1) case $(2): failed as it must"; \
	else tail -8 $(3); echo "$(1) case $(2): failed, but not with the line '$(strip $(5))'"; exit 1; fi
endef

# Scan shift through every chain of the lane and of the top with its four lanes
SCAN_SHIFT_COMMAND = SCAN_SIMULATE="$(SIMULATE)" $(CHECK_PYTHON) tests/scan_shift.py --timeout $(CHECK_TIMEOUT) \
  --models $(CELL_MODELS) $(SRAM_MODELS)
SCAN_SHIFT = $(SCAN_SHIFT_COMMAND) --lane-log $(LANE)/logs/place.log --top-log $(TOP)/logs/place.log

check-scan: checks-export $(CELL_MODELS)
	@status=0; \
	$(SCAN_SHIFT) --work $(CHECKS)/scan/zone_lane --lane-netlist $(CHECKS)/zone_lane/netlist.v || status=1; \
	$(SCAN_SHIFT) --top --work $(CHECKS)/scan/zone_trigger --lane-netlist $(CHECKS)/zone_lane/netlist.v \
	  --top-netlist $(CHECKS)/zone_trigger/netlist.v || status=1; \
	exit $$status

case-scan-cut: checks-export $(CELL_MODELS)
	$(call export_level,$(CHECK_LANE_ENV),$(CHECK_CASES)/scan_cut/zone_lane,tests/cases/checks/scan_cut_lane.tcl)
	$(call check_fails,check-scan,scan_cut_lane,$(CHECK_CASES)/scan_cut/check.log,\
	  $(SCAN_SHIFT) --work $(CHECK_CASES)/scan_cut/scan --lane-netlist $(CHECK_CASES)/scan_cut/zone_lane/netlist.v,\
	  ^scan_shift: chain [0-9]*: FAIL)

case-scan-swap: checks-export $(CELL_MODELS)
	$(call export_level,$(CHECK_TOP_ENV),$(CHECK_CASES)/scan_swap/zone_trigger,tests/cases/checks/scan_swap_top.tcl)
	$(call check_fails,check-scan,scan_swap_top,$(CHECK_CASES)/scan_swap/check.log,\
	  $(SCAN_SHIFT) --top --work $(CHECK_CASES)/scan_swap/scan --lane-netlist $(CHECKS)/zone_lane/netlist.v \
	  --top-netlist $(CHECK_CASES)/scan_swap/zone_trigger/netlist.v,^scan_shift: chain [0-9]*: FAIL)

# The edit leaves no stitch record of its own, so the ECO's chains are the released chains with each
# new register on the chain of the flop that the edit log says it follows: edit log and the record to
# write
define eco_chains
	$(CHECK_PYTHON) tests/eco_chains.py --netlist $(TOP)/final.v --record $(TOP)/logs/place.log --edit-log $(1) --out $(2)
endef

# Shift the four lanes and the edited top. The lane on its own is unchanged, and check-scan shifts it.
check-eco-scan: checks-export-eco $(CELL_MODELS)
	@mkdir -p $(ECO_CHECKS) && $(call eco_chains,$(ECO_LEVEL)/logs/edit.log,$(ECO_CHECKS)/chains.log)
	@$(SCAN_SHIFT_COMMAND) --top --work $(ECO_CHECKS)/scan --lane-netlist $(CHECKS)/zone_lane/netlist.v \
	  --top-netlist $(ECO_EXPORT)/netlist.v --lane-log $(LANE)/logs/place.log --top-log $(ECO_CHECKS)/chains.log

# A record with one register more than the released top holds must fail the released top's shift
case-eco-scan-extra: checks-export $(CELL_MODELS)
	@mkdir -p $(CHECK_CASES)/eco_scan_extra
	$(call eco_chains,tests/cases/checks/eco_stitch_extra.log,$(CHECK_CASES)/eco_scan_extra/chains.log)
	$(call check_fails,check-eco-scan,eco_stitch_extra,$(CHECK_CASES)/eco_scan_extra/check.log,\
	  $(SCAN_SHIFT_COMMAND) --top --work $(CHECK_CASES)/eco_scan_extra/scan --lane-netlist $(CHECKS)/zone_lane/netlist.v \
	  --top-netlist $(CHECKS)/zone_trigger/netlist.v --lane-log $(LANE)/logs/place.log \
	  --top-log $(CHECK_CASES)/eco_scan_extra/chains.log,^scan_shift: chain [0-9]*: FAIL)

# Four-state simulation of the RTL top after reset
CHECK_RTL := $(sort $(LANE_RTL) $(TOP_RTL))

define reset_outputs
	timeout $(CHECK_TIMEOUT) $(SIMULATE) $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/reset_outputs_tb.sv \
	  --top reset_outputs_tb > $(2) 2>&1; status=$$?; grep -h '^reset_outputs:' $(2); \
	  [ $$status -eq 0 ] && grep -q '^reset_outputs: PASS' $(2)
endef

check-reset: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset && $(call reset_outputs,$(CHECK_RTL),$(CHECKS)/reset/simulation.log)

# The ECO's patched copies of the RTL, lanes included
ECO_SOURCES ?= eco-src

check-eco-reset: $(ECO_SOURCES) $(CELL_MODELS)
	@mkdir -p $(ECO_CHECKS)/reset && \
	  $(call reset_outputs,$(addprefix $(ECO_LEVEL)/src/,$(CHECK_RTL)),$(ECO_CHECKS)/reset/simulation.log)

case-reset-lost: $(CELL_MODELS)
	@mkdir -p $(CHECK_CASES)/reset_lost
	sed -f tests/cases/checks/reset_lost_control_regs.sed rtl/control_regs.v > $(CHECK_CASES)/reset_lost/control_regs.v
	@! cmp -s rtl/control_regs.v $(CHECK_CASES)/reset_lost/control_regs.v || { echo "case-reset-lost: the RTL was not changed"; exit 1; }
	$(call check_fails,check-reset,reset_lost_control_regs,$(CHECK_CASES)/reset_lost/check.log,\
	  { $(call reset_outputs,$(filter-out rtl/control_regs.v,$(CHECK_RTL)) $(CHECK_CASES)/reset_lost/control_regs.v,\
	  $(CHECK_CASES)/reset_lost/simulation.log); },^reset_outputs: s_axi.* unknown)

# Flat sessions of both levels: script, mode, corner, clk_smp period, the folders of the exports, and
# the folder of the reports
define flat_session
	{ log=$(CHECKS)/logs/$(basename $(notdir $(1)))_$(2)_$(3)_$(4)$(if $(6),_$(notdir $(6))).log; \
	  CLK_SMP_PERIOD=$(4) SIGNOFF_MODE=$(2) CORNER=$(3) LANE_EXPORT=$(or $(5),$(CHECKS)/zone_lane) \
	  TOP_EXPORT=$(or $(6),$(CHECKS)/zone_trigger) REPORT_DIR=$(or $(7),$(CHECKS)/reports) TOP_SDC=$(TOP_SDC) \
	  CORNER_LIBS="$(CELL_LIB_$(3)) $(LANE_SRAM_LIB_$(3)) $(TOP_SRAM_LIB_$(3))" \
	  timeout $(CHECK_TIMEOUT) $(PNR) -log $$log $(1) > /dev/null; code=$$?; \
	  grep -h '^[a-z_]*: \|^\[ *[0-9.]* s\]\|^Error' $$log; [ $$code -eq 0 ] && grep -q ': PASS' $$log; }
endef

$(CHECKS)/logs $(CHECKS)/reports $(ECO_CHECKS)/reports:
	mkdir -p $@

# Flat timing at each grade's period, since the constraints' clocks, budgets and path limits follow it
check-flat-timing: checks-export | $(CHECKS)/logs $(CHECKS)/reports
	@status=0; $(foreach period,$(CHECK_PERIODS),$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call flat_session,tests/flat_timing.tcl,$(mode),$(corner),$(period)) || status=1;))) exit $$status

check-insertion: checks-export | $(CHECKS)/logs $(CHECKS)/reports
	@$(call flat_session,tests/clock_insertion.tcl,func,slow,$(CLOCK_CHECK_PERIOD))

check-skew: checks-export | $(CHECKS)/logs $(CHECKS)/reports
	@status=0; $(foreach mode,func shift,$(foreach corner,slow typ fast,\
	  $(call flat_session,tests/clock_skew.tcl,$(mode),$(corner),$(CLOCK_CHECK_PERIOD)) || status=1;)) exit $$status

check-schedule: checks-export | $(CHECKS)/logs $(CHECKS)/reports
	@$(call flat_session,tests/skew_schedule.tcl,func,slow,$(CLOCK_CHECK_PERIOD))

# The same sessions with the edited top in place of the released one
eco_session = $(call flat_session,$(1),$(2),$(3),$(4),,$(ECO_EXPORT),$(ECO_CHECKS)/reports)

check-eco-flat-timing: checks-export-eco | $(CHECKS)/logs $(ECO_CHECKS)/reports
	@status=0; $(foreach period,$(CHECK_PERIODS),$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call eco_session,tests/flat_timing.tcl,$(mode),$(corner),$(period)) || status=1;))) exit $$status

check-eco-insertion: checks-export-eco | $(CHECKS)/logs $(ECO_CHECKS)/reports
	@$(call eco_session,tests/clock_insertion.tcl,func,slow,$(CLOCK_CHECK_PERIOD))

check-eco-skew: checks-export-eco | $(CHECKS)/logs $(ECO_CHECKS)/reports
	@status=0; $(foreach mode,func shift,$(foreach corner,slow typ fast,\
	  $(call eco_session,tests/clock_skew.tcl,$(mode),$(corner),$(CLOCK_CHECK_PERIOD)) || status=1;)) exit $$status

check-eco-schedule: checks-export-eco | $(CHECKS)/logs $(ECO_CHECKS)/reports
	@$(call eco_session,tests/skew_schedule.tcl,func,slow,$(CLOCK_CHECK_PERIOD))

# A late lane result must fail flat timing even at the slower grade
case-path-late: checks-export | $(CHECKS)/logs $(CHECKS)/reports
	$(call export_level,$(CHECK_TOP_ENV),$(CHECK_CASES)/path_late,tests/cases/checks/path_late_top.tcl)
	$(call check_fails,check-flat-timing,path_late_top,$(CHECK_CASES)/path_late.log,\
	  $(call flat_session,tests/flat_timing.tcl,func,slow,$(GRADE_137_PERIOD),,$(CHECK_CASES)/path_late),\
	  ^flat_timing: FAIL func slow at $(GRADE_137_PERIOD) ns: worst setup)

# One late lane clock must fail the insertion, skew and schedule checks
case-clock-late: checks-export | $(CHECKS)/logs $(CHECKS)/reports
	$(call export_level,$(CHECK_TOP_ENV),$(CHECK_CASES)/clock_late,tests/cases/checks/clock_late_top.tcl)
	$(call check_fails,check-insertion,clock_late_top,$(CHECK_CASES)/clock_late_insertion.log,\
	  $(call flat_session,tests/clock_insertion.tcl,func,slow,$(CLOCK_CHECK_PERIOD),,$(CHECK_CASES)/clock_late),\
	  ^clock_insertion: FAIL insertion)
	$(call check_fails,check-skew,clock_late_top,$(CHECK_CASES)/clock_late_skew.log,\
	  $(call flat_session,tests/clock_skew.tcl,func,slow,$(CLOCK_CHECK_PERIOD),,$(CHECK_CASES)/clock_late),\
	  ^clock_skew: FAIL func slow core: skew)
	$(call check_fails,check-schedule,clock_late_top,$(CHECK_CASES)/clock_late_schedule.log,\
	  $(call flat_session,tests/skew_schedule.tcl,func,slow,$(CLOCK_CHECK_PERIOD),,$(CHECK_CASES)/clock_late),\
	  ^skew_schedule: FAIL u_lane2 lane_macros: offset)

# Late write clocks on the record SRAMs must fail the schedule check on their own group
case-write-clock-late: checks-export | $(CHECKS)/logs $(CHECKS)/reports
	$(call export_level,$(CHECK_TOP_ENV),$(CHECK_CASES)/write_clock_late,tests/cases/checks/write_clock_late_top.tcl)
	$(call check_fails,check-schedule,write_clock_late_top,$(CHECK_CASES)/write_clock_late_schedule.log,\
	  $(call flat_session,tests/skew_schedule.tcl,func,slow,$(CLOCK_CHECK_PERIOD),,$(CHECK_CASES)/write_clock_late),\
	  ^skew_schedule: FAIL top record_write: offset)

# Hold buffer area and utilization of each level: script, level environment, export folder and more settings
define level_session
	{ log=$(CHECKS)/logs/$(basename $(notdir $(1)))_$(notdir $(3))$(4).log; \
	  $(2) EXPORT_DIR=$(3) $(5) timeout $(CHECK_TIMEOUT) $(PNR) -log $$log $(1) > /dev/null; code=$$?; \
	  grep -h '^[a-z_]*: \|^Error' $$log; [ $$code -eq 0 ] && grep -q ': PASS' $$log; }
endef

check-hold: checks-export | $(CHECKS)/logs
	@status=0; \
	$(call level_session,tests/hold_buffers.tcl,$(CHECK_LANE_ENV),$(CHECKS)/zone_lane) || status=1; \
	$(call level_session,tests/hold_buffers.tcl,$(CHECK_TOP_ENV),$(CHECKS)/zone_trigger) || status=1; \
	exit $$status

# The edit keeps every released cell where it was, so the ECO's hold cells are told apart by the
# released top's placed masters
check-eco-hold: checks-export-eco | $(CHECKS)/logs
	@$(call level_session,tests/hold_buffers.tcl,$(CHECK_ECO_ENV),$(ECO_EXPORT),,LEVEL_DIR=$(TOP))

case-hold-heavy: checks-export | $(CHECKS)/logs
	$(call check_fails,check-hold,hold_heavy_lane,$(CHECK_CASES)/hold_heavy.log,\
	  $(call level_session,tests/hold_buffers.tcl,$(CHECK_LANE_ENV),$(CHECKS)/zone_lane,_case,\
	  CASE_FILE=tests/cases/checks/hold_heavy_lane.tcl),^hold_buffers: FAIL zone_lane: hold buffers are)

# The latest stage's figure is printed beside the floorplan's, which the plan sets
check-utilization: checks-export | $(CHECKS)/logs
	@status=0; \
	$(call level_session,tests/utilization.tcl,$(CHECK_LANE_ENV),$(CHECKS)/zone_lane,_latest,\
	  UTILIZATION_STAGE=latest PLANNED_UTILIZATION=52) || true; \
	$(call level_session,tests/utilization.tcl,$(CHECK_LANE_ENV),$(CHECKS)/zone_lane,,\
	  UTILIZATION_STAGE=floorplan PLANNED_UTILIZATION=52) || status=1; \
	$(call level_session,tests/utilization.tcl,$(CHECK_TOP_ENV),$(CHECKS)/zone_trigger,_latest,\
	  UTILIZATION_STAGE=latest PLANNED_UTILIZATION=54) || true; \
	$(call level_session,tests/utilization.tcl,$(CHECK_TOP_ENV),$(CHECKS)/zone_trigger,,\
	  UTILIZATION_STAGE=floorplan PLANNED_UTILIZATION=54) || status=1; \
	exit $$status

# The edit keeps the released outline and has no floorplan of its own. Its starting figure is that of
# the floorplan stage run on its netlist, in a folder of the checks.
ECO_FLOORPLAN := $(ECO_CHECKS)/floorplan
ECO_FLOORPLAN_ENV = DESIGN=zone_trigger LEVEL_DIR=$(ECO_FLOORPLAN) SDC_FILE=$(TOP_SDC) \
  MACRO_LEFS="$(TOP_SRAM_LEF) $(LANE)/zone_lane.lef" MACRO_LIBS="$(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib"

check-eco-utilization: checks-export-eco | $(CHECKS)/logs
	@rm -rf $(ECO_FLOORPLAN) && mkdir -p $(ECO_FLOORPLAN)/logs && cp $(ECO_LEVEL)/synth.v $(ECO_FLOORPLAN)/
	@$(ECO_FLOORPLAN_ENV) timeout $(CHECK_TIMEOUT) $(PNR) -log $(ECO_FLOORPLAN)/logs/floorplan.log \
	  flow/zone_trigger/floorplan.tcl > /dev/null || { tail -20 $(ECO_FLOORPLAN)/logs/floorplan.log; exit 1; }
	@grep "^outline: WARNING\|^utilization" $(ECO_FLOORPLAN)/logs/floorplan.log
	@status=0; \
	$(call level_session,tests/utilization.tcl,$(CHECK_ECO_ENV),$(ECO_EXPORT),_latest,\
	  UTILIZATION_STAGE=latest PLANNED_UTILIZATION=54) || true; \
	$(call level_session,tests/utilization.tcl,$(CHECK_ECO_ENV),$(ECO_EXPORT),,\
	  LEVEL_DIR=$(ECO_FLOORPLAN) UTILIZATION_STAGE=floorplan PLANNED_UTILIZATION=54) || status=1; \
	exit $$status

case-utilization-dense: checks-export | $(CHECKS)/logs
	$(call check_fails,check-utilization,utilization_dense_lane,$(CHECK_CASES)/utilization_dense.log,\
	  $(call level_session,tests/utilization.tcl,$(CHECK_LANE_ENV),$(CHECKS)/zone_lane,_case,\
	  UTILIZATION_STAGE=floorplan PLANNED_UTILIZATION=52 CASE_FILE=tests/cases/checks/utilization_dense_lane.tcl),\
	  ^utilization: FAIL zone_lane starts at)

# Static drop of both levels from their sign-off reports, at each grade
check-ir:
	@$(CHECK_PYTHON) tests/ir_drop.py --grade 137.5 $(call signoff_reports,$(GRADE_137_CONFIGS)) \
	  --grade 160 $(call signoff_reports,$(GRADE_160_CONFIGS))

check-eco-ir:
	@$(CHECK_PYTHON) tests/ir_drop.py --grade 137.5 $(call signoff_reports,$(GRADE_137_ECO_CONFIGS)) \
	  --grade 160 $(call signoff_reports,$(GRADE_160_ECO_CONFIGS))

# A grade over the limit fails the check, although the other grade is within it
case-ir-over:
	$(call check_fails,check-ir,ir_over,$(CHECK_CASES)/ir_over.log,\
	  $(CHECK_PYTHON) tests/ir_drop.py \
	  --grade 137.5 $(addprefix tests/cases/checks/ir_within/,zone_lane.json zone_trigger.json) \
	  --grade 160 $(addprefix tests/cases/checks/ir_over/,zone_lane.json zone_trigger.json),^ir_drop: FAIL 160)

# Reset-domain crossings of a synthesized top in mission mode, with the lanes as black boxes
RESET_DOMAIN_LIBS = $(CELL_LIB) $(TOP_SRAM_LIB) $(LANE)/zone_lane_slow.lib
ECO_NETLISTS ?= lane-views eco-synth
RELEASED_NETLISTS ?= lane-views top-synth

RESET_DOMAINS = $(CHECK_PYTHON) tests/reset_domains.py $(foreach lib,$(RESET_DOMAIN_LIBS),--liberty $(lib))

# The group in which the record queue reads the FIFO's write_full across the write side's reset. ECO 1
# removes it.
WRITE_FULL_GROUP := u_trigger_back.u_record_fifo.write_full -> u_trigger_back.u_record_queue.
WRITE_FULL_SOURCE := u_trigger_back.u_record_fifo.write_full

# Judge the ECO's netlist. The crossings between the rst_cfg_n and rst_smp_n domains, which the ECO
# does not change, still fail it.
check-reset-domains: $(ECO_NETLISTS)
	$(RESET_DOMAINS) $(ECO_LEVEL)/synth.v

case-reset-domains-write-full: $(RELEASED_NETLISTS)
	$(call check_fails,check-reset-domains,released_write_full,$(CHECK_CASES)/reset_domains_released.log,\
	  $(RESET_DOMAINS) $(TOP)/synth.v,$(WRITE_FULL_GROUP))

# The check's own small netlists, each with the verdict and the line that it must give
case-reset-domains-small:
	RESET_CASES_BUILD=$(CHECK_CASES)/reset_domains tests/reset_domains_cases.sh

# Time the top's one-cycle loops on its placement at the flow's period
.PHONY: loop-timing
loop-timing: $(TOP)/place.odb
	@$(CHECK_TOP_ENV) CLK_SMP_PERIOD=$(FLOW_PERIOD) $(PNR) -log $(TOP)/logs/loops.log tests/loop_timing.tcl > /dev/null; \
	  status=$$?; grep '^loops\|^Error' $(TOP)/logs/loops.log; exit $$status
