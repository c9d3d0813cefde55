# OWN CHECKS
# Stage timing and latency, clone loads, threshold mix, outline and the M7 reservation, read from
# the leakage stage's database, which the GDS is made from. OWN_CHECK_BUILD names the build folder
# that holds it, for example OWN_CHECK_BUILD=build/route_dev, and the reports go to OWN_CHECK_DIR.
OWN_CHECK_BUILD ?= $(BUILD)
OWN_CHECK_DB = $(OWN_CHECK_BUILD)/leakage/$(TOP).odb
OWN_CHECK_FLOORPLAN = $(OWN_CHECK_BUILD)/floorplan/$(TOP).def
OWN_CHECK_DIR ?= $(BUILD)/owncheck
OWN_BREAK_DIR = $(OWN_CHECK_DIR)/breaks

.PHONY: own-checks own-checks-fail

# The reports stay when a check fails, as make deletes only the log.
own-checks: $(OWN_CHECK_DIR)/stage.log $(OWN_CHECK_DIR)/stage_mission.log $(OWN_CHECK_DIR)/clone.log \
  $(OWN_CHECK_DIR)/own_checks.log $(OWN_CHECK_DIR)/scan.log $(OWN_CHECK_DIR)/spares.log

# STAGE REPORTS
# Setup by stage at the grade's clock, which the flow's settings default to, and at the mission's,
# each judged on its own.
define stage_report
	@mkdir -p $(@D)
	@$(1) CHECK_DB=$< CHECK_REPORT=$(@:.log=.rpt) $(FLOW_ENV) $(PNR) flow/stage_report.tcl > $@ 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE)|passed,|^parasitics|^constraints' $@ | sed 's|^|$(@F:.log=): |'; exit $$status
endef

$(OWN_CHECK_DIR)/stage.log: $(OWN_CHECK_DB) flow/stage_report.tcl $(TIMING_INPUTS)
	$(call stage_report,)

$(OWN_CHECK_DIR)/stage_mission.log: $(OWN_CHECK_DB) flow/stage_report.tcl $(TIMING_INPUTS)
	$(call stage_report,FUNC_SDC=$(MISSION_SDC))

$(OWN_CHECK_DIR)/clone.log: $(OWN_CHECK_DB) flow/clone_report.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_REPORT=$(@D)/clone.rpt $(FLOW_ENV) $(PNR) flow/clone_report.tcl > $@ 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE)|passed,' $@; exit $$status

$(OWN_CHECK_DIR)/scan.log: $(OWN_CHECK_DB) flow/scan_report.tcl flow/common.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_REPORT=$(@D)/scan.rpt $(FLOW_ENV) $(PNR) flow/scan_report.tcl > $@ 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE)|passed,' $@; exit $$status

# Spares and revision cells, against the places that the spare stage wrote.
$(OWN_CHECK_DIR)/spares.log: $(OWN_CHECK_DB) $(OWN_CHECK_BUILD)/spares/places.tsv flow/spare_report.tcl flow/common.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_REPORT=$(@D)/spares.rpt SPARE_PLACES=$(OWN_CHECK_BUILD)/spares/places.tsv $(FLOW_ENV) \
	  $(PNR) flow/spare_report.tcl > $@ 2>&1; status=$$?; grep -E '^(FAIL|spares:)' $@; exit $$status

# The same report on the placed database, for the landing check.
$(BUILD)/place/spares.log: $(BUILD)/place/$(TOP).odb $(BUILD)/spares/places.tsv flow/spare_report.tcl flow/common.tcl flow/settings.tcl
	@CHECK_DB=$< CHECK_REPORT=$(@D)/spares.rpt SPARE_PLACES=$(BUILD)/spares/places.tsv $(FLOW_ENV) \
	  $(PNR) flow/spare_report.tcl > $@.new 2>&1; status=$$?; grep -E '^(FAIL|spares:)' $@.new; mv $@.new $@; exit $$status

