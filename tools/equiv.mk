# EQUIVALENCE OF THE PLACED NETLIST
# The last netlist of the CI flow is the placed one, with scan flops, stitched chains and repair
# buffers. It is proved against the RTL with scan_en held at 0; the scan outputs, which the RTL
# ties low, are taken off both sides.
PLACED_EQUIV_DIR = $(realpath $(BUILD))/place/equiv

equiv-place: $(BUILD)/place/$(TOP).odb $(SYNTH_NETLIST)
	rm -rf $(PLACED_EQUIV_DIR) && mkdir -p $(PLACED_EQUIV_DIR)/in
	NETLIST_DB=$(BUILD)/place/$(TOP).odb NETLIST_OUT=$(PLACED_EQUIV_DIR)/in/net.v NETLIST_DROP_SCAN_OUT=1 \
	  $(FLOW_ENV) $(PNR) flow/write_netlist.tcl > $(PLACED_EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(PLACED_EQUIV_DIR)/netlist.log; exit 1; }
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out -o $(PLACED_EQUIV_DIR)/in/ref.v \
	  --findings $(PLACED_EQUIV_DIR)/in/ref.found $(abspath $(RTL_FILES)) > $(PLACED_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(PLACED_EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(PLACED_EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; } > $(PLACED_EQUIV_DIR)/job.yaml
	cd $(PLACED_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
