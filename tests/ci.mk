# Continuous integration
CI := $(BUILD)/ci
include tools/equivalence.mk
include tests/ci_top.mk

CI_STEPS := lane-function top-function grade-function eco-src eco-function eco2-src eco2-function eco2-assertions eco3-src \
  eco3-function eco3-assertions eco4-src eco4-function eco4-assertions lane-place lane-equivalence lane-early top-early \
  lane-early-160 top-early-160 lane-floorplan place-cases floorplan-cases scan-spare top-floorplan top-floorplan-cases \
  top-constraints top-constraints-cases reset-domains own-benches own-bench-mutants

# Lane settings for the checks, which read the placed lane from outside its build folder
CI_LANE_ENV = DESIGN=zone_lane LEVEL_DIR=$(LANE) SDC_FILE=$(LANE_SDC) \
  MACRO_LEFS="$(LANE_SRAM_LEF)" MACRO_LIBS="$(LANE_SRAM_LIB)"

.PHONY: ci place-cases floorplan-cases own-bench-mutants $(addprefix ci-,$(CI_STEPS))

# Run every step even after a failure, and count the steps
ci:
	@mkdir -p $(CI); passed=0; failed=0; failures=""; number=0; started=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  number=$$((number + 1)); begin=$$(date +%s); \
	  echo "ci: step $$number of $(words $(CI_STEPS)), $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(($$(date +%s) - begin)) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step FAILED in $$(($$(date +%s) - begin)) s"; \
	  fi; \
	done; \
	echo "ci: finished in $$(($$(date +%s) - started)) s"; \
	[ -z "$$failures" ] || echo "ci: failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off of both levels' sources, benches, coverage and mutants
ci-lane-function:
	$(SIGNOFF) run signoff/zone_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/zone_lane.function

ci-top-function:
	$(SIGNOFF) run signoff/zone_trigger.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/zone_trigger.function

# The 160 MHz configurations' sources and benches, at their own period
ci-grade-function:
	$(SIGNOFF) run signoff/zone_lane_160.toml --only lock,design,bench -j $(THREADS) --out $(CI)/zone_lane_160.function
	$(SIGNOFF) run signoff/zone_trigger_160.toml --only lock,design,bench -j $(THREADS) --out $(CI)/zone_trigger_160.function

# ECO 1 of the top: its patches apply to copies of the sources, and the copies pass the sources and
# benches of both grades
ci-eco-src: eco-src

ci-eco-function: eco-src
	$(SIGNOFF) run signoff/zone_trigger_eco1.toml --only lock,design,bench -j $(THREADS) --out $(CI)/zone_trigger_eco1.function
	$(SIGNOFF) run signoff/zone_trigger_eco1_160.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI)/zone_trigger_eco1_160.function

# ECO 2 of the top: its patches apply after ECO 1's, and the copies pass the sources and benches of
# both grades
ci-eco2-src: eco2-src

ci-eco2-function: eco2-src
	$(SIGNOFF) run signoff/zone_trigger_eco2.toml --only lock,design,bench -j $(THREADS) --out $(CI)/zone_trigger_eco2.function
	$(SIGNOFF) run signoff/zone_trigger_eco2_160.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI)/zone_trigger_eco2_160.function

# The bench assertions that the reset-domain check names, and their failing case
ci-eco2-assertions: check-eco2-assertions case-eco2-assertions

# ECO 3 of the top: its patches apply after ECO 2's, and the copies pass the sources and benches of
# both grades
ci-eco3-src: eco3-src

ci-eco3-function: eco3-src
	$(SIGNOFF) run signoff/zone_trigger_eco3.toml --only lock,design,bench -j $(THREADS) --out $(CI)/zone_trigger_eco3.function
	$(SIGNOFF) run signoff/zone_trigger_eco3_160.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI)/zone_trigger_eco3_160.function

# ECO 3's bench assertions at both grades, and their failing case
ci-eco3-assertions: check-eco3-assertions case-eco3-assertions

# ECO 4 of the top: its patches apply after ECO 3's, and the copies pass the sources and benches of
# both grades
ci-eco4-src: eco4-src

ci-eco4-function: eco4-src
	$(SIGNOFF) run signoff/zone_trigger_eco4.toml --only lock,design,bench -j $(THREADS) --out $(CI)/zone_trigger_eco4.function
	$(SIGNOFF) run signoff/zone_trigger_eco4_160.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI)/zone_trigger_eco4_160.function

