comma := ,
space := $(empty) $(empty)

# TOOL COMMANDS
THREADS ?= 8
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -exit
SIM := poppy
EQUIV := eqcheck
VIEWER := env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit

SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION = $(shell laypnr --version 2>&1 | head -1)

FLOW_ENV = FLOW_BUILD=$(BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) THREADS=$(THREADS)

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(SYNTH_DIR)/files.f: $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "no RTL: give $(DESIGN_JSON) a files list, or set RTL_FILES"; exit 1; }
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/files.f
	THREADS=$(THREADS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/vt.rpt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ with its inputs one level down. Scan is not in the netlist yet, so scan_en
# is held at 0 and the tied scan outputs compare as they are.
EQUIV_DIR = $(realpath $(SYNTH_DIR))/equiv
EQUIV_LIBS = $(shell cat $(SYNTH_DIR)/libs.txt 2>/dev/null)

equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/in/ref.found $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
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
	  echo "report_json: report.json"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

# SIMULATION
BENCH = $(shell test -f $(DESIGN_JSON) && python3 -c 'import json; b = json.load(open("$(DESIGN_JSON)"))["bench"]; print(b["top"], *b["files"])')

sim:
	@test -n "$(BENCH)" || { echo "no bench in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(BUILD)/sim
	$(SIM) sim --top $(firstword $(BENCH)) --seed 1 $(RTL_FILES) tb/et_cell_models.sv $(wordlist 2,$(words $(BENCH)),$(BENCH)) \
	  > $(BUILD)/sim/sim.log 2>&1 || { tail -20 $(BUILD)/sim/sim.log; exit 1; }
	tail -3 $(BUILD)/sim/sim.log

# LAYOUT STAGES
# Each stage reads the database of the stage before and writes its own database and DEF.
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/floorplan.tcl flow/common.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
PDN_INPUTS = $(BUILD)/floorplan/$(TOP).odb flow/pdn.tcl flow/common.tcl flow/settings.tcl
SCAN_INPUTS = $(BUILD)/pdn/$(TOP).odb flow/scan_swap.tcl flow/common.tcl flow/settings.tcl
GPLACE_INPUTS = $(BUILD)/scan/$(TOP).odb flow/place_global.tcl flow/common.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
SPARES_INPUTS = $(BUILD)/gplace/$(TOP).odb flow/spares.tcl flow/common.tcl flow/settings.tcl
PLACE_INPUTS = $(BUILD)/spares/$(TOP).odb flow/place.tcl flow/scan_stitch.tcl flow/common.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. At 20 ps it kept 31 ps
# back for routing and padded the 812 ps layout's tree to 8 ps of skew, which took insertion to
# 257 to 266 ps (8 to 9 levels) on the final netlist, over release 1.5's 253.6 ps. At 30 ps the
# tree came out at 199 to 212 ps, and the route stage evens the routed tree out to under 30 ps.
CTS_ARGS = -max_skew 30
TIMING_INPUTS = flow/corners.tcl flow/reports.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
CTS_INPUTS = $(BUILD)/place/$(TOP).odb flow/cts.tcl $(TIMING_INPUTS)
ROUTE_INPUTS = $(BUILD)/cts/$(TOP).odb flow/route.tcl flow/clock_skew.tcl $(TIMING_INPUTS)
# laypnr's hold repair also pads ends that already meet the margin. On run F's routed database
# that took 748 buffers and 253 resized cells for 7 ends under 10 ps, against 6 buffers and one
# resized cell with -hold_missed_only, so the ECO repairs only the ends that miss.
ECO_HOLD_ARGS = -hold_missed_only
ECO_INPUTS = $(BUILD)/route/$(TOP).odb flow/eco.tcl $(TIMING_INPUTS)
# The leakage stage compares its DEF with the ECO stage's, so that DEF is an input too.
LEAKAGE_INPUTS = $(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def flow/leakage.tcl flow/common.tcl $(TIMING_INPUTS)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION))
$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$(PDN_INPUTS),$(PNR_VERSION))
$(BUILD)/scan/inputs.sha256: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call stamp,$(SCAN_INPUTS),$(PNR_VERSION))
$(BUILD)/gplace/inputs.sha256: $(BUILD)/scan/$(TOP).odb FORCE
	$(call stamp,$(GPLACE_INPUTS),$(PNR_VERSION))