$(OWN_CHECK_DIR)/own_checks.log: $(OWN_CHECK_DB) $(OWN_CHECK_FLOORPLAN) flow/own_checks.tcl flow/common.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_REPORT=$(@D)/own_checks.rpt FLOORPLAN_DEF=$(OWN_CHECK_FLOORPLAN) $(FLOW_ENV) $(PNR) flow/own_checks.tcl \
	  > $@ 2>&1; status=$$?; grep -E '^(PASS|FAIL|NOTE)|passed,' $@; exit $$status

# Each check must fail on a broken copy of the routed database and on a missing input. A broken
# copy is deleted once its check has run, since each one is as large as the database. The leakage
# stage's own breaks follow.
own-checks-fail: $(OWN_CHECK_DB)
	@mkdir -p $(OWN_BREAK_DIR)
	@BREAK_LIST=1 $(PNR) tests/cases/own_check_breaks.tcl 2>&1 | grep '^break ' > $(OWN_BREAK_DIR)/list || true
	@test -s $(OWN_BREAK_DIR)/list || { echo "FAIL own-checks-fail: no breaks listed"; exit 1; }
	@status=0; \
	expect_fail() { \
	  name=$$1; script=$$2; expected=$$3; shift 3; \
	  env "$$@" $(FLOW_ENV) $(PNR) flow/$$script.tcl > $(OWN_BREAK_DIR)/$$name.check 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "^FAIL $$expected:" $(OWN_BREAK_DIR)/$$name.check; then \
	    echo "PASS $$name: flow/$$script.tcl fails it on $$expected"; \
	  else \
	    echo "FAIL $$name: flow/$$script.tcl exit $$result, $$expected not reported"; status=1; \
	  fi; \
	}; \
	while read -r word name script expected; do \
	  BREAK=$$name BREAK_SOURCE=$(OWN_CHECK_DB) BREAK_DB=$(OWN_BREAK_DIR)/$$name.odb \
	    $(PNR) tests/cases/own_check_breaks.tcl > $(OWN_BREAK_DIR)/$$name.log 2>&1 \
	    || { echo "FAIL $$name: the break did not apply"; status=1; continue; }; \
	  expect_fail $$name $$script $$expected CHECK_DB=$(OWN_BREAK_DIR)/$$name.odb \
	    CHECK_REPORT=$(OWN_BREAK_DIR)/$$name.rpt FLOORPLAN_DEF=$(OWN_CHECK_FLOORPLAN); \
	  rm -f $(OWN_BREAK_DIR)/$$name.odb $(OWN_BREAK_DIR)/$$name.spef; \
	done < $(OWN_BREAK_DIR)/list; \
	expect_fail no_database stage_report stage_report CHECK_DB=$(OWN_BREAK_DIR)/missing.odb \
	  CHECK_REPORT=$(OWN_BREAK_DIR)/no_database.rpt; \
	expect_fail no_mission_sdc stage_report stage_report CHECK_DB=$(OWN_CHECK_DB) \
	  CHECK_REPORT=$(OWN_BREAK_DIR)/no_mission_sdc.rpt FUNC_SDC=$(OWN_BREAK_DIR)/missing.sdc; \
	expect_fail no_database_clones clone_report clone_report CHECK_DB=$(OWN_BREAK_DIR)/missing.odb \
	  CHECK_REPORT=$(OWN_BREAK_DIR)/no_database_clones.rpt; \
	expect_fail no_floorplan own_checks outline CHECK_DB=$(OWN_CHECK_DB) \
	  CHECK_REPORT=$(OWN_BREAK_DIR)/no_floorplan.rpt FLOORPLAN_DEF=$(OWN_BREAK_DIR)/missing.def; \
	$(MAKE) --no-print-directory leakage-fails BUILD=$(OWN_CHECK_BUILD) || status=1; \
	exit $$status
