# RELEASE 1.2 BY FUNCTIONAL ECO
# The start is release 1.1's database after its timing ECO stage, built at the head by the stages
# above. Release 1.2's RTL is synthesized like release 1.1 (the choices that a second run of 1.1's
# synthesis writes, whose netlist must equal 1.1's), the checker lists the registers whose
# function changed, and the layout takes the new logic with every start cell in place.
R12_START_DB = $(BUILD)/eco/$(TOP).odb
R12_START_DEF = $(BUILD)/eco/$(TOP).def
R12_CHOICES = $(R12)/choices/choices.txt
R12_SYNTH = $(R12)/synth/$(TOP).synth.v
R12_COMPARE_DIR = $(realpath $(BUILD))/release_1_2/compare
R12_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
R12_LEF = $(addprefix $(R12_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_256x32.lef fakeram_256x64.lef)
R12_FLOW_ENV = FLOW_BUILD=$(BUILD) SYNTH_NETLIST=$(R12_SYNTH) THREADS=$(THREADS)

.PHONY: release-1-2 release-1-2-layout signoff-1-2

# CHOICES OF RELEASE 1.1
$(R12_CHOICES): $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $(@D)/files.f
	THREADS=$(THREADS) SYNTH_DIR=$(@D) SYNTH_FILE_LIST=$(@D)/files.f SYNTH_CHOICES=$@.new $(SYNTH) tools/synth.tcl \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cmp -s $(@D)/$(TOP).synth.v $(SYNTH_NETLIST) \
	  || { echo "FAIL release 1.2: the second synthesis of release 1.1 differs from $(SYNTH_NETLIST)"; exit 1; }
	mv $@.new $@

# SYNTHESIS OF RELEASE 1.2
# Release 1.1's script and constraints, on the patched RTL, following release 1.1's choices.
R12_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

$(R12)/synth/inputs.sha256: $(R12)/src/inputs.sha256 $(R12_CHOICES) FORCE
	$(call stamp,$(R12_RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(R12_CHOICES),$(SYNTH_VERSION))

$(R12_SYNTH): $(R12)/synth/inputs.sha256
	printf '%s\n' $(R12_RTL_FILES) > $(R12)/synth/files.f
	THREADS=$(THREADS) SYNTH_DIR=$(R12)/synth SYNTH_FILE_LIST=$(R12)/synth/files.f SYNTH_LIKE=$(R12_CHOICES) \
	  $(SYNTH) tools/synth.tcl > $(R12)/synth/synth.log 2>&1 || { tail -20 $(R12)/synth/synth.log; exit 1; }
	grep -E 'FLOW-063' $(R12)/synth/synth.log

# REGISTERS THAT CHANGED
# The new registers and clock gates are cut out, their outputs made inputs of both netlists, and
# the rest is compared register by register. The checker ends such a run without a verdict (exit 2),
# and the script that reads its list stops unless every point was decided.
$(R12)/compare/report.json: $(R12_SYNTH) $(SYNTH_NETLIST) flow/eco_patch.py
	rm -rf $(R12_COMPARE_DIR) && mkdir -p $(R12_COMPARE_DIR)/in
	python3 flow/eco_patch.py cut --old $(SYNTH_NETLIST) --new $(R12_SYNTH) --lef $(R12_LEF) \
	  --out-old $(R12_COMPARE_DIR)/in/old.v --out-new $(R12_COMPARE_DIR)/in/new.v
	{ echo "input_paths: ['in/old.v', 'in/new.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "search: points"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "max_reported_differences: 100000"; \
	  echo "report_json: report.json"; } > $(R12_COMPARE_DIR)/job.yaml
	cd $(R12_COMPARE_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  [ $$status -eq 0 ] || [ $$status -eq 2 ] || { echo "FAIL release 1.2: the register comparison ended with exit $$status"; exit 1; }

# PATCH
$(R12)/functional/start.v: $(R12_START_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(R12_START_DB) NETLIST_OUT=$@ $(FLOW_ENV) $(PNR) flow/write_netlist.tcl > $(@D)/start_netlist.log 2>&1 \
	  || { tail -20 $(@D)/start_netlist.log; exit 1; }

$(R12)/functional/patch.tcl: $(R12)/compare/report.json $(R12)/functional/start.v flow/eco_patch.py
	python3 flow/eco_patch.py --old $(SYNTH_NETLIST) --new $(R12_SYNTH) --start $(R12)/functional/start.v \
	  --points $(R12)/compare/report.json --lef $(R12_LEF) --out $@ --summary $(@D)/patch_summary.txt

# LAYOUT
$(R12)/functional/$(TOP).odb: $(R12)/functional/patch.tcl $(R12_START_DB) flow/eco_functional.tcl flow/common.tcl $(TIMING_INPUTS)
	ECO_START_DB=$(R12_START_DB) ECO_PATCH=$< ECO_DIR=$(@D) ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" $(R12_FLOW_ENV) \
	  $(PNR) flow/eco_functional.tcl > $(@D)/functional.log 2>&1 || { tail -20 $(@D)/functional.log; exit 1; }
	grep -E '^functional[ _]eco' $(@D)/functional.log

$(R12)/eco/$(TOP).odb: $(R12)/functional/$(TOP).odb flow/eco_timing_locked.tcl flow/eco.tcl $(TIMING_INPUTS)
	@mkdir -p $(@D)
	ECO_SOURCE_DB=$< ECO_DIR=$(@D) ECO_LOCKED_CELLS=$(R12)/functional/start_cells.txt ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  $(R12_FLOW_ENV) $(PNR) flow/eco_timing_locked.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	grep -E '^eco' $(@D)/eco.log

$(R12)/final/$(TOP).gds: $(R12)/eco/$(TOP).odb flow/gds.py flow/settings.tcl $(CELL_GDS)
	@mkdir -p $(@D)
	sha256sum $(R12)/eco/$(TOP).odb $(R12)/eco/$(TOP).def flow/gds.py flow/settings.tcl $(CELL_GDS) > $(@D)/inputs.sha256
	echo "$(KLAYOUT_VERSION)" >> $(@D)/inputs.sha256
	cp $(R12)/eco/$(TOP).odb $(R12)/eco/$(TOP).def $(@D)/
	$(PYTHON_EXE) flow/gds.py --def $(@D)/$(TOP).def --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	grep '^gds:' $(@D)/gds.log

# The floorplan and its outline are release 1.1's.
$(R12)/floorplan/$(TOP).def: $(BUILD)/floorplan/$(TOP).odb
	@mkdir -p $(@D)
	cp $(BUILD)/floorplan/$(TOP).def $@

release-1-2-layout: $(R12)/final/$(TOP).gds $(R12)/floorplan/$(TOP).def

# Release 1.2 from the start: its sources, the layout, the hand-off RTL and the views.
release-1-2: release-1-2-layout release-1-2-rtl $(R12)/final/eco_cells.png
	$(MAKE) --no-print-directory views VIEWS_DB=$(R12)/final/$(TOP).odb VIEWS_DIR=$(R12)/views

# SIGN-OFF OF RELEASE 1.2
# The configuration names build/release_1_2, so the sign-off runs on the default build folder. The
# project's own checks follow, on release 1.2's database, netlist and views: stage and clone
# reports, SLVT, outline, M7 and scan chains, the clock and port reports, the scan shift,
# equivalence of the final netlist with the patched RTL, the views and their comparison with
# release 1.1's, the drop maps, the ECO scripts' own failure cases, the four-state reset simulation
# and the alignment unit test.
R12_VARS = OWN_CHECK_BUILD=$(R12) OWN_CHECK_DIR=$(R12)/owncheck SCAN_SIM_DB=$(R12)/final/$(TOP).odb \
  SCAN_SIM_DIR=$(R12)/scan_sim VIEWS_DB=$(R12)/final/$(TOP).odb VIEWS_DIR=$(R12)/views \
  DROP_IR=$(BUILD)/signoff/$(TOP)_1_2/ir DROP_DIR=$(R12)/drop
R12_EQUIV_VARS = DESIGN_JSON=eco/design.json SYNTH_DIR=$(R12)/synth SYNTH_NETLIST=$(R12_SYNTH) \
  FINAL_EQUIV_DB=$(R12)/final/$(TOP).odb FINAL_EQUIV_DIR=$(realpath $(BUILD))/release_1_2/final/equiv

.PHONY: own-checks-1-2 views-compare-1-2 eco-release-fails

signoff-1-2: release-1-2
	test "$(BUILD)" = build || { echo "FAIL signoff-1-2: signoff/$(TOP)_1_2.toml reads build/release_1_2, run it with BUILD=build"; exit 1; }
	status=0; signoff run signoff/$(TOP)_1_2.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks-1-2 || status=1; \
	exit $$status

own-checks-1-2: release-1-2
	status=0; \
	$(MAKE) --no-print-directory -k own-checks own-checks-fail $(R12)/eco/clock.rpt $(R12)/eco/ports.rpt scan-sim \
	  drop-maps drop-maps-fail $(R12_VARS) || status=1; \
	$(MAKE) --no-print-directory equiv-final $(R12_EQUIV_VARS) || status=1; \
	$(MAKE) --no-print-directory views-compare-1-2 eco-release-fails $(R12)/eco_units.rpt || status=1; \
	DESIGN_JSON=$(CURDIR)/eco/design.json RESET_X_OUT=$(CURDIR)/$(R12)/unit/reset_x tools/run_reset_x.sh || status=1; \
	ALIGN_SOURCE=$(CURDIR)/$(R12)/src ALIGN_OUT=$(CURDIR)/$(R12)/unit/align ALIGN_LAGS="4 10 16" tools/run_align.sh || status=1; \
	exit $$status

# The abstract's pins must equal release 1.1's, and every Liberty arc must stand in both; the
# report lists each table that changed.
views-compare-1-2: $(R12)/final/$(TOP).gds $(BUILD)/final/$(TOP).gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views VIEWS_DB=$(R12)/final/$(TOP).odb VIEWS_DIR=$(R12)/views
	python3 flow/compare_views.py --before $(VIEWS_DIR) --after $(R12)/views --report $(R12)/views/compare.rpt
	tests/cases/view_compare_breaks.sh $(VIEWS_DIR) $(R12)/views $(R12)/views/breaks

eco-release-fails: $(R12)/functional/$(TOP).odb
	tests/cases/eco_release_breaks.sh $(R12) $(R12)/eco_breaks "$(R12_FLOW_ENV) $(PNR)"

# PICTURE
# The placement of release 1.2 with the ECO's cells marked.
$(R12)/final/eco_cells.png: $(R12)/final/$(TOP).gds flow/eco_picture.tcl
	PICTURE_DEF=$(R12)/final/$(TOP).def PICTURE_START_CELLS=$(R12)/functional/start_cells.txt PICTURE_PNG=$@ \
	  $(VIEWER) flow/eco_picture.tcl > $(R12)/final/eco_picture.log 2>&1 || { tail -5 $(R12)/final/eco_picture.log; exit 1; }
	grep '^picture:' $(R12)/final/eco_picture.log

# The ECO by unit: flops, clock gates and gates added, gates removed, start cells resized and nets
# whose pins changed, from the start's netlist and the final views' netlist.
$(R12)/eco_units.rpt: $(R12)/functional/start.v $(R12)/views/MANIFEST flow/eco_units.py
	python3 flow/eco_units.py --start $(R12)/functional/start.v --final $(R12)/views/$(TOP).v --lef $(R12_LEF) --report $@

# DRC WINDOWS OF THE ECO
# The sign-off's DRC windows that hold a cell of the ECO, which DRC draws must cover.
$(R12)/eco_windows.txt: $(R12)/final/$(TOP).gds flow/eco_windows.tcl
	WINDOWS_DB=$(R12)/final/$(TOP).odb WINDOWS_START_CELLS=$(R12)/functional/start_cells.txt $(FLOW_ENV) \
	  $(PNR) flow/eco_windows.tcl > $(R12)/eco_windows.log 2>&1 || { tail -5 $(R12)/eco_windows.log; exit 1; }
	grep '^windows:' $(R12)/eco_windows.log > $@
	cat $@