# ECO 4's bench assertions at both grades, and their failing cases
ci-eco4-assertions: check-eco4-assertions case-eco4-assertions

# The scan check's spare cases on the placed lane: tied spare flops pass, and a spare flop that is
# clocked but on no chain fails
ci-scan-spare: case-scan-spare-lane

# Reset-domain crossings of the five synthesized tops, with the lanes' synthesized netlist. The check
# must pass its own cases, fail the released top with the group in which the record queue reads
# write_full, fail ECO 1 with the crossings between the two domains and the lane SRAM inputs and without
# write_full, fail ECO 2 with the setting bank group alone, and pass ECO 3 and ECO 4.
ci-reset-domains: lane-synth top-synth eco-synth eco2-synth eco3-synth eco4-synth
	@mkdir -p $(CI)/reset_domains; status=0; \
	RESET_CASES_BUILD=$(CI)/reset_domains/cases tests/reset_domains_cases.sh || status=1; \
	released=$(CI)/reset_domains/zone_trigger.log; eco1=$(CI)/reset_domains/zone_trigger_eco1.log; \
	eco2=$(CI)/reset_domains/zone_trigger_eco2.log; eco3=$(CI)/reset_domains/zone_trigger_eco3.log; \
	eco4=$(CI)/reset_domains/zone_trigger_eco4.log; \
	$(RESET_DOMAINS) $(TOP)/synth.v > $$released 2>&1; released_status=$$?; \
	$(RESET_DOMAINS) $(ECO_LEVEL)/synth.v > $$eco1 2>&1; eco1_status=$$?; \
	$(RESET_DOMAINS) $(ECO2_LEVEL)/synth.v > $$eco2 2>&1; eco2_status=$$?; \
	$(RESET_DOMAINS) $(ECO3_LEVEL)/synth.v > $$eco3 2>&1; eco3_status=$$?; \
	$(RESET_DOMAINS) $(ECO4_LEVEL)/synth.v > $$eco4 2>&1; eco4_status=$$?; \
	for log in $$released $$eco1 $$eco2 $$eco3 $$eco4; do \
	  verdict=$$(tail -1 $$log); echo "reset_domains: verdict on $$(basename $$log .log): $${verdict#reset_domains: }"; \
	done; \
	if [ $$released_status -eq 1 ] && grep -q '$(WRITE_FULL_GROUP)' $$released; then \
	  echo "reset_domains: the released top fails with the write_full group, as it must"; \
	else echo "reset_domains: the released top does not fail with the write_full group (log $$released)"; status=1; fi; \
	if [ $$eco1_status -eq 1 ] && grep -q '$(ECO1_DOMAIN_GROUP)' $$eco1 && grep -q '$(ECO1_SRAM_GROUP)' $$eco1 \
	  && ! grep -q '$(WRITE_FULL_SOURCE)' $$eco1; then \
	  echo "reset_domains: ECO 1 fails with the crossings between the domains and the lane SRAM inputs, as it must"; \
	else echo "reset_domains: ECO 1 does not fail as recorded (log $$eco1)"; status=1; fi; \
	if [ $$eco2_status -eq 1 ] && grep -q '$(SETTING_BANK_GROUP)' $$eco2 && [ "$$(grep -c '^group:' $$eco2)" = 1 ]; then \
	  echo "reset_domains: ECO 2 fails with the setting bank group alone, as it must"; \
	else echo "reset_domains: ECO 2 does not fail as recorded (log $$eco2)"; status=1; fi; \
	if [ $$eco3_status -eq 0 ] && tail -1 $$eco3 | grep -q '^reset_domains: PASS$$'; then \
	  echo "reset_domains: ECO 3 passes"; \
	else echo "reset_domains: ECO 3 does not pass (log $$eco3)"; status=1; fi; \
	if [ $$eco4_status -eq 0 ] && tail -1 $$eco4 | grep -q '^reset_domains: PASS$$'; then \
	  echo "reset_domains: ECO 4 passes"; \
	else echo "reset_domains: ECO 4 does not pass (log $$eco4)"; status=1; fi; \
	exit $$status

# The project's own benches, which reach what the bench that sign-off runs may not or does not:
# the waveform number's high bits and zone accesses across a clk_cfg reset, at both grades
ci-own-benches:
	BENCH_BUILD=$(CI)/own_bench BENCH_JOBS=$(THREADS) tests/run_bench.sh wave_number zone_access
	BENCH_GRADE=160 BENCH_BUILD=$(CI)/own_bench_160 BENCH_JOBS=$(THREADS) tests/run_bench.sh wave_number zone_access

