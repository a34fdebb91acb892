# Top floorplan checks in continuous integration
CI_TOP_ENV = DESIGN=zone_trigger LEVEL_DIR=$(TOP) MACRO_LEFS="$(TOP_SRAM_LEF) $(LANE)/zone_lane.lef"
TOP_FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_top/*.tcl)

.PHONY: top-floorplan-cases ci-top-floorplan ci-top-floorplan-cases

# Hold the top's floorplan and settings to the plan
ci-top-floorplan: top-floorplan
	@mkdir -p $(CI); FLOORPLAN_DEF=$(TOP)/floorplan.def $(CI_TOP_ENV) \
	  $(PNR) -log $(CI)/check_top_floorplan.log tests/check_top_floorplan.tcl > /dev/null; \
	  status=$$?; grep '^floorplan_top\|^Error' $(CI)/check_top_floorplan.log; exit $$status

# Check each damaged copy of the top's floorplan, which must fail in the check that begins its name
top-floorplan-cases: top-floorplan
	@[ -n "$(TOP_FLOORPLAN_CASES)" ] || { echo "floorplan_top: no cases found"; exit 1; }
	@mkdir -p $(CI)/cases; status=0; for file in $(TOP_FLOORPLAN_CASES); do \
	  name=$$(basename $$file .tcl); check=$${name%%_*}; dir=$(CI)/cases/floorplan_top_$$name; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  CASE_FILE=$$file CASE_DIR=$$dir $(CI_TOP_ENV) $(PNR) -log $$dir/make_case.log tests/make_top_case.tcl > /dev/null \
	    || { tail -5 $$dir/make_case.log; echo "floorplan_top case $$name: could not be made"; status=1; continue; }; \
	  if FLOORPLAN_DEF=$$dir/floorplan.def SETUP_FILE=$$dir/setup.tcl $(CI_TOP_ENV) \
	    $(PNR) -log $$dir/check.log tests/check_top_floorplan.tcl > /dev/null; then \
	    echo "floorplan_top case $$name: passed the check, which it must fail"; status=1; \
	  elif grep -q "^floorplan_top: FAIL $$check:" $$dir/check.log; then \
	    echo "floorplan_top case $$name: failed as it must"; grep "^floorplan_top: FAIL [a-z]" $$dir/check.log | sed 's/^/  /'; \
	  else \
	    tail -5 $$dir/check.log; echo "floorplan_top case $$name: failed, but not in its check $$check"; status=1; \
	  fi; \
	done; exit $$status

ci-top-floorplan-cases: top-floorplan-cases

# Hold the top's constraints to each grade in both modes
CONSTRAINT_GRADES := 7.272 6.25
CONSTRAINT_CASES := $(wildcard tests/cases/constraints/*.sed)
CI_CONSTRAINT_ENV = NETLIST=$(TOP)/synth.v MACRO_LIBS="$(TOP_SRAM_LIB) $(LANE_LAYOUT)/zone_lane_slow.lib" REPORT_DIR=$(CI)/constraints

.PHONY: ci-top-constraints top-constraints-cases ci-top-constraints-cases

ci-top-constraints: top-synth lane-views
	@mkdir -p $(CI)/constraints; status=0; for period in $(CONSTRAINT_GRADES); do for mode in func shift; do \
	  SDC_FILE=$(TOP_SDC) CLK_SMP_PERIOD=$$period SIGNOFF_MODE=$$mode $(CI_CONSTRAINT_ENV) \
	    $(PNR) -log $(CI)/constraints/check_$${mode}_$$period.log tests/check_constraints.tcl > /dev/null || status=1; \
	  grep '^constraints\|^Error' $(CI)/constraints/check_$${mode}_$$period.log; \
	done; done; exit $$status

# Check each damaged copy of the constraints at the faster grade, which must fail in the check that
# begins its name
top-constraints-cases: top-synth lane-views
	@[ -n "$(CONSTRAINT_CASES)" ] || { echo "constraints: no cases found"; exit 1; }
	@mkdir -p $(CI)/cases; status=0; for file in $(CONSTRAINT_CASES); do \
	  name=$$(basename $$file .sed); check=$${name%%_*}; dir=$(CI)/cases/constraints_$$name; \
	  rm -rf $$dir && mkdir -p $$dir; sed -f $$file $(TOP_SDC) > $$dir/zone_trigger.sdc; \
	  if cmp -s $(TOP_SDC) $$dir/zone_trigger.sdc; then echo "constraints case $$name: the copy was not changed"; status=1; continue; fi; \
	  if SDC_FILE=$$dir/zone_trigger.sdc CLK_SMP_PERIOD=6.25 SIGNOFF_MODE=func $(CI_CONSTRAINT_ENV) REPORT_DIR=$$dir \
	    $(PNR) -log $$dir/check.log tests/check_constraints.tcl > /dev/null; then \
	    echo "constraints case $$name: passed the check, which it must fail"; status=1; \
	  elif grep -q "^constraints: FAIL $$check:" $$dir/check.log; then \
	    echo "constraints case $$name: failed as it must"; grep "^constraints: FAIL [a-z]" $$dir/check.log | sed 's/^/  /'; \
	  else \
	    tail -5 $$dir/check.log; echo "constraints case $$name: failed, but not in its check $$check"; status=1; \
	  fi; \
	done; exit $$status

ci-top-constraints-cases: top-constraints-cases
