# Equivalence of the placed lane with its RTL

EQCHECK ?= eqcheck
EQCHECK_BUDGET ?= 900
LANE_EQ := $(BUILD)/ci/zone_lane.equivalence

.PHONY: lane-equivalence

# Write the placed lane's netlists, with and without the scan outputs
$(LANE)/netlist.inputs: $(LANE)/place.odb flow/zone_lane/netlist.tcl $(LANE_FLOW) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LANE)/place.v $(LANE)/place_noscan.v &: $(LANE)/netlist.inputs
	$(PNR) -log $(LANE)/logs/netlist.log flow/zone_lane/netlist.tcl > /dev/null || { tail -20 $(LANE)/logs/netlist.log; exit 1; }

# Prove the scan-stitched placed lane equal to the RTL in mission mode. eqcheck refuses a path through a
# link and inputs in its working folder, so it runs in the real folder with its inputs in in/. Only exit 0
# passes, since a real difference can also end as 2, no answer.
lane-equivalence: $(LANE)/place_noscan.v $(LANE)/synth.v
	rm -rf $(LANE_EQ) && mkdir -p $(LANE_EQ)/in
	$(GATESYN) ref --top zone_lane --lib $(CELL_LIB) --lib $(LANE_SRAM_LIB) --remove-port scan_out \
	  --findings $(LANE_EQ)/in/ref.findings -o $(LANE_EQ)/in/ref.v $(LANE_RTL) > $(LANE_EQ)/ref.log 2>&1 \
	  || { tail -20 $(LANE_EQ)/ref.log; exit 1; }
	@grep -v '^\(wire\|module\|file\) ' $(LANE_EQ)/in/ref.findings | sed 's/^/equivalence: reference finding: /' || true
	cp $(LANE)/place_noscan.v $(LANE_EQ)/in/net.v
	cp -r $(LANE)/stages $(LANE_EQ)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'zone_lane'" \
	  "verilog_design2_top: 'zone_lane'" \
	  "liberty_files: ['$$(realpath $(CELL_LIB))', '$$(realpath $(LANE_SRAM_LIB))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_smp']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQCHECK_BUDGET)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(LANE_EQ)/job.yaml
	@echo "equivalence: eqcheck in $$(realpath $(LANE_EQ)), at most $(EQCHECK_BUDGET) s"
	@cd $$(realpath $(LANE_EQ)) && timeout $$(($(EQCHECK_BUDGET) + 60)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.out | sed 's/^.*Verdict/equivalence: verdict/'; \
	  if [ $$status -ne 0 ]; then tail -5 eqcheck.out; echo "equivalence: eqcheck exited $$status"; exit 1; fi
