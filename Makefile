TOP := fethiye_et
BUILD ?= build
DESIGN_JSON ?= design.json
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
RTL_FILES ?= $(shell test -f $(DESIGN_JSON) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.DELETE_ON_ERROR:
.PHONY: equiv-place synth equiv sim floorplan pdn scan gplace spares place cts route eco gds signoff check check-fails eco-fails picture early ci FORCE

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
gds: $(BUILD)/final/$(TOP).gds
picture: $(BUILD)/floorplan/layout.png $(BUILD)/place/layout.png

# CHECKS
check: $(BUILD)/floorplan/check.log $(BUILD)/place/check.log

# Constraints and taps against the signoff limits, before routing.
early: $(BUILD)/place/$(TOP).odb
	test -f signoff/$(TOP).toml || { echo "FAIL early: signoff/$(TOP).toml is missing"; exit 1; }
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff_early

# LANDING CHECK
# The testbench, unit tests, the clock gate watch on the RTL and its failure cases, the flow through placement with the spares and its checks, the spare
# report on the placed database, equivalence of the placed netlist and the early sign-off of its
# constraints. Each sign-off call has its own folder.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff_ci
	tools/run_align.sh
	tools/run_reset_x.sh
	$(MAKE) gate-watch gate-watch-fail
	$(MAKE) place check check-fails equiv-place $(BUILD)/place/spares.log
	$(MAKE) early
	$(MAKE) ci-1-4

# Release 1.4's testbench, coverage and mutants on its patched copy, its unit tests and the clock
# gate watch on its RTL.
.PHONY: ci-1-4
ci-1-4: release-1-4-src
	signoff run signoff/$(TOP)_1_4.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff_ci_1_4
	ALIGN_SOURCE=$(CURDIR)/$(R14)/src ALIGN_OUT=$(CURDIR)/$(R14)/unit/align tools/run_align.sh
	DESIGN_JSON=$(CURDIR)/eco/design.json RESET_X_OUT=$(CURDIR)/$(R14)/unit/reset_x tools/run_reset_x.sh
	GATE_WATCH_DESIGN=$(CURDIR)/eco/design.json GATE_WATCH_OUT=$(CURDIR)/$(R14)/gate_watch THREADS=$(THREADS) tools/run_gate_watch.sh

# SIGN-OFF OF BOTH RELEASES
# Release 1.3 is rebuilt and release 1.4 made from it first. Then two chains run side by side:
# the sign-off of each release in its own output folder, each followed by its drop maps, and the
# project's own scripts on release 1.3 and then on release 1.4. SIGNOFF_ARGS=--record writes the
# runs' figures to runs/signoff.csv. The configurations name build/, so this runs on the default
# build folder alone.
signoff: $(BUILD)/final/$(TOP).gds
	test "$(BUILD)" = build || { echo "FAIL signoff: signoff/$(TOP).toml reads build/final, run it with BUILD=build"; exit 1; }
	$(MAKE) --no-print-directory release-1-4
	$(MAKE) --no-print-directory -k -j 2 signoff-runs own-checks-all

.PHONY: signoff-runs own-checks-all own-checks-1-3

signoff-runs:
	status=0; signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory drop-maps drop-maps-fail || status=1; \
	signoff run signoff/$(TOP)_1_4.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory drop-maps drop-maps-fail $(R14_VARS) || status=1; \
	exit $$status

own-checks-all:
	status=0; $(MAKE) --no-print-directory own-checks-1-3 || status=1; \
	$(MAKE) --no-print-directory own-checks-1-4-run || status=1; \
	exit $$status

# Stage and clone reports, SLVT, outline and M7 on the ECO database with the scan chains, its
# clock and port reports, the ECO's own failure cases, the scan shift, the clock gate watch and
# equivalence of the final netlist, the hand-off views and their comparison with release 1.2's,
# the spare picture and the four-state reset simulation.
own-checks-1-3: $(BUILD)/final/$(TOP).gds
	status=0; \
	$(MAKE) -k own-checks own-checks-fail $(BUILD)/eco/clock.rpt $(BUILD)/eco/ports.rpt eco-fails scan-sim gate-watch-final \
	  equiv-final views views-compare $(BUILD)/final/spares.png || status=1; \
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

# RELEASE 1.4
# Release 1.4 is a metal-only change on release 1.3's final database. Its RTL, model and testbench
# are release 1.3's with the patches in eco/, which make applies to a copy in the build folder, so
# the head still builds release 1.3 and its testbench stays as released.
R14 := $(BUILD)/release_1_4
R14_SOURCES = $(shell find rtl model tb tests/align tests/gates -type f | sort)
R14_PATCHES = $(wildcard eco/model.patch eco/rtl.patch eco/tb.patch)

.PHONY: release-1-4-src release-1-4-rtl

release-1-4-src: $(R14)/src/inputs.sha256

$(R14)/src/inputs.sha256: $(R14_SOURCES) $(R14_PATCHES)
	rm -rf $(R14)/src && mkdir -p $(R14)/src
	cp -r --parents $(R14_SOURCES) $(R14)/src/
	for patch in $(R14_PATCHES); do \
	  patch --quiet --forward --batch -p1 -d $(R14)/src < $$patch || { echo "FAIL release 1.4: $$patch does not apply"; exit 1; }; \
	done
	sha256sum $(R14_SOURCES) $(R14_PATCHES) > $@

# The RTL of release 1.4 for the hand-off, with its file list.
release-1-4-rtl: $(R14)/src/inputs.sha256
	rm -rf $(R14)/handoff/rtl && mkdir -p $(R14)/handoff/rtl
	cp $(R14)/src/rtl/*.sv $(R14)/handoff/rtl/
	python3 -c 'import json, os; print("\n".join(os.path.basename(f) for f in json.load(open("eco/design.json"))["files"]))' > $(R14)/handoff/rtl/files.f
	ls $(R14)/handoff/rtl

include tools/release_1_4.mk

# EARLIER RELEASES
# Each earlier release is built in a clone of its release commit, with its own build folder under
# build/earlier, by the command that its README gives. Release 1.2's abstract and timing models are
# the reference for this release's views, since the top keeps release 1.2's LEF.
RELEASE_COMMITS = 1-0:0096206 1-1:2c024b5 1-2:a83e92a
RELEASE_TARGETS = 1-0:gds_views 1-1:gds_views 1-2:release-1-2
EARLIER = $(BUILD)/earlier
release_commit = $(patsubst $(1):%,%,$(filter $(1):%,$(RELEASE_COMMITS)))
release_target = $(subst _, ,$(patsubst $(1):%,%,$(filter $(1):%,$(RELEASE_TARGETS))))

.PHONY: views-compare

earlier-%: FORCE
	rm -rf $(EARLIER)/$* && mkdir -p $(EARLIER)/$*/build
	git clone -q --no-local $(CURDIR) $(EARLIER)/$*/src
	git -C $(EARLIER)/$*/src checkout -q $(call release_commit,$*)
	ln -sfn $(abspath $(EARLIER)/$*/build) $(EARLIER)/$*/src/build
	$(MAKE) -C $(EARLIER)/$*/src --no-print-directory $(call release_target,$*) THREADS=$(THREADS) > $(EARLIER)/$*/build.log 2>&1 \
	  || { tail -20 $(EARLIER)/$*/build.log; exit 1; }
	@echo "release $*: commit $(call release_commit,$*), built in $(EARLIER)/$*/build"

# The abstract's pins, their order and the size must equal release 1.2's, and every Liberty arc
# must stand in both. The report lists each table that changed.
VIEWS_BEFORE ?= $(EARLIER)/1-2/build/release_1_2/views

views-compare: $(VIEWS_DIR)/MANIFEST
	@test -f $(VIEWS_BEFORE)/MANIFEST || $(MAKE) --no-print-directory earlier-1-2
	python3 flow/compare_views.py --before $(VIEWS_BEFORE) --after $(VIEWS_DIR) --report $(VIEWS_DIR)/compare.rpt
	tests/cases/view_compare_breaks.sh $(VIEWS_BEFORE) $(VIEWS_DIR) $(VIEWS_DIR)/compare_breaks

# DRC DRAWS
# Each sign-off run checks 40 of the die's 200 windows, drawn by its seed. Probes list the windows
# of each seed on this layout, a greedy cover chooses seeds, and the chosen draws run in full, so
# that together they check every window. make -j N drc-draws DRC_SEEDS="..." runs N at a time.
DRC_SEEDS ?=
DRC_PROBE_SEEDS ?=
DRC_DIR = $(if $(DRC_RELEASE),$(R14),$(BUILD))/drc_draws
DRC_LEF = $(addprefix $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lef/,fakeram7_256x32.lef fakeram_256x64.lef)

# DRC_RELEASE=1-4 draws release 1.4's layout with its configuration, and requires every window
# that holds a shape changed against release 1.3 to be among the drawn ones.
DRC_RELEASE ?=
DRC_CONFIG = signoff/$(TOP)$(if $(DRC_RELEASE),_$(subst -,_,$(DRC_RELEASE))).toml
DRC_LAYOUT = $(if $(DRC_RELEASE),$(R14)/final,$(BUILD)/final)
DRC_CHANGED = $(if $(DRC_RELEASE),--changed $(R14)/final/mask_list.rpt)

.PHONY: drc-probe drc-draws

drc-probe: $(DRC_LAYOUT)/$(TOP).gds
	flow/drc_probe.sh $(DRC_CONFIG) $(DRC_DIR)/probes "$(DIE_SIZE)" $(DRC_PROBE_SEEDS) | tee -a $(DRC_DIR)/probes.txt

drc-draws: $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed_$(seed)/drc.log)
	python3 flow/drc_windows.py $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed_$(seed)/drc) \
	  --die $(DIE_SIZE) --def $(DRC_LAYOUT)/$(TOP).def --lef $(DRC_LEF) $(DRC_CHANGED) | tee $(DRC_DIR)/windows.txt