$(BUILD)/spares/inputs.sha256: $(BUILD)/gplace/$(TOP).odb FORCE
	$(call stamp,$(SPARES_INPUTS),$(PNR_VERSION))
$(BUILD)/place/inputs.sha256: $(BUILD)/spares/$(TOP).odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR_VERSION))
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$(CTS_INPUTS),$(PNR_VERSION) $(CTS_ARGS))
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(PNR_VERSION))
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR_VERSION) $(ECO_HOLD_ARGS))
$(BUILD)/leakage/inputs.sha256: $(BUILD)/eco/$(TOP).odb FORCE
	$(call stamp,$(LEAKAGE_INPUTS),$(PNR_VERSION))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	$(call layout_stage,floorplan,floorplan)
$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha256
	$(call layout_stage,pdn,pdn)
$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha256
	$(call layout_stage,scan,scan_swap)
$(BUILD)/gplace/$(TOP).odb: $(BUILD)/gplace/inputs.sha256
	$(call layout_stage,gplace,place_global)
$(BUILD)/spares/$(TOP).odb: $(BUILD)/spares/inputs.sha256
	$(call layout_stage,spares,spares)
$(BUILD)/spares/places.tsv: $(BUILD)/spares/$(TOP).odb
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	$(call layout_stage,place,place)
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256
	$(call layout_stage,cts,cts)
$(BUILD)/cts/$(TOP).odb: FLOW_ENV += CTS_ARGS="$(CTS_ARGS)"
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha256
	$(call layout_stage,route,route)
$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha256
	$(call layout_stage,eco,eco)
$(BUILD)/eco/$(TOP).odb: FLOW_ENV += ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)"
$(BUILD)/leakage/$(TOP).odb: $(BUILD)/leakage/inputs.sha256
	$(call layout_stage,leakage,leakage)
	@grep -E '^  (swapped|standard cells|after )|^PASS leakage' $(BUILD)/leakage/leakage.rpt

define layout_stage
	@start=$$(date +%s); \
	$(FLOW_ENV) $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# CLOCK REPORTS
# Skew and insertion of each clock at SS and FF, from the stage's database. On routed wires the
# report fails where a clock misses its aims.
$(BUILD)/%/clock.rpt: $(BUILD)/%/$(TOP).odb flow/clock_report.tcl $(TIMING_INPUTS)
	CLOCK_DB=$< CLOCK_REPORT=$@ $(FLOW_ENV) $(PNR) flow/clock_report.tcl > $(@D)/clock.log 2>&1 \
	  || { grep '^FAIL ' $(@D)/clock.log; tail -3 $(@D)/clock.log; exit 1; }
	grep -E '^(clock|PASS|NOTE) ' $@

# The clock report must fail on each broken copy of the routed database with a line that names
# the clock and the aim of the break, and on a missing database.
CLOCK_BREAK_DIR = $(BUILD)/clock_breaks

.PHONY: clock-fails

clock-fails: $(BUILD)/route/$(TOP).odb
	@mkdir -p $(CLOCK_BREAK_DIR)
	@BREAK_LIST=1 $(PNR) tests/cases/clock_breaks.tcl 2>&1 | grep '^break ' > $(CLOCK_BREAK_DIR)/list || true
	@test -s $(CLOCK_BREAK_DIR)/list || { echo "FAIL clock-fails: no breaks listed"; exit 1; }
	@echo "break no_database - -" >> $(CLOCK_BREAK_DIR)/list
	@status=0; while read -r word name clock aim; do \
	  source=$(CLOCK_BREAK_DIR)/$$name.odb; \
	  expected="^FAIL clock $$clock: $$aim"; \
	  [ $$clock = - ] && expected="^FAIL clock: [0-9]* $$aim"; \
	  if [ $$name = no_database ]; then \
	    expected="no database"; \
	  else \
	    BREAK=$$name BREAK_SOURCE=$(BUILD)/route/$(TOP).odb BREAK_DB=$$source $(FLOW_ENV) \
	      $(PNR) tests/cases/clock_breaks.tcl > $(CLOCK_BREAK_DIR)/$$name.log 2>&1 \
	      || { echo "FAIL $$name: the break did not apply"; status=1; continue; }; \
	  fi; \
	  CLOCK_DB=$$source CLOCK_REPORT=$(CLOCK_BREAK_DIR)/$$name.rpt $(FLOW_ENV) $(PNR) flow/clock_report.tcl \
	    > $(CLOCK_BREAK_DIR)/$$name.check 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "$$expected" $(CLOCK_BREAK_DIR)/$$name.check; then \
	    echo "PASS $$name: $$(grep "$$expected" $(CLOCK_BREAK_DIR)/$$name.check | head -1 | cut -c1-120)"; \
	  else \
	    echo "FAIL $$name: exit $$result, no line $$expected"; status=1; \
	  fi; \
	  rm -f $$source $(CLOCK_BREAK_DIR)/$$name.spef; \
	done < $(CLOCK_BREAK_DIR)/list; exit $$status

