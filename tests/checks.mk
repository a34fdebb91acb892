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

# The functional ECOs of the top, each checked as the released top is, with the released lanes. Each
# keeps its checks' files in a folder of its own.
ECO_LEVEL := $(BUILD)/zone_trigger_eco1
ECO2_LEVEL := $(BUILD)/zone_trigger_eco2
ECO3_LEVEL := $(BUILD)/zone_trigger_eco3
ECO4_LEVEL := $(BUILD)/zone_trigger_eco4
ECO_CHECK_STAGES ?= final route groute
ECO_CHECKS := $(CHECKS)/eco1
ECO2_CHECKS := $(CHECKS)/eco2
ECO3_CHECKS := $(CHECKS)/eco3
ECO4_CHECKS := $(CHECKS)/eco4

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

CHECK_NAMES := scan reset flat-timing insertion skew schedule hold utilization ir
RELEASED_CHECKS := $(addprefix check-,$(CHECK_NAMES)) check-reset-domains-released
ECO_CHECK_TARGETS := $(addprefix check-eco-,$(CHECK_NAMES)) check-reset-domains-eco1
ECO2_CHECK_TARGETS := $(addprefix check-eco2-,$(CHECK_NAMES)) check-reset-domains-eco2 check-eco2-assertions
ECO3_CHECK_TARGETS += $(addprefix check-eco3-,$(CHECK_NAMES))
ECO3_CHECK_TARGETS += check-reset-domains-eco3
ECO4_CHECK_TARGETS += $(addprefix check-eco4-,$(CHECK_NAMES))
ECO4_CHECK_TARGETS += check-reset-domains
CHECK_CASE_NAMES := scan-cut scan-swap reset-lost path-late clock-late write-clock-late hold-heavy utilization-dense \
  ir-over eco-scan-extra reset-domains-write-full reset-domains-eco1 reset-domains-eco2 reset-domains-small eco2-assertions

# The reset-domain check fails on the released, ECO 1 and ECO 2 netlists, whose faults the pending list
# names. These three are listed with their verdicts but do not fail make checks.
PENDING_CHECKS := check-reset-domains-released check-reset-domains-eco1 check-reset-domains-eco2

.PHONY: checks check-cases checks-export checks-export-eco checks-export-eco2 $(RELEASED_CHECKS) $(ECO_CHECK_TARGETS) \
  $(ECO2_CHECK_TARGETS) $(ECO3_CHECK_TARGETS) $(ECO4_CHECK_TARGETS) $(addprefix case-,$(CHECK_CASE_NAMES))

# Run each target even after a failure, and count them. A failure of a target of the third list is
# counted and named, and leaves the status alone.
define run_all
	@passed=0; failed=0; failures=""; pending=""; \
	for target in $(1); do \
	  echo "$(2): $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$target"; \
	    case " $(3) " in *" $$target "*) pending="$$pending $$target";; esac; fi; \
	done; \
	[ -z "$$failures" ] || echo "$(2): failed:$$failures"; \
	[ -z "$$pending" ] || echo "$(2): failed and pending:$$pending"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq $$(echo $$pending | wc -w) ]
endef

checks:
	$(call run_all,$(RELEASED_CHECKS) $(ECO_CHECK_TARGETS) $(ECO2_CHECK_TARGETS) $(ECO3_CHECK_TARGETS) \
	  $(ECO4_CHECK_TARGETS),checks,$(PENDING_CHECKS))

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

$(CHECKS)/zone_lane/export.inputs: $(filter lane-%,$(CHECK_DATABASES)) $(EXPORT_INPUTS) \
  $(LANE_SDC) $(LANE_SRAM_LEF) $(LANE_SRAM_LIB) FORCE
	$(call stamp,$(filter-out FORCE $(CHECK_DATABASES),$^) \
	  $(call export_database,$(LANE),$(LANE_CHECK_STAGES)),$(LANE_CHECK_STAGES) fanout $(TREE_FANOUT))

$(CHECKS)/zone_trigger/export.inputs: $(filter top-%,$(CHECK_DATABASES)) $(EXPORT_INPUTS) $(TOP_SDC) $(TOP_SRAM_LEF) \
  $(TOP_SRAM_LIB) $(LANE)/zone_lane.lef $(LANE)/zone_lane_slow.lib FORCE
	$(call stamp,$(filter-out FORCE $(CHECK_DATABASES),$^) \
	  $(call export_database,$(TOP),$(TOP_CHECK_STAGES)),$(TOP_CHECK_STAGES) fanout $(TREE_FANOUT))

