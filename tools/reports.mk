# PORT PATHS
# Worst setup at SS and hold at FF of each pin group, from a stage's database, at the grade's clock
# (ports.rpt) and at the mission's (ports_mission.rpt).
define port_report
	$(1) PORT_DB=$< PORT_REPORT=$@ $(FLOW_ENV) $(PNR) flow/port_report.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -5 $(@:.rpt=.log); exit 1; }
	sed -n 's|^ports |$(@F:.rpt=): ports |p' $@ | grep .
endef

$(BUILD)/%/ports.rpt: $(BUILD)/%/$(TOP).odb flow/port_report.tcl $(TIMING_INPUTS)
	$(call port_report,)

$(BUILD)/%/ports_mission.rpt: $(BUILD)/%/$(TOP).odb flow/port_report.tcl $(TIMING_INPUTS)
	$(call port_report,FUNC_SDC=$(MISSION_SDC))

# GLOBAL-ROUTE PROBE
# Routes a clock-tree database with one layer's adjustment changed, for example
# make congestion-probe PROBE_DB=build/cts/fethiye_et.odb PROBE_LAYER=M4 PROBE_ADJUSTMENT=0.35
PROBE_DB ?= $(BUILD)/cts/$(TOP).odb
PROBE_LAYER ?= M4
PROBE_ADJUSTMENT ?= 0.25
PROBE_DIR ?= $(BUILD)/probe

.PHONY: congestion-probe
congestion-probe:
	mkdir -p $(PROBE_DIR)
	PROBE_DB=$(PROBE_DB) PROBE_LAYER=$(PROBE_LAYER) PROBE_ADJUSTMENT=$(PROBE_ADJUSTMENT) \
	  PROBE_REPORT=$(PROBE_DIR)/congestion_$(PROBE_LAYER)_$(PROBE_ADJUSTMENT).rpt \
	  $(FLOW_ENV) $(PNR) flow/congestion_probe.tcl > $(PROBE_DIR)/probe_$(PROBE_LAYER)_$(PROBE_ADJUSTMENT).log 2>&1 \
	  || { tail -5 $(PROBE_DIR)/probe_$(PROBE_LAYER)_$(PROBE_ADJUSTMENT).log; exit 1; }
	grep -E '^probe|GRT-9011' $(PROBE_DIR)/probe_$(PROBE_LAYER)_$(PROBE_ADJUSTMENT).log
