# Target checks of atc on the placed and routed databases
# Included after flow/flow.mk, whose FLOW_BUILD and FLOW_OPENROAD they use.

TARGETS_FLOORPLAN_DB ?= $(FLOW_BUILD)/3_stitch.odb
TARGETS_FINAL_DB ?= $(FLOW_BUILD)/6_final.odb
TARGETS_SCRIPTS = scripts/targets_lib.tcl $(FLOW_SETUP)

.PHONY: check-floorplan check-targets

check-floorplan: $(TARGETS_FLOORPLAN_DB) scripts/check_floorplan.tcl $(TARGETS_SCRIPTS)
	FLOW_CHECK_DB=$< $(FLOW_OPENROAD) -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

check-targets: $(TARGETS_FINAL_DB) scripts/check_targets.tcl $(TARGETS_SCRIPTS)
	FLOW_CHECK_DB=$< $(FLOW_OPENROAD) -log $(FLOW_BUILD)/check_targets.log scripts/check_targets.tcl