# CHECKS
# The checker reads the database, which holds the routing layer limits that a DEF does not.
$(BUILD)/%/check.log: $(BUILD)/%/$(TOP).odb flow/check_floorplan.tcl
	CHECK_STAGE=$* CHECK_DB=$< $(FLOW_ENV) $(PNR) flow/check_floorplan.tcl > $@.new 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE)|passed,' $@.new; mv $@.new $@; exit $$status

check-fails: $(BUILD)/floorplan/$(TOP).odb $(BUILD)/place/$(TOP).odb
	@mkdir -p $(BUILD)/breaks
	@BREAK_LIST=1 $(PNR) tests/cases/floorplan_breaks.tcl 2>&1 | grep '^break ' > $(BUILD)/breaks/list || true
	@test -s $(BUILD)/breaks/list || { echo "FAIL check-fails: no breaks listed"; exit 1; }
	@status=0; while read -r word name expected; do \
	  stage=floorplan; [ $$expected = scan_chains ] && stage=place; \
	  BREAK=$$name BREAK_SOURCE=$(BUILD)/$$stage/$(TOP).odb BREAK_DB=$(BUILD)/breaks/$$name.odb \
	    $(PNR) tests/cases/floorplan_breaks.tcl > $(BUILD)/breaks/$$name.log 2>&1 \
	    || { echo "FAIL $$name: the break did not apply"; status=1; continue; }; \
	  CHECK_STAGE=$$stage CHECK_DB=$(BUILD)/breaks/$$name.odb $(FLOW_ENV) $(PNR) flow/check_floorplan.tcl \
	    > $(BUILD)/breaks/$$name.check 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "^FAIL $$expected:" $(BUILD)/breaks/$$name.check; then \
	    echo "PASS $$name: the checker fails it on $$expected"; \
	  else \
	    echo "FAIL $$name: exit $$result, $$expected not reported"; status=1; \
	  fi; \
	done < $(BUILD)/breaks/list; exit $$status

# The ECO stage must stop on each broken copy of the routed database, and on a missing one, with
# the message that the break names. Databases are deleted once their run is checked, since each
# is as large as the routed one.
ECO_BREAK_DIR = $(BUILD)/eco_breaks

eco-fails: $(BUILD)/route/$(TOP).odb
	@mkdir -p $(ECO_BREAK_DIR)
	@BREAK_LIST=1 $(PNR) tests/cases/eco_breaks.tcl 2>&1 | grep '^break ' > $(ECO_BREAK_DIR)/list || true
	@test -s $(ECO_BREAK_DIR)/list || { echo "FAIL eco-fails: no breaks listed"; exit 1; }
	@echo "break no_database no" >> $(ECO_BREAK_DIR)/list
	@status=0; while read -r word name expected; do \
	  source=$(ECO_BREAK_DIR)/$$name.odb; \
	  if [ $$name != no_database ]; then \
	    BREAK=$$name BREAK_SOURCE=$(BUILD)/route/$(TOP).odb BREAK_DB=$$source \
	      $(PNR) tests/cases/eco_breaks.tcl > $(ECO_BREAK_DIR)/$$name.log 2>&1 \
	      || { echo "FAIL $$name: the break did not apply"; status=1; continue; }; \
	  fi; \
	  ECO_SOURCE_DB=$$source ECO_DIR=$(ECO_BREAK_DIR)/$$name ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" $(FLOW_ENV) \
	    $(PNR) flow/eco.tcl > $(ECO_BREAK_DIR)/$$name.eco 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "eco: $$expected " $(ECO_BREAK_DIR)/$$name.eco; then \
	    echo "PASS $$name: $$(grep -o "eco: $$expected .*" $(ECO_BREAK_DIR)/$$name.eco | head -1 | cut -c1-110)"; \
	  else \
	    echo "FAIL $$name: exit $$result, no message eco: $$expected"; status=1; \
	  fi; \
	  rm -f $$source $(ECO_BREAK_DIR)/$$name/*.odb $(ECO_BREAK_DIR)/$$name/*.def $(ECO_BREAK_DIR)/$$name/*.spef; \
	done < $(ECO_BREAK_DIR)/list; exit $$status

