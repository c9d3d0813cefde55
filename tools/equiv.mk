.PHONY: equiv-final equiv-final-fail

# JOB OF A LAYOUT NETLIST
# The copy of the database in $(1)/in/net.v has no scan outputs, and the reference loses them too.
# Scan enable is held at 0. The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
define equiv_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	NETLIST_DB=$(2) NETLIST_OUT=$(1)/in/net.v NETLIST_DROP_SCAN_OUT=1 \
	  $(FLOW_ENV) $(PNR) flow/write_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { tail -20 $(1)/netlist.log; exit 1; }
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out -o $(1)/in/ref.v \
	  --findings $(1)/in/ref.found $(abspath $(RTL_FILES)) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
endef

# The leakage stage puts RVT cells into the layout, which synthesis never uses, so a layout job
# also reads the RVT Liberty that goes with each LVT file of the synthesis.
LAYOUT_EQUIV_LIBS = $(EQUIV_LIBS) $(foreach lib,$(EQUIV_LIBS),$(if $(findstring _LVT_SS_,$(lib)),$(subst _LVT_,_RVT_,$(lib))))

# $(2) is the wall budget in seconds and $(3) holds the echo commands of further keys.
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LAYOUT_EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(2)"; \
	  $(3) \
	  echo "report_json: report.json"; } > $(1)/job.yaml
endef

EQUIV_COUNTS = python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["comparison"]; \
  print("%s: %d of %d compare points, %d differences, %.0f s wall" % (r["verdict"], \
  c["compare_points_compared"], c["compare_points_comparable"], c["differences_found"], r["resources"]["wall_s"]))'

# EQUIVALENCE OF THE PLACED NETLIST
# The last netlist of the CI flow is the placed one, with scan flops, stitched chains and repair
# buffers.
PLACED_EQUIV_DIR = $(realpath $(BUILD))/place/equiv

equiv-place: $(BUILD)/place/$(TOP).odb $(SYNTH_NETLIST)
	$(call equiv_inputs,$(PLACED_EQUIV_DIR),$(BUILD)/place/$(TOP).odb)
	$(call equiv_job,$(PLACED_EQUIV_DIR),1200)
	cd $(PLACED_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

# EQUIVALENCE OF THE FINAL NETLIST
# The final netlist adds the clock trees, hold buffers and routing repairs. Its copy has no fill
# cells, so no_guess refuses any cell that no library defines. Only exit 0 passes, and a run that
# ends without an answer (exit 2) fails.
FINAL_EQUIV_DB = $(BUILD)/final/$(TOP).odb
FINAL_EQUIV_DIR = $(realpath $(BUILD))/final/equiv
FINAL_EQUIV_FAIL_DIR = $(realpath $(BUILD))/final/equiv_fail

# Run F's final netlist took between 67 and 211 s on 4 threads, as the load of the machine varied.
# 900 s leaves room for that and for fewer threads, and still ends a stuck proof as a failure.
FINAL_EQUIV_BUDGET = 900

equiv-final: $(FINAL_EQUIV_DB) $(SYNTH_NETLIST)
	$(call equiv_inputs,$(FINAL_EQUIV_DIR),$(FINAL_EQUIV_DB))
	$(call equiv_job,$(FINAL_EQUIV_DIR),$(FINAL_EQUIV_BUDGET),echo "no_guess: true";)
	@cd $(FINAL_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict:' run.log || tail -3 run.log; \
	  $(EQUIV_COUNTS) report.json 2> /dev/null; \
	  if [ $$status -eq 0 ]; then echo "PASS equiv-final"; else echo "FAIL equiv-final: exit $$status"; exit 1; fi

# The same check on a copy with one XOR2 made an XNOR2 must end with exit 1 and a difference.
equiv-final-fail: $(FINAL_EQUIV_DB) $(SYNTH_NETLIST)
	$(call equiv_inputs,$(FINAL_EQUIV_FAIL_DIR),$(FINAL_EQUIV_DB))
	mv $(FINAL_EQUIV_FAIL_DIR)/in/net.v $(FINAL_EQUIV_FAIL_DIR)/net.v
	python3 tests/cases/equiv_damage.py --netlist $(FINAL_EQUIV_FAIL_DIR)/net.v --out $(FINAL_EQUIV_FAIL_DIR)/in/net.v
	$(call equiv_job,$(FINAL_EQUIV_FAIL_DIR),$(FINAL_EQUIV_BUDGET),echo "no_guess: true";)
	@cd $(FINAL_EQUIV_FAIL_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict:' run.log || tail -3 run.log; \
	  $(EQUIV_COUNTS) report.json 2> /dev/null; \
	  if [ $$status -eq 1 ]; then echo "PASS equiv-final-fail: the swapped gate is found"; \
	  else echo "FAIL equiv-final-fail: exit $$status, where 1 was required"; exit 1; fi
