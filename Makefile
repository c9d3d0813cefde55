TOP := fethiye_et
BUILD ?= build
DESIGN_JSON ?= design.json
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
RTL_FILES ?= $(shell test -f $(DESIGN_JSON) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# The flow builds and repairs at the grade's clock. Own reports also run at the mission's.
MISSION_SDC = constraints/$(TOP)_func.sdc

.DELETE_ON_ERROR:
.PHONY: equiv-place synth equiv sim floorplan pdn scan gplace spares place cts route eco leakage gds signoff check check-fails eco-fails picture early ci FORCE

# STAGES
synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
gplace: $(BUILD)/gplace/$(TOP).odb
spares: $(BUILD)/spares/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb $(BUILD)/cts/clock.rpt
route: $(BUILD)/route/$(TOP).odb $(BUILD)/route/clock.rpt
eco: $(BUILD)/eco/$(TOP).odb $(BUILD)/eco/clock.rpt
leakage: $(BUILD)/leakage/$(TOP).odb $(BUILD)/leakage/clock.rpt
gds: $(BUILD)/final/$(TOP).gds
picture: $(BUILD)/floorplan/layout.png $(BUILD)/place/layout.png

# CHECKS
check: $(BUILD)/floorplan/check.log $(BUILD)/place/check.log

# Constraints and taps against the signoff limits, before routing, in both configurations, about
# two minutes each.
early: $(BUILD)/place/$(TOP).odb
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  if test -f signoff/$$config.toml; then \
	    signoff run signoff/$$config.toml -j $(THREADS) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff_early/$$config \
	      || status=1; \
	  else \
	    echo "FAIL early: signoff/$$config.toml is missing"; status=1; \
	  fi; \
	done; exit $$status

# LANDING CHECK
# The testbench, unit tests, the clock gate watch on the RTL and its failure cases, the flow through placement with the spares and its checks, the spare
# report on the placed database, equivalence of the placed netlist and the early sign-off of its
# constraints. The grade's testbench runs at its own clock, and coverage and mutants run once, at
# the mission's. Each sign-off call has its own folder.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CI_GRADE_CHECKS ?= lock,design,bench

ci:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff_ci
	signoff run signoff/$(TOP)_1228.toml -j $(THREADS) --only $(SIGNOFF_CI_GRADE_CHECKS) --out $(BUILD)/signoff_ci_1228
	tools/run_align.sh
	tools/run_reset_x.sh
	$(MAKE) gate-watch gate-watch-fail
	$(MAKE) place check check-fails equiv-place $(BUILD)/place/spares.log
	$(MAKE) early

# SIGN-OFF
# One layout signs off at the mission's clock (signoff/fethiye_et.toml) and at the grade's
# (signoff/fethiye_et_1228.toml). The two runs go one after the other, since each needs about
# 36 GB of memory, and each is followed by its drop maps and power split. The project's own scripts run once,
# beside them. SIGNOFF_ARGS=--record writes both runs' figures to runs/signoff.csv, each under its
# configuration's name. The configurations name build/, so this runs on the default build folder
# alone.
SIGNOFF_CONFIGS = $(TOP) $(TOP)_1228
SIGNOFF_CONFIG ?= $(TOP)

signoff: $(BUILD)/final/$(TOP).gds
	test "$(BUILD)" = build || { echo "FAIL signoff: the configurations read build/final, run it with BUILD=build"; exit 1; }
	$(MAKE) --no-print-directory -k -j 2 signoff-runs own-checks-release

.PHONY: signoff-runs signoff-run own-checks-release

signoff-runs:
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  $(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$$config || status=1; \
	done; exit $$status

# The follow-up make is named through a variable, because a recipe line that names $(MAKE) runs
# even under make -n, and this one would start a whole sign-off.
SIGNOFF_FOLLOW_UP = $(MAKE) --no-print-directory drop-maps drop-maps-fail power-split power-split-fail

signoff-run:
	status=0; signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF_FOLLOW_UP) || status=1; \
	exit $$status

# POWER SPLIT
# A sign-off run's power by part and by SRAM, over the window that the limits set, by default the
# last run of SIGNOFF_CONFIG. Broken copies of its report and instance table must stop the split.
POWER_RUN ?= $(BUILD)/signoff/$(SIGNOFF_CONFIG)
POWER_LIMITS ?= signoff/$(SIGNOFF_CONFIG).limits.toml
POWER_SPLIT_LABEL ?= release 1.6, $(SIGNOFF_CONFIG)

.PHONY: power-split power-split-fail

power-split:
	python3 flow/power_split.py --run $(POWER_RUN) --limits $(POWER_LIMITS) --label "$(POWER_SPLIT_LABEL)" \
	  --out $(POWER_RUN)/split.txt

power-split-fail:
	tests/cases/power_split_breaks.sh $(POWER_RUN) $(POWER_LIMITS) $(BUILD)/power_split_breaks/$(SIGNOFF_CONFIG)

# Stage, clone, flavour, outline, M7 and scan-chain reports, the spare and revision reports on the
# final database, its clock and port reports, the failure cases, the scan shift, the clock gate
# watch and equivalence of the final netlist, the hand-off views and their comparison with
# release 1.5's, the spare and unit pictures and the four-state reset simulation. The stage and
# port reports run at both clocks.
own-checks-release: $(BUILD)/final/$(TOP).gds
	status=0; \
	$(MAKE) -k own-checks own-checks-fail $(BUILD)/final/clock.rpt $(BUILD)/final/ports.rpt $(BUILD)/final/ports_mission.rpt eco-fails clock-fails scan-sim gate-watch-final \
	  equiv-final views views-compare $(BUILD)/final/spares.png $(BUILD)/final/units.png || status=1; \
	tools/run_reset_x.sh || status=1; \
	exit $$status

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk

# EARLIER RELEASES
# Each earlier release is built in a clone of its release commit, with its own build folder under
# build/earlier, by the command that its README gives. Releases 1.3 and 1.4 both build from the last
# commit that holds release 1.4. Release 1.5's abstract and timing models are the reference for
# this release's views, since the top keeps its LEF.
RELEASE_COMMITS = 1-0:0096206 1-1:2c024b5 1-2:a83e92a 1-3:b37d679 1-4:b37d679 1-5:802c8f5
RELEASE_TARGETS = 1-0:gds_views 1-1:gds_views 1-2:release-1-2 1-3:gds_views 1-4:release-1-4 1-5:gds_views
EARLIER = $(BUILD)/earlier
release_commit = $(patsubst $(1):%,%,$(filter $(1):%,$(RELEASE_COMMITS)))
release_target = $(subst _, ,$(patsubst $(1):%,%,$(filter $(1):%,$(RELEASE_TARGETS))))

.PHONY: views-compare

# The clone builds its goals one after the other, since its views read the database that its GDS
# rule copies, and a parallel make of the sign-off would start both at once.
earlier-%: FORCE
	rm -rf $(EARLIER)/$* && mkdir -p $(EARLIER)/$*/build
	git clone -q --no-local $(CURDIR) $(EARLIER)/$*/src
	git -C $(EARLIER)/$*/src checkout -q $(call release_commit,$*)
	ln -sfn $(abspath $(EARLIER)/$*/build) $(EARLIER)/$*/src/build
	$(MAKE) -j1 -C $(EARLIER)/$*/src --no-print-directory $(call release_target,$*) THREADS=$(THREADS) > $(EARLIER)/$*/build.log 2>&1 \
	  || { tail -20 $(EARLIER)/$*/build.log; exit 1; }
	@echo "release $*: commit $(call release_commit,$*), built in $(EARLIER)/$*/build"

# The abstract's pins, their order and the size must equal release 1.5's, and every Liberty arc
# must stand in both. The report lists each table that changed.
VIEWS_BEFORE ?= $(EARLIER)/1-5/build/views

views-compare: $(VIEWS_DIR)/MANIFEST
	@test -f $(VIEWS_BEFORE)/MANIFEST || $(MAKE) --no-print-directory earlier-1-5
	python3 flow/compare_views.py --before $(VIEWS_BEFORE) --after $(VIEWS_DIR) --report $(VIEWS_DIR)/compare.rpt
	tests/cases/view_compare_breaks.sh $(VIEWS_BEFORE) $(VIEWS_DIR) $(VIEWS_DIR)/compare_breaks

# DRC DRAWS
# Each sign-off run checks 40 of the die's 200 windows, drawn by its seed. Probes list the windows
# of each seed on this layout, a greedy cover chooses seeds, and the chosen draws run in full, so
# that together they check every window. make -j N drc-draws DRC_SEEDS="..." runs N at a time.
DRC_SEEDS ?=
DRC_PROBE_SEEDS ?=
DRC_CONFIG = signoff/$(TOP).toml
DRC_LAYOUT = $(BUILD)/final
DRC_DIR = $(BUILD)/drc_draws
DRC_LEF = $(addprefix $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lef/,fakeram7_256x32.lef fakeram_256x64.lef)

.PHONY: drc-probe drc-draws

drc-probe: $(DRC_LAYOUT)/$(TOP).gds
	flow/drc_probe.sh $(DRC_CONFIG) $(DRC_DIR)/probes "$(DIE_SIZE)" $(DRC_PROBE_SEEDS) | tee -a $(DRC_DIR)/probes.txt

drc-draws: $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed_$(seed)/drc.log)
	python3 flow/drc_windows.py $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed_$(seed)/drc) \
	  --die $(DIE_SIZE) --def $(DRC_LAYOUT)/$(TOP).def --lef $(DRC_LEF) | tee $(DRC_DIR)/windows.txt

