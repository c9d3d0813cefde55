TOP := fethiye_et
BUILD ?= build
DESIGN_JSON ?= design.json
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
RTL_FILES ?= $(shell test -f $(DESIGN_JSON) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.DELETE_ON_ERROR:
.PHONY: synth equiv sim floorplan pdn scan place check check-fails picture early ci FORCE

# STAGES
synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
picture: $(BUILD)/floorplan/layout.png $(BUILD)/place/layout.png

# CHECKS
check: $(BUILD)/floorplan/check.log $(BUILD)/place/check.log

# Constraints and taps against the signoff limits, before routing.
early: $(BUILD)/place/$(TOP).odb
	test -f signoff/$(TOP).toml || { echo "FAIL early: signoff/$(TOP).toml is missing"; exit 1; }
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def

ci: check check-fails

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