# Each mutant in tests/cases/mutants must fail the own bench that its case names, at both grades
own-bench-mutants ci-own-bench-mutants:
	MUTANT_BUILD=$(CI)/mutant_cases BENCH_JOBS=$(THREADS) tests/run_mutant_cases.sh

# Place the lane and check its constraints in both modes, its macros and its supply pins
ci-lane-place: lane-place
	@mkdir -p $(CI); status=0; for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(CI_LANE_ENV) $(PNR) -log $(CI)/check_place.$$mode.log flow/check_place.tcl > /dev/null || status=1; \
	  grep '^check_place\|^Error' $(CI)/check_place.$$mode.log; \
	done; exit $$status

ci-lane-equivalence: lane-equivalence

# Sign-off of the constraints before routing, the lane on its placement and the top on its netlist
ci-lane-early: lane-place
	$(SIGNOFF) run signoff/zone_lane.toml --early $(LANE)/place.def -j $(THREADS) --out $(CI)/zone_lane.early

ci-top-early: top-synth lane-views
	$(SIGNOFF) run signoff/zone_trigger.toml --early $(BUILD)/zone_trigger/synth.v -j $(THREADS) --out $(CI)/zone_trigger.early

ci-lane-early-160: lane-place
	$(SIGNOFF) run signoff/zone_lane_160.toml --early $(LANE)/place.def -j $(THREADS) --out $(CI)/zone_lane_160.early

ci-top-early-160: top-synth lane-views
	$(SIGNOFF) run signoff/zone_trigger_160.toml --early $(BUILD)/zone_trigger/synth.v -j $(THREADS) --out $(CI)/zone_trigger_160.early

# Hold the placed lane to the floorplan and scan plan
ci-lane-floorplan: lane-place
	@mkdir -p $(CI); FLOORPLAN_DEF=$(LANE)/place.def $(CI_LANE_ENV) $(PNR) -log $(CI)/check_floorplan.log tests/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep '^floorplan\|^Error' $(CI)/check_floorplan.log; exit $$status

# Run a check on each damaged copy of the placed lane, which must fail it. A case's name begins with the
# check that must fail, up to its first underscore.
define expect_failure
	@[ -n "$(strip $(2))" ] || { echo "$(1): no cases found"; exit 1; }
	@mkdir -p $(CI)/cases; status=0; for file in $(2); do \
	  name=$$(basename $$file); name=$${name%.*}; check=$${name%%_*}; dir=$(CI)/cases/$(1)_$$name; \
	  rm -rf $$dir && mkdir -p $$dir; level=$(LANE); sdc=$(LANE_SDC); \
	  case $$file in \
	    *.sdc) sdc=$$file ;; \
	    *) level=$$dir; \
	       CASE_FILE=$$file CASE_DIR=$$dir $(CI_LANE_ENV) $(PNR) -log $$dir/make_case.log tests/make_case.tcl > /dev/null \
	         || { tail -5 $$dir/make_case.log; echo "$(1) case $$name: could not be made"; status=1; continue; } ;; \
	  esac; \
	  if FLOORPLAN_DEF=$$level/place.def SIGNOFF_MODE=func $(CI_LANE_ENV) LEVEL_DIR=$$level SDC_FILE=$$sdc \
	    $(PNR) -log $$dir/check.log $(3) > /dev/null; then \
	    echo "$(1) case $$name: passed the check, which it must fail"; status=1; \
	  elif grep -q "^$(1): FAIL $$check" $$dir/check.log; then \
	    echo "$(1) case $$name: failed as it must"; grep "^$(1): FAIL [a-z]" $$dir/check.log | sed 's/^/  /'; \
	  else \
	    tail -5 $$dir/check.log; echo "$(1) case $$name: failed, but not in its check $$check"; status=1; \
	  fi; \
	done; exit $$status
endef

place-cases: lane-place
	$(call expect_failure,check_place,$(wildcard tests/cases/place/*.sdc tests/cases/place/*.tcl),flow/check_place.tcl)

floorplan-cases: lane-place
	$(call expect_failure,floorplan,$(wildcard tests/cases/floorplan/*.tcl),tests/check_floorplan.tcl)

ci-place-cases: place-cases

ci-floorplan-cases: floorplan-cases