# The leakage stage's final check, run alone on each broken copy of the stage's database and on a
# missing one, must fail with the message that the break names.
LEAKAGE_BREAK_DIR = $(BUILD)/leakage_breaks

.PHONY: leakage-fails

leakage-fails: $(BUILD)/leakage/$(TOP).odb
	@mkdir -p $(LEAKAGE_BREAK_DIR)
	@BREAK_LIST=1 $(PNR) tests/cases/leakage_breaks.tcl 2>&1 | grep '^break ' > $(LEAKAGE_BREAK_DIR)/list || true
	@test -s $(LEAKAGE_BREAK_DIR)/list || { echo "FAIL leakage-fails: no breaks listed"; exit 1; }
	@echo "break no_database no database or DEF" >> $(LEAKAGE_BREAK_DIR)/list
	@status=0; while read -r word name expected; do \
	  source=$(LEAKAGE_BREAK_DIR)/$$name.odb; \
	  if [ $$name != no_database ]; then \
	    BREAK=$$name BREAK_SOURCE=$(BUILD)/leakage/$(TOP).odb BREAK_DB=$$source $(FLOW_ENV) \
	      $(PNR) tests/cases/leakage_breaks.tcl > $(LEAKAGE_BREAK_DIR)/$$name.log 2>&1 \
	      || { echo "FAIL $$name: the break did not apply"; status=1; continue; }; \
	  fi; \
	  LEAKAGE_CHECK_DB=$$source LEAKAGE_DIR=$(LEAKAGE_BREAK_DIR)/$$name $(FLOW_ENV) \
	    $(PNR) flow/leakage.tcl > $(LEAKAGE_BREAK_DIR)/$$name.check 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "^FAIL leakage: $$expected" $(LEAKAGE_BREAK_DIR)/$$name.check; then \
	    echo "PASS $$name: $$(grep -o "^FAIL leakage: $$expected.*" $(LEAKAGE_BREAK_DIR)/$$name.check | head -1 | cut -c1-120)"; \
	  else \
	    echo "FAIL $$name: exit $$result, no message FAIL leakage: $$expected"; status=1; \
	  fi; \
	  rm -f $$source $(LEAKAGE_BREAK_DIR)/$$name/*.def $(LEAKAGE_BREAK_DIR)/$$name/*.spef; \
	done < $(LEAKAGE_BREAK_DIR)/list; exit $$status

# PICTURES
$(BUILD)/%/layout.png: $(BUILD)/%/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*/$(TOP).def PICTURE_PNG=$@ $(VIEWER) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/picture.log; exit 1; }
	test -s $@

include tools/equiv.mk
include tools/own_checks.mk
include tools/scan.mk
include tools/views.mk
include tools/reports.mk

# The final placement with the spare clusters and the revision tie pairs marked.
$(BUILD)/final/spares.png: $(BUILD)/final/$(TOP).gds flow/spare_picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$@ $(VIEWER) flow/spare_picture.tcl > $(BUILD)/final/spare_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/final/spare_picture.log; exit 1; }
	grep '^picture:' $(BUILD)/final/spare_picture.log

# The final placement with its units, SRAMs and SRAM clock gates marked, which the README opens with.
$(BUILD)/final/units.png: $(BUILD)/final/$(TOP).gds flow/unit_picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$@ $(VIEWER) flow/unit_picture.tcl > $(BUILD)/final/unit_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/final/unit_picture.log; exit 1; }
	grep '^picture:' $(BUILD)/final/unit_picture.log