$(addprefix $(CHECKS)/zone_lane/,$(EXPORT_FILES)) &: $(CHECKS)/zone_lane/export.inputs
	$(call export_level,$(CHECK_LANE_ENV),$(CHECKS)/zone_lane)

$(addprefix $(CHECKS)/zone_trigger/,$(EXPORT_FILES)) &: $(CHECKS)/zone_trigger/export.inputs
	$(call export_level,$(CHECK_TOP_ENV),$(CHECKS)/zone_trigger)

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

# The edit leaves no stitch record of its own, so an ECO's chains are its start's chains with each new
# register on the chain of the flop that the edit log says it follows: edit log, the record to write,
# and the start's netlist and record (the released top's by default)
define eco_chains
	$(CHECK_PYTHON) tests/eco_chains.py --netlist $(or $(3),$(TOP)/final.v) --record $(or $(4),$(TOP)/logs/place.log) \
	  --edit-log $(1) --out $(2)
endef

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

case-reset-lost: $(CELL_MODELS)
	@mkdir -p $(CHECK_CASES)/reset_lost
	sed -f tests/cases/checks/reset_lost_control_regs.sed rtl/control_regs.v > $(CHECK_CASES)/reset_lost/control_regs.v
	@! cmp -s rtl/control_regs.v $(CHECK_CASES)/reset_lost/control_regs.v || { echo "case-reset-lost: the RTL was not changed"; exit 1; }
	$(call check_fails,check-reset,reset_lost_control_regs,$(CHECK_CASES)/reset_lost/check.log,\
	  { $(call reset_outputs,$(filter-out rtl/control_regs.v,$(CHECK_RTL)) $(CHECK_CASES)/reset_lost/control_regs.v,\
	  $(CHECK_CASES)/reset_lost/simulation.log); },^reset_outputs: s_axi.* unknown)

# Flat sessions of both levels: script, mode, corner, clk_smp period, the folders of the exports, the
# folder of the reports, and the top's constraints where they are not the released ones
define flat_session
	{ log=$(CHECKS)/logs/$(basename $(notdir $(1)))_$(2)_$(3)_$(4)$(if $(6),_$(notdir $(6))).log; \
	  CLK_SMP_PERIOD=$(4) SIGNOFF_MODE=$(2) CORNER=$(3) LANE_EXPORT=$(or $(5),$(CHECKS)/zone_lane) \
	  TOP_EXPORT=$(or $(6),$(CHECKS)/zone_trigger) REPORT_DIR=$(or $(7),$(CHECKS)/reports) TOP_SDC=$(or $(8),$(TOP_SDC)) \
	  CORNER_LIBS="$(CELL_LIB_$(3)) $(LANE_SRAM_LIB_$(3)) $(TOP_SRAM_LIB_$(3))" \
	  timeout $(CHECK_TIMEOUT) $(PNR) -log $$log $(1) > /dev/null; code=$$?; \
	  grep -h '^[a-z_]*: \|^\[ *[0-9.]* s\]\|^Error' $$log; [ $$code -eq 0 ] && grep -q ': PASS' $$log; }
endef

$(CHECKS)/logs $(CHECKS)/reports:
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

case-utilization-dense: checks-export | $(CHECKS)/logs
	$(call check_fails,check-utilization,utilization_dense_lane,$(CHECK_CASES)/utilization_dense.log,\
	  $(call level_session,tests/utilization.tcl,$(CHECK_LANE_ENV),$(CHECKS)/zone_lane,_case,\
	  UTILIZATION_STAGE=floorplan PLANNED_UTILIZATION=52 CASE_FILE=tests/cases/checks/utilization_dense_lane.tcl),\
	  ^utilization: FAIL zone_lane starts at)

# Static drop of both levels from their sign-off reports, at each grade
check-ir:
	@$(CHECK_PYTHON) tests/ir_drop.py --grade 137.5 $(call signoff_reports,$(GRADE_137_CONFIGS)) \
	  --grade 160 $(call signoff_reports,$(GRADE_160_CONFIGS))

# A grade over the limit fails the check, although the other grade is within it
case-ir-over:
	$(call check_fails,check-ir,ir_over,$(CHECK_CASES)/ir_over.log,\
	  $(CHECK_PYTHON) tests/ir_drop.py \
	  --grade 137.5 $(addprefix tests/cases/checks/ir_within/,zone_lane.json zone_trigger.json) \
	  --grade 160 $(addprefix tests/cases/checks/ir_over/,zone_lane.json zone_trigger.json),^ir_drop: FAIL 160)