$(DRC_DIR)/seed_%/drc.log: $(DRC_LAYOUT)/$(TOP).gds
	@mkdir -p $(DRC_DIR)
	signoff run $(DRC_CONFIG) --only drc --seed $* -j 2 --out $(DRC_DIR)/seed_$* > $(DRC_DIR)/seed_$*.log 2>&1; \
	  grep -q '^PASS  drc' $(DRC_DIR)/seed_$*.log || { tail -5 $(DRC_DIR)/seed_$*.log; exit 1; }
	grep '^PASS  drc' $(DRC_DIR)/seed_$*.log > $@

# GDS
# The final database and DEF are those of the leakage stage, which follows the ECO stage. The merge
# reads the DEF with the kit's cell layouts and reruns only when they, the DEF or the script change.
PYTHON_EXE ?= python3
KLAYOUT_VERSION = $(shell $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)')
CELL_GDS = $(wildcard $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/gds/*.gds)
GDS_INPUTS = $(BUILD)/leakage/$(TOP).odb $(BUILD)/leakage/$(TOP).def flow/gds.py flow/settings.tcl $(CELL_GDS)

$(BUILD)/final/inputs.sha256: $(BUILD)/leakage/$(TOP).odb FORCE
	$(call stamp,$(GDS_INPUTS),$(KLAYOUT_VERSION))

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/inputs.sha256
	@start=$$(date +%s); \
	cp $(BUILD)/leakage/$(TOP).odb $(BUILD)/leakage/$(TOP).def $(BUILD)/final/ && \
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/$(TOP).def --out $@ > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/final/gds.log; exit 1; }; \
	grep '^gds:' $(BUILD)/final/gds.log; \
	echo "gds: $$(( $$(date +%s) - start )) s"

# DROP MAPS
# A picture of each rail's static drop, drawn from the ir files of SIGNOFF_CONFIG's last sign-off
# run, with full scale at the block's share of the drop limit (1.5% of 0.63 V).
DROP_IR ?= $(BUILD)/signoff/$(SIGNOFF_CONFIG)/ir
DROP_DIR ?= $(BUILD)/drop/$(SIGNOFF_CONFIG)
DROP_FULL_SCALE_MV ?= 9.45
DIE_SIZE = $(shell sed -n 's/^set frozen_outline {\([0-9. ]*\)}.*/\1/p' flow/settings.tcl)

.PHONY: drop-maps drop-maps-fail drop-probe

drop-maps:
	@test -n "$(DIE_SIZE)" || { echo "FAIL drop maps: no frozen_outline in flow/settings.tcl"; exit 1; }
	@mkdir -p $(DROP_DIR)
	@for rail in VDD:0.63 VSS:0; do \
	  python3 flow/drop_map.py --ir $(DROP_IR) --net $${rail%%:*} --supply $${rail#*:} --die $(DIE_SIZE) \
	    --full-scale-mv $(DROP_FULL_SCALE_MV) --out $(DROP_DIR)/$${rail%%:*}.png || exit 1; \
	done

# The map must fail on a missing file, a changed header and a short line.
drop-maps-fail:
	@test -n "$(DIE_SIZE)" || { echo "FAIL drop maps: no frozen_outline in flow/settings.tcl"; exit 1; }
	tests/cases/drop_map_breaks.sh $(DROP_IR) $(DROP_DIR)/breaks "$(DIE_SIZE)"

# DROP PROBE
# The static drop of a stage's grid, with the instance powers of an earlier sign-off run, to
# compare grid designs before routing, for example
# make drop-probe DROP_DB=build/pdn/fethiye_et.def DROP_POWER=build/signoff/fethiye_et_1228/power/instances.tsv
DROP_DB ?= $(BUILD)/pdn/$(TOP).def
DROP_POWER ?= $(BUILD)/signoff/$(SIGNOFF_CONFIG)/power/instances.tsv
DROP_PROBE_DIR ?= $(BUILD)/drop_probe

drop-probe:
	@mkdir -p $(DROP_PROBE_DIR)
	@DROP_DB=$(DROP_DB) DROP_POWER=$(DROP_POWER) DROP_PROBE_DIR=$(DROP_PROBE_DIR) $(FLOW_ENV) \
	  $(VIEWER) flow/ir_probe.tcl > $(DROP_PROBE_DIR)/probe.log 2>&1 \
	  || { tail -5 $(DROP_PROBE_DIR)/probe.log; exit 1; }
	@grep '^probe' $(DROP_PROBE_DIR)/probe.log