$(DRC_DIR)/seed_%/drc.log: $(DRC_LAYOUT)/$(TOP).gds
	@mkdir -p $(DRC_DIR)
	signoff run $(DRC_CONFIG) --only drc --seed $* -j 2 --out $(DRC_DIR)/seed_$* > $(DRC_DIR)/seed_$*.log 2>&1; \
	  grep -q '^PASS  drc' $(DRC_DIR)/seed_$*.log || { tail -5 $(DRC_DIR)/seed_$*.log; exit 1; }
	grep '^PASS  drc' $(DRC_DIR)/seed_$*.log > $@

# GDS
# The final database and DEF are those of the ECO stage, which follows routing. The merge reads
# the DEF with the kit's cell layouts and reruns only when they, the DEF or the script change.
PYTHON_EXE ?= python3
KLAYOUT_VERSION = $(shell $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)')
CELL_GDS = $(wildcard $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/gds/*.gds)
GDS_INPUTS = $(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def flow/gds.py flow/settings.tcl $(CELL_GDS)

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(TOP).odb FORCE
	$(call stamp,$(GDS_INPUTS),$(KLAYOUT_VERSION))

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/inputs.sha256
	@start=$$(date +%s); \
	cp $(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def $(BUILD)/final/ && \
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/$(TOP).def --out $@ > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/final/gds.log; exit 1; }; \
	grep '^gds:' $(BUILD)/final/gds.log; \
	echo "gds: $$(( $$(date +%s) - start )) s"

# DROP MAPS
# A picture of each rail's static drop, drawn from the ir files of the last sign-off run, with
# full scale at the block's share of the drop limit (1.5% of 0.63 V).
DROP_IR ?= $(BUILD)/signoff/$(TOP)/ir
DROP_DIR ?= $(BUILD)/drop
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
# make drop-probe DROP_DB=build/pdn/fethiye_et.def DROP_POWER=build/signoff/fethiye_et/power/instances.tsv
DROP_DB ?= $(BUILD)/pdn/$(TOP).def
DROP_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
DROP_PROBE_DIR ?= $(BUILD)/drop_probe

drop-probe:
	@mkdir -p $(DROP_PROBE_DIR)
	@DROP_DB=$(DROP_DB) DROP_POWER=$(DROP_POWER) DROP_PROBE_DIR=$(DROP_PROBE_DIR) $(FLOW_ENV) \
	  $(VIEWER) flow/ir_probe.tcl > $(DROP_PROBE_DIR)/probe.log 2>&1 \
	  || { tail -5 $(DROP_PROBE_DIR)/probe.log; exit 1; }
	@grep '^probe' $(DROP_PROBE_DIR)/probe.log