# Reset-domain crossings of a synthesized top in mission mode, with the lanes' netlists read through
# the top's reset pins
RESET_DOMAIN_LIBS = $(CELL_LIB) $(TOP_SRAM_LIB) $(LANE_SRAM_LIB)
RESET_DOMAINS = $(CHECK_PYTHON) tests/reset_domains.py $(foreach lib,$(RESET_DOMAIN_LIBS),--liberty $(lib)) \
  --partition $(LANE)/synth.v

# The group in which the record queue reads the FIFO's write_full across the write side's reset. ECO 1
# removes it.
WRITE_FULL_GROUP := u_trigger_back.u_record_fifo.write_full -> u_trigger_back.u_record_queue.
WRITE_FULL_SOURCE := u_trigger_back.u_record_fifo.write_full

# The crossings between the rst_cfg_n and rst_smp_n domains and the lane SRAM inputs that ECO 1 keeps
# and ECO 2 removes
ECO1_DOMAIN_GROUP := u_rst_cfg.stage2_q (from rst_cfg_n)
ECO1_SRAM_GROUP := u_lane0.u_sram_a0.u_macro.A_ADDR

# The setting bank group: bank 0 and the start registers, which have no reset, reload from the committed
# set at edges at which the clk_cfg clear can land (design review E13). ECO 2 keeps it, ECO 3 removes it.
SETTING_BANK_GROUP := with the stop low (for example u_control_regs.committed_.* -> u_setting_banks.

# Judge ECO 4's netlist, the one handed over, and ECO 3's, which must both pass, and the released, ECO 1
# and ECO 2 netlists, which fail on the faults that the pending list names
check-reset-domains: lane-synth eco4-synth
	$(RESET_DOMAINS) $(ECO4_LEVEL)/synth.v

check-reset-domains-eco3: lane-synth eco3-synth
	$(RESET_DOMAINS) $(ECO3_LEVEL)/synth.v

check-reset-domains-eco2: lane-synth eco2-synth
	$(RESET_DOMAINS) $(ECO2_LEVEL)/synth.v

check-reset-domains-released: lane-synth top-synth
	$(RESET_DOMAINS) $(TOP)/synth.v

check-reset-domains-eco1: lane-synth eco-synth
	$(RESET_DOMAINS) $(ECO_LEVEL)/synth.v

case-reset-domains-write-full: lane-synth top-synth
	$(call check_fails,check-reset-domains,released_write_full,$(CHECK_CASES)/reset_domains_released.log,\
	  $(RESET_DOMAINS) $(TOP)/synth.v,$(WRITE_FULL_GROUP))

case-reset-domains-eco1: lane-synth eco-synth
	$(call check_fails,check-reset-domains,eco1_domains,$(CHECK_CASES)/reset_domains_eco1.log,\
	  $(RESET_DOMAINS) $(ECO_LEVEL)/synth.v,$(ECO1_DOMAIN_GROUP))
	@grep -q '$(ECO1_SRAM_GROUP)' $(CHECK_CASES)/reset_domains_eco1.log \
	  || { echo "check-reset-domains case eco1_domains: the lane SRAM inputs are not among the failures"; exit 1; }
	@! grep -q '$(WRITE_FULL_SOURCE)' $(CHECK_CASES)/reset_domains_eco1.log \
	  || { echo "check-reset-domains case eco1_domains: the write_full group, which ECO 1 removes, is back"; exit 1; }

case-reset-domains-eco2: lane-synth eco2-synth
	$(call check_fails,check-reset-domains,eco2_setting_banks,$(CHECK_CASES)/reset_domains_eco2.log,\
	  $(RESET_DOMAINS) $(ECO2_LEVEL)/synth.v,$(SETTING_BANK_GROUP))
	@[ "$$(grep -c '^group:' $(CHECK_CASES)/reset_domains_eco2.log)" = 1 ] \
	  || { echo "check-reset-domains case eco2_setting_banks: groups other than the setting bank group fail"; exit 1; }

# The check's own small netlists, each with the verdict and the line that it must give
case-reset-domains-small:
	RESET_CASES_BUILD=$(CHECK_CASES)/reset_domains tests/reset_domains_cases.sh

# The bench assertions that the reset-domain check names, bound into ECO 2's patched bench and run in
# its reset runs at both grades: the folder of the RTL copies, and the runs' folder
ECO2_ASSERTION_RUNS := +test=reset_smp +test=reset_cfg

define eco2_assertions
	status=0; for grade in 137 160; do \
	  BENCH_GRADE=$$([ $$grade = 160 ] && echo 160) BENCH_DESIGN=designs/zone_trigger_eco2.json \
	  BENCH_MAIN="$(ECO2_LEVEL)/src/tb/zone_trigger_tb.sv $(ECO2_LEVEL)/src/tb/reset_assertions.sv" \
	  BENCH_BUILD=$(2)/$$grade BENCH_JOBS=$(THREADS) $(if $(1),BENCH_RTL_DIR=$(1)) \
	  tests/run_bench.sh $(ECO2_ASSERTION_RUNS) || status=1; \
	done; [ $$status -eq 0 ]
endef

check-eco2-assertions: eco2-src
	@$(call eco2_assertions,,$(ECO2_CHECKS)/assertions)

# Lane requests that ignore the clk_smp stop must fail the lane SRAM assertion
case-eco2-assertions: eco2-src
	@rm -rf $(CHECK_CASES)/eco2_assertions && mkdir -p $(CHECK_CASES)/eco2_assertions
	cp -r $(ECO2_LEVEL)/src/rtl $(CHECK_CASES)/eco2_assertions/rtl
	sed -i -f tests/cases/checks/assertion_request_gate.sed $(CHECK_CASES)/eco2_assertions/rtl/request_crossbar.v
	@! cmp -s $(ECO2_LEVEL)/src/rtl/request_crossbar.v $(CHECK_CASES)/eco2_assertions/rtl/request_crossbar.v \
	  || { echo "case-eco2-assertions: the RTL was not changed"; exit 1; }
	$(call check_fails,check-eco2-assertions,request_gate,$(CHECK_CASES)/eco2_assertions/check.log,\
	  { $(call eco2_assertions,$(CHECK_CASES)/eco2_assertions/rtl,$(CHECK_CASES)/eco2_assertions); },\
	  lane_sram_idle_at_smp_clear)

# The bench assertions of ECO 3, bound into ECO 3's patched bench and run in its reset runs at both
# grades: ECO 2's, and the setting banks' reload, which must not fall at a clk_smp edge at which the
# clk_cfg clear can land (design review E13, E14). The runs' joint and staggered resets place the pins
# at every phase that the bench places. The folder of the RTL copies, and the runs' folder.
ECO3_ASSERTION_RUNS := +test=reset_smp +test=reset_cfg
ECO3_CHECK_TARGETS += check-eco3-assertions
CHECK_CASE_NAMES += eco3-assertions
.PHONY: check-eco3-assertions case-eco3-assertions

define eco3_assertions
	status=0; for grade in 137 160; do \
	  BENCH_GRADE=$$([ $$grade = 160 ] && echo 160) BENCH_DESIGN=designs/zone_trigger_eco3.json \
	  BENCH_MAIN="$(ECO3_LEVEL)/src/tb/zone_trigger_tb.sv $(ECO3_LEVEL)/src/tb/reset_assertions.sv" \
	  BENCH_BUILD=$(2)/$$grade BENCH_JOBS=$(THREADS) $(if $(1),BENCH_RTL_DIR=$(1)) \
	  tests/run_bench.sh $(ECO3_ASSERTION_RUNS) || status=1; \
	done; [ $$status -eq 0 ]
endef

check-eco3-assertions: eco3-src
	@$(call eco3_assertions,,$(ECO3_CHECKS)/assertions)

# A reload of bank 0 and the start registers that ignores the clk_cfg stop must fail the setting
# banks' assertion
ECO3_ASSERTION_CASE := s/wire reload = ~loaded & cfg_run;/wire reload = ~loaded;/

case-eco3-assertions: eco3-src
	@rm -rf $(CHECK_CASES)/eco3_assertions && mkdir -p $(CHECK_CASES)/eco3_assertions
	cp -r $(ECO3_LEVEL)/src/rtl $(CHECK_CASES)/eco3_assertions/rtl
	sed -i '$(ECO3_ASSERTION_CASE)' $(CHECK_CASES)/eco3_assertions/rtl/setting_banks.v
	@! cmp -s $(ECO3_LEVEL)/src/rtl/setting_banks.v $(CHECK_CASES)/eco3_assertions/rtl/setting_banks.v \
	  || { echo "case-eco3-assertions: the RTL was not changed"; exit 1; }
	$(call check_fails,check-eco3-assertions,reload_ungated,$(CHECK_CASES)/eco3_assertions/check.log,\
	  { $(call eco3_assertions,$(CHECK_CASES)/eco3_assertions/rtl,$(CHECK_CASES)/eco3_assertions); },\
	  bank0_idle_at_cfg_clear)

# The bench assertions of ECO 4, bound into ECO 4's patched bench and run in its three reset runs at
# both grades: ECO 3's, and those of the record port and zone_event, which may change only at a rising
# edge of their own clocks. The folder of the RTL copies, the runs' folder, and the runs where they are
# not all three.
ECO4_ASSERTION_RUNS := +test=reset_smp +test=reset_cfg +test=reset_disp
ECO4_CHECK_TARGETS += check-eco4-assertions
CHECK_CASE_NAMES += eco4-assertions
.PHONY: check-eco4-assertions case-eco4-assertions

define eco4_assertions
	status=0; for grade in 137 160; do \
	  BENCH_GRADE=$$([ $$grade = 160 ] && echo 160) BENCH_DESIGN=designs/zone_trigger_eco4.json \
	  BENCH_MAIN="$(ECO4_LEVEL)/src/tb/zone_trigger_tb.sv $(ECO4_LEVEL)/src/tb/reset_assertions.sv" \
	  BENCH_BUILD=$(2)/$$grade BENCH_JOBS=$(THREADS) $(if $(1),BENCH_RTL_DIR=$(1)) \
	  tests/run_bench.sh $(or $(3),$(ECO4_ASSERTION_RUNS)) || status=1; \
	done; [ $$status -eq 0 ]
endef

check-eco4-assertions: eco4-src
	@$(call eco4_assertions,,$(ECO4_CHECKS)/assertions)

# Two bad inputs, each run in the clk_smp reset alone, since the bench stops at the first failing
# assertion. ECO 3's RTL must fail the record port's assertion, and ECO 4's RTL with zone_event gated
# by the raw pin again must fail zone_event's.
ECO4_ASSERTION_CASES := $(CHECK_CASES)/eco4_assertions
ECO4_ZONE_EVENT_CASE := s/assign zone_event = zone_event_internal;/assign zone_event = zone_event_internal \& rst_smp_n;/

case-eco4-assertions: eco3-src eco4-src
	@rm -rf $(ECO4_ASSERTION_CASES) && mkdir -p $(ECO4_ASSERTION_CASES)/eco3 $(ECO4_ASSERTION_CASES)/zone_event_pin
	cp -r $(ECO3_LEVEL)/src/rtl $(ECO4_ASSERTION_CASES)/eco3/rtl
	@! diff -rq $(ECO4_LEVEL)/src/rtl $(ECO4_ASSERTION_CASES)/eco3/rtl > /dev/null \
	  || { echo "case-eco4-assertions: ECO 3's RTL does not differ from ECO 4's"; exit 1; }
	$(call check_fails,check-eco4-assertions,eco3_rtl,$(ECO4_ASSERTION_CASES)/eco3/check.log,\
	  { $(call eco4_assertions,$(ECO4_ASSERTION_CASES)/eco3/rtl,$(ECO4_ASSERTION_CASES)/eco3,+test=reset_smp); },\
	  rec_valid_at_disp_edge)
	cp -r $(ECO4_LEVEL)/src/rtl $(ECO4_ASSERTION_CASES)/zone_event_pin/rtl
	sed -i '$(ECO4_ZONE_EVENT_CASE)' $(ECO4_ASSERTION_CASES)/zone_event_pin/rtl/zone_trigger.v
	@! cmp -s $(ECO4_LEVEL)/src/rtl/zone_trigger.v $(ECO4_ASSERTION_CASES)/zone_event_pin/rtl/zone_trigger.v \
	  || { echo "case-eco4-assertions: the RTL was not changed"; exit 1; }
	$(call check_fails,check-eco4-assertions,zone_event_pin,$(ECO4_ASSERTION_CASES)/zone_event_pin/check.log,\
	  { $(call eco4_assertions,$(ECO4_ASSERTION_CASES)/zone_event_pin/rtl,$(ECO4_ASSERTION_CASES)/zone_event_pin,\
	  +test=reset_smp); },zone_event_at_smp_edge)

# Time the top's one-cycle loops on its placement at the flow's period
.PHONY: loop-timing
loop-timing: $(TOP)/place.odb
	@$(CHECK_TOP_ENV) CLK_SMP_PERIOD=$(FLOW_PERIOD) $(PNR) -log $(TOP)/logs/loops.log tests/loop_timing.tcl > /dev/null; \
	  status=$$?; grep '^loops\|^Error' $(TOP)/logs/loops.log; exit $$status

# The checks of a functional ECO's database: target prefix, level folder, checks folder, the start's
# netlist and chain record, the make targets of its patched sources and database, the RTL files that
# it adds, and its constraints where they are not the released ones. The checks' lines name the ECO by
# its folder, while its module stays zone_trigger.
define eco_check_rules
$(1)_EXPORT := $(3)/$(notdir $(2))
$(1)_ENV = DESIGN=$(notdir $(2)) LEVEL_DIR=$(2) SDC_FILE=$$(or $(9),$$(TOP_SDC)) CHECK_STAGES="$$(ECO_CHECK_STAGES)" \
  MACRO_LEFS="$$(TOP_SRAM_LEF) $$(LANE)/zone_lane.lef" MACRO_LIBS="$$(TOP_SRAM_LIB) $$(LANE)/zone_lane_slow.lib"
$(1)_FLOORPLAN := $(3)/floorplan

checks-export-$(1): $$(addprefix $$(CHECKS)/zone_lane/,$$(EXPORT_FILES)) $$(addprefix $$($(1)_EXPORT)/,$$(EXPORT_FILES))

$$($(1)_EXPORT)/export.inputs: $(7) $$(EXPORT_INPUTS) $$(TOP_SDC) $(9) $$(TOP_SRAM_LEF) $$(TOP_SRAM_LIB) $$(LANE)/zone_lane.lef \
  $$(LANE)/zone_lane_slow.lib FORCE
	$$(call stamp,$$(filter-out FORCE $(7),$$^) \
	  $$(call export_database,$(2),$$(ECO_CHECK_STAGES)),$$(ECO_CHECK_STAGES) fanout $$(TREE_FANOUT))

$$(addprefix $$($(1)_EXPORT)/,$$(EXPORT_FILES)) &: $$($(1)_EXPORT)/export.inputs
	$$(call export_level,$$($(1)_ENV),$$($(1)_EXPORT))

$(3)/reports:
	mkdir -p $$@

$(3)/chains.log: $(5) FORCE
	@mkdir -p $(3) && $$(call eco_chains,$(2)/logs/edit.log,$$@,$(4),$(5))

# Shift the four lanes and the edited top. The lane on its own is unchanged, and check-scan shifts it.
check-$(1)-scan: checks-export-$(1) $$(CELL_MODELS) $(3)/chains.log
	@$$(SCAN_SHIFT_COMMAND) --top --work $(3)/scan --lane-netlist $$(CHECKS)/zone_lane/netlist.v \
	  --top-netlist $$($(1)_EXPORT)/netlist.v --lane-log $$(LANE)/logs/place.log --top-log $(3)/chains.log

# Simulate the patched copies of the RTL, lanes included
check-$(1)-reset: $(6) $$(CELL_MODELS)
	@mkdir -p $(3)/reset && \
	  $$(call reset_outputs,$$(addprefix $(2)/src/,$$(CHECK_RTL) $(8)),$(3)/reset/simulation.log)

check-$(1)-flat-timing: checks-export-$(1) | $$(CHECKS)/logs $(3)/reports
	@status=0; $$(foreach period,$$(CHECK_PERIODS),$$(foreach mode,func shift,$$(foreach corner,slow fast,\
	  $$(call flat_session,tests/flat_timing.tcl,$$(mode),$$(corner),$$(period),,$$($(1)_EXPORT),$(3)/reports,$(9)) \
	  || status=1;))) exit $$$$status

check-$(1)-insertion: checks-export-$(1) | $$(CHECKS)/logs $(3)/reports
	@$$(call flat_session,tests/clock_insertion.tcl,func,slow,$$(CLOCK_CHECK_PERIOD),,$$($(1)_EXPORT),$(3)/reports,$(9))

check-$(1)-skew: checks-export-$(1) | $$(CHECKS)/logs $(3)/reports
	@status=0; $$(foreach mode,func shift,$$(foreach corner,slow typ fast,\
	  $$(call flat_session,tests/clock_skew.tcl,$$(mode),$$(corner),$$(CLOCK_CHECK_PERIOD),,$$($(1)_EXPORT),$(3)/reports,$(9)) \
	  || status=1;)) exit $$$$status

check-$(1)-schedule: checks-export-$(1) | $$(CHECKS)/logs $(3)/reports
	@$$(call flat_session,tests/skew_schedule.tcl,func,slow,$$(CLOCK_CHECK_PERIOD),,$$($(1)_EXPORT),$(3)/reports,$(9))

# The edit keeps every released cell where it was, so the ECO's hold cells are told apart by the
# released top's placed masters
check-$(1)-hold: checks-export-$(1) | $$(CHECKS)/logs
	@$$(call level_session,tests/hold_buffers.tcl,$$($(1)_ENV),$$($(1)_EXPORT),,LEVEL_DIR=$$(TOP))

# The edit keeps the released outline and has no floorplan of its own. Its starting figure is that of
# the floorplan stage run on its netlist, in a folder of the checks.
check-$(1)-utilization: checks-export-$(1) | $$(CHECKS)/logs
	@rm -rf $$($(1)_FLOORPLAN) && mkdir -p $$($(1)_FLOORPLAN)/logs && cp $(2)/synth.v $$($(1)_FLOORPLAN)/
	@DESIGN=zone_trigger LEVEL_DIR=$$($(1)_FLOORPLAN) SDC_FILE=$$(or $(9),$$(TOP_SDC)) MACRO_LEFS="$$(TOP_SRAM_LEF) $$(LANE)/zone_lane.lef" \
	  MACRO_LIBS="$$(TOP_SRAM_LIB) $$(LANE)/zone_lane_slow.lib" timeout $$(CHECK_TIMEOUT) $$(PNR) \
	  -log $$($(1)_FLOORPLAN)/logs/floorplan.log flow/zone_trigger/floorplan.tcl > /dev/null \
	  || { tail -20 $$($(1)_FLOORPLAN)/logs/floorplan.log; exit 1; }
	@grep "^outline: WARNING\|^utilization" $$($(1)_FLOORPLAN)/logs/floorplan.log
	@status=0; \
	$$(call level_session,tests/utilization.tcl,$$($(1)_ENV),$$($(1)_EXPORT),_latest,\
	  UTILIZATION_STAGE=latest PLANNED_UTILIZATION=54) || true; \
	$$(call level_session,tests/utilization.tcl,$$($(1)_ENV),$$($(1)_EXPORT),,\
	  LEVEL_DIR=$$($(1)_FLOORPLAN) UTILIZATION_STAGE=floorplan PLANNED_UTILIZATION=54) || status=1; \
	exit $$$$status

check-$(1)-ir:
	@$$(CHECK_PYTHON) tests/ir_drop.py --grade 137.5 $$(call signoff_reports,zone_lane $(notdir $(2))) \
	  --grade 160 $$(call signoff_reports,zone_lane_160 $(notdir $(2))_160)
endef

# ECO 1 starts from the released top, and ECO 2 from ECO 1, whose chain record its scan check writes.
# ECO 2 adds the reset sequencer's file to the RTL and its own constraints.
$(eval $(call eco_check_rules,eco,$(ECO_LEVEL),$(ECO_CHECKS),,,eco-src,lane-final eco-final,))
$(eval $(call eco_check_rules,eco2,$(ECO2_LEVEL),$(ECO2_CHECKS),$(ECO_LEVEL)/final.v,$(ECO_CHECKS)/chains.log,eco2-src,\
  lane-final eco2-final,rtl/reset_sequencer.v,constraints/zone_trigger_eco2.sdc))

# ECO 3 starts from ECO 2, whose chain record ECO 2's scan check writes, and keeps ECO 2's RTL addition
# and constraints. Its edit log names each spare flop that joins a chain as ECO 2's names each new flop.
.PHONY: checks-export-eco3
$(eval $(call eco_check_rules,eco3,$(ECO3_LEVEL),$(ECO3_CHECKS),$(ECO2_LEVEL)/final.v,$(ECO2_CHECKS)/chains.log,eco3-src,\
  lane-final eco3-final,rtl/reset_sequencer.v,constraints/zone_trigger_eco2.sdc))

# ECO 4 starts from ECO 3, whose chain record ECO 3's scan check writes, and keeps ECO 2's RTL addition.
# It keeps ECO 3's spare flops, tied and off the chains, which the scan check leaves out of its count.
.PHONY: checks-export-eco4
$(eval $(call eco_check_rules,eco4,$(ECO4_LEVEL),$(ECO4_CHECKS),$(ECO3_LEVEL)/final.v,$(ECO3_CHECKS)/chains.log,eco4-src,\
  lane-final eco4-final,rtl/reset_sequencer.v,constraints/zone_trigger_eco4.sdc))

# Spare flops in ECO 2's exported top. A cluster whose flops have their clock pins tied must be left out
# of the count and pass the shift, and a spare flop of the cluster clocked from clk_smp but on no chain
# must fail the check.
SPARE_TIED_CASE := tests/cases/checks/spare_tied.sed
SPARE_USED_CASE := tests/cases/checks/spare_off_chain.sed
CHECK_CASE_NAMES += scan-spare scan-spare-tied scan-spare-lane
.PHONY: case-scan-spare case-scan-spare-tied case-scan-spare-lane

# Write a netlist with the cases' edits: netlist, case folder and sed scripts, applied in turn
define spare_netlist
	@rm -rf $(2) && mkdir -p $(2)
	cat $(1) $(foreach script,$(3),| sed -f $(script)) > $(2)/netlist.v
	@! cmp -s $(1) $(2)/netlist.v || { echo "$@: the netlist was not changed"; exit 1; }
endef

# Run the scan check on a netlist with tied spare flops, which must pass and leave them out: check,
# case folder, the count of tied spare flops that it must print, and the command
define spare_passes
	@echo "$(1): tied spares $(notdir $(2))"; \
	$(4) > $(2)/check.log 2>&1; status=$$?; \
	grep -h '^scan_shift: .*spare\|^scan_shift: PASS\|^scan_shift: FAIL' $(2)/check.log; \
	if [ $$status -eq 0 ] && grep -q '^scan_shift: .* $(3) spare flops with a tied clock pin left out' $(2)/check.log; then \
	  echo "$(1) case $(notdir $(2)): passed as it must"; \
	else echo "$(1) case $(notdir $(2)): did not pass with $(3) spare flops left out (log $(2)/check.log)"; exit 1; fi
endef

case-scan-spare: checks-export-eco2 $(CELL_MODELS) $(ECO2_CHECKS)/chains.log
	$(call spare_netlist,$(eco2_EXPORT)/netlist.v,$(CHECK_CASES)/scan_spare,$(SPARE_TIED_CASE) $(SPARE_USED_CASE))
	$(call check_fails,check-eco3-scan,spare_off_chain,$(CHECK_CASES)/scan_spare/check.log,\
	  $(SCAN_SHIFT_COMMAND) --top --work $(CHECK_CASES)/scan_spare/scan --lane-netlist $(CHECKS)/zone_lane/netlist.v \
	  --top-netlist $(CHECK_CASES)/scan_spare/netlist.v --lane-log $(LANE)/logs/place.log --top-log $(ECO2_CHECKS)/chains.log,\
	  ^scan_shift: FAIL spare flop spare_case_flop_0 is clocked by clk_smp)

case-scan-spare-tied: checks-export-eco2 $(CELL_MODELS) $(ECO2_CHECKS)/chains.log
	$(call spare_netlist,$(eco2_EXPORT)/netlist.v,$(CHECK_CASES)/scan_spare_tied,$(SPARE_TIED_CASE))
	$(call spare_passes,check-eco3-scan,$(CHECK_CASES)/scan_spare_tied,3,\
	  $(SCAN_SHIFT_COMMAND) --top --work $(CHECK_CASES)/scan_spare_tied/scan --lane-netlist $(CHECKS)/zone_lane/netlist.v \
	  --top-netlist $(CHECK_CASES)/scan_spare_tied/netlist.v --lane-log $(LANE)/logs/place.log --top-log $(ECO2_CHECKS)/chains.log)

# Both spare cases on the placed lane, which needs no routed top and serves continuous integration
SPARE_LANE_CASE := $(CHECK_CASES)/scan_spare_lane

case-scan-spare-lane: lane-place $(CELL_MODELS)
	$(call export_level,$(CHECK_LANE_ENV) CHECK_STAGES=place,$(SPARE_LANE_CASE)/zone_lane)
	$(call spare_netlist,$(SPARE_LANE_CASE)/zone_lane/netlist.v,$(SPARE_LANE_CASE)/spare_tied,$(SPARE_TIED_CASE))
	$(call spare_passes,check-scan,$(SPARE_LANE_CASE)/spare_tied,3,\
	  $(SCAN_SHIFT_COMMAND) --work $(SPARE_LANE_CASE)/spare_tied/scan --lane-netlist $(SPARE_LANE_CASE)/spare_tied/netlist.v \
	  --lane-log $(LANE)/logs/place.log)
	$(call spare_netlist,$(SPARE_LANE_CASE)/zone_lane/netlist.v,$(SPARE_LANE_CASE)/spare_off_chain,$(SPARE_TIED_CASE) $(SPARE_USED_CASE))
	$(call check_fails,check-scan,spare_off_chain_lane,$(SPARE_LANE_CASE)/spare_off_chain/check.log,\
	  $(SCAN_SHIFT_COMMAND) --work $(SPARE_LANE_CASE)/spare_off_chain/scan --lane-netlist $(SPARE_LANE_CASE)/spare_off_chain/netlist.v \
	  --lane-log $(LANE)/logs/place.log,^scan_shift: FAIL spare flop spare_case_flop_0 is clocked by clk_smp)
