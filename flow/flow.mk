# Physical flow of atc

FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= constraints/atc_func.sdc
FLOW_MODES ?= func shift capture bist tap
FLOW_THREADS = 4
# Longest leaf, um: the tree stage moves a leaf buffer whose farthest
# register lies farther to the centre of its registers (flow/cts.tcl);
# 0 turns the rule off.
FLOW_TREE_LEAF_SPAN ?= 40

FLOW_SETUP = flow/setup.tcl flow/libs.tcl
FLOW_CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC)
FLOW_YOSYS = $(FLOW_ENV) yosys
FLOW_OPENROAD = $(FLOW_ENV) openroad -exit -no_init -threads $(FLOW_THREADS)

# A constraint whose query matches nothing is only a warning in OpenSTA,
# so every log that read an SDC is searched for one.
FLOW_UNMATCHED = STA-(03[4-6][0-9]|0471)
flow_log_clean = ! grep -E '$(FLOW_UNMATCHED)' $(1)

# Inputs of each stage
# A stage reruns when the hash of its inputs changes, never on dates alone,
# because a fresh checkout gives every source a new date while build/ keeps
# its results. Each stamp is rewritten only when its hash differs.
flow_inputs_synth = $(FLOW_RTL) flow/synth.tcl $(sort $(wildcard flow/cells/*.v)) $(FLOW_SETUP) \
	$(FLOW_HOME)/scripts/abc_speed.script
flow_inputs_floorplan = flow/floorplan.tcl $(FLOW_SETUP)
flow_inputs_scan = flow/scan.tcl $(FLOW_SETUP)
flow_inputs_pdn = flow/pdn.tcl $(FLOW_SETUP)
flow_inputs_modes = flow/modes.tcl $(FLOW_CONSTRAINTS) $(FLOW_SETUP) /opt/signoff/sdc.tcl
flow_inputs_place_global = flow/place_global.tcl $(FLOW_CONSTRAINTS) $(FLOW_SETUP) /opt/signoff/sdc.tcl
flow_inputs_place = flow/place.tcl $(FLOW_CONSTRAINTS) $(FLOW_SETUP) /opt/signoff/sdc.tcl
flow_inputs_stitch = flow/stitch.tcl flow/scan_chains.tcl $(FLOW_SETUP)
flow_inputs_tree = flow/cts.tcl flow/timing.tcl $(FLOW_CONSTRAINTS) $(FLOW_SETUP) /opt/signoff/sdc.tcl
flow_inputs_restitch = flow/restitch.tcl flow/scan_chains.tcl $(FLOW_SETUP)
flow_inputs_setup = flow/cts_repair.tcl flow/timing.tcl $(FLOW_CONSTRAINTS) $(FLOW_SETUP) /opt/signoff/sdc.tcl
flow_inputs_cts = flow/cts_hold.tcl flow/timing.tcl $(FLOW_CONSTRAINTS) $(FLOW_SETUP) /opt/signoff/sdc.tcl
flow_inputs_grt = flow/grt.tcl flow/timing.tcl $(FLOW_CONSTRAINTS) $(FLOW_SETUP) /opt/signoff/sdc.tcl
flow_inputs_route = flow/drt.tcl $(FLOW_SETUP)
flow_inputs_eco = flow/eco_extract.tcl flow/eco_clock.tcl flow/eco.tcl flow/eco_route.tcl flow/timing.tcl $(FLOW_CONSTRAINTS) $(FLOW_SETUP) /opt/signoff/sdc.tcl
flow_inputs_straps = flow/straps.tcl $(FLOW_SETUP)
flow_inputs_final = flow/final.tcl flow/timing.tcl $(FLOW_CONSTRAINTS) $(FLOW_SETUP) /opt/signoff/sdc.tcl
flow_inputs_gds = $(FLOW_GDS_INPUTS)
flow_inputs_image = flow/image_boxes.tcl flow/image.py
flow_settings_synth = $(FLOW_RTL)
flow_settings_place_global = $(FLOW_SDC)
flow_settings_place = $(FLOW_SDC)
flow_settings_tree = $(FLOW_SDC) FLOW_TREE_LEAF_SPAN=$(FLOW_TREE_LEAF_SPAN)
flow_settings_setup = $(FLOW_SDC)
flow_settings_cts = $(FLOW_SDC)
flow_settings_grt = $(FLOW_SDC)
flow_settings_final = $(FLOW_SDC)

FLOW_STAMPS = $(FLOW_BUILD)/stamps

$(FLOW_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(flow_settings_$*)'; sha256sum $(flow_inputs_$*); } > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "flow: inputs of $* changed"; fi

FORCE:

.PHONY: synth floorplan place-global place stitch cts route eco straps final gds flow-modes place-image flow-clean

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place-global: $(FLOW_BUILD)/3_1_place_global.odb
place: $(FLOW_BUILD)/3_place.odb
stitch: $(FLOW_BUILD)/3_stitch.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
straps: $(FLOW_BUILD)/5_4_straps.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
flow-modes: $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/modes/$(mode).ok)

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.sha
	mkdir -p $(@D)
	SYNTH_FILES="$(FLOW_RTL)" $(FLOW_YOSYS) -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_STAMPS)/floorplan.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_STAMPS)/scan.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/2_2_scan.log flow/scan.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_2_scan.odb $(FLOW_STAMPS)/pdn.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/2_3_pdn.log flow/pdn.tcl

# Every mode's constraints on the scan netlist
$(FLOW_BUILD)/modes/%.ok: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_STAMPS)/modes.sha
	mkdir -p $(@D)
	rm -f $@
	FLOW_MODE=$* $(FLOW_OPENROAD) -log $(FLOW_BUILD)/modes/$*.log flow/modes.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/modes/$*.log)
	touch $@

$(FLOW_BUILD)/3_1_place_global.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_STAMPS)/place_global.sha \
		$(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/modes/$(mode).ok)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/3_1_place_global.log flow/place_global.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/3_1_place_global.log) || { rm -f $@; false; }

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_place_global.odb $(FLOW_STAMPS)/place.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/3_place.log) || { rm -f $@; false; }

$(FLOW_BUILD)/3_stitch.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_STAMPS)/stitch.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/3_stitch.log flow/stitch.tcl

# Chains stitched on the global placement, for the checks of CI alone
$(FLOW_BUILD)/ci/3_stitch.odb: $(FLOW_BUILD)/3_1_place_global.odb $(FLOW_STAMPS)/stitch.sha
	mkdir -p $(@D)
	FLOW_STITCH_FROM=$< FLOW_STITCH_BUILD=$(@D) $(FLOW_OPENROAD) -log $(@D)/3_stitch.log flow/stitch.tcl

$(FLOW_BUILD)/4_1_tree.odb: $(FLOW_BUILD)/3_stitch.odb $(FLOW_STAMPS)/tree.sha
	FLOW_TREE_LEAF_SPAN=$(FLOW_TREE_LEAF_SPAN) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/4_1_tree.log flow/cts.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/4_1_tree.log) || { rm -f $@; false; }

$(FLOW_BUILD)/4_2_restitch.odb: $(FLOW_BUILD)/4_1_tree.odb $(FLOW_STAMPS)/restitch.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/4_2_restitch.log flow/restitch.tcl

$(FLOW_BUILD)/4_3_setup.odb: $(FLOW_BUILD)/4_2_restitch.odb $(FLOW_STAMPS)/setup.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/4_3_setup.log flow/cts_repair.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/4_3_setup.log) || { rm -f $@; false; }

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_3_setup.odb $(FLOW_STAMPS)/cts.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/4_4_hold.log flow/cts_hold.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/4_4_hold.log) || { rm -f $@; false; }

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_1_grt.log flow/grt.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/5_1_grt.log) || { rm -f $@; false; }

# The router's console goes to 5_2_route.console as it runs, whereas its log
# is written in blocks.
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_STAMPS)/route.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_2_route.log flow/drt.tcl > $(FLOW_BUILD)/5_2_route.console 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/5_2_route.console; false; }

# A route that has to be stopped: `make route-stop ROUTE_STOP_ITER=N` makes
# the router's database of iteration N the routed database. The stop is
# written to 5_2_route.stopped, and the run record names it. ROUTE_LOG may
# name a copy of the router's console, which holds the counts that the
# stopped router had not yet written to its log; by default the console.
.PHONY: route-stop
route-stop:
	@if pgrep -f '[f]low/drt[.]tcl' > /dev/null; then echo "route-stop: the router is still running"; false; fi
	ROUTE_STOP_ITER=$(ROUTE_STOP_ITER) ROUTE_LOG=$(or $(ROUTE_LOG),$(FLOW_BUILD)/5_2_route.console) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_2_route_stop.log flow/route_stop.tcl

# The ECO's extraction, its edits and its reroute run in sessions of their
# own: the extractor drops the router's patches from the database it reads,
# and the router does not share its memory with the timing data.
# FLOW_ECO_CLOCK=1 adds the clock slew step at TT (eco_clock.tcl) first: it
# moves leaf buffers and has their nets rerouted, so that the ECO's own
# extraction and edits see the tree as it stays. Its reroute did not
# converge on the layout of runs/019, so the step is off by default.
FLOW_ECO_CLOCK ?= 0
flow_settings_eco = $(FLOW_SDC) FLOW_ECO_CLOCK=$(FLOW_ECO_CLOCK)
FLOW_ECO_ENV = FLOW_ECO_CLOCK=$(FLOW_ECO_CLOCK)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_STAMPS)/eco.sha
	rm -f $@ $(FLOW_BUILD)/5_3_clock*.odb $(FLOW_BUILD)/5_3_clock_dirty.txt $(FLOW_BUILD)/5_3_clock_before.spef \
		$(FLOW_BUILD)/5_3_eco_edit.odb $(FLOW_BUILD)/5_3_eco_dirty.txt $(FLOW_BUILD)/5_3_eco_before.spef
ifeq ($(FLOW_ECO_CLOCK),1)
	ECO_EXTRACT_STEP=clock $(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_3_clock_extract.log flow/eco_extract.tcl
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_3_clock.log flow/eco_clock.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/5_3_clock.log)
	ECO_ROUTE_STEP=clock $(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_3_clock_route.log flow/eco_route.tcl > $(FLOW_BUILD)/5_3_clock_route.console 2>&1 \
		|| { rm -f $(FLOW_BUILD)/5_3_clock.odb; tail -20 $(FLOW_BUILD)/5_3_clock_route.console; false; }
endif
	$(FLOW_ECO_ENV) ECO_EXTRACT_STEP=eco $(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_3_eco_extract.log flow/eco_extract.tcl
	$(FLOW_ECO_ENV) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_3_eco.log flow/eco.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/5_3_eco.log)
	ECO_ROUTE_STEP=eco $(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_3_eco_route.log flow/eco_route.tcl > $(FLOW_BUILD)/5_3_eco_route.console 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_BUILD)/5_3_eco_route.console; false; }

# The M9 straps are widened on the routed database (flow/straps.tcl).
$(FLOW_BUILD)/5_4_straps.odb: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_STAMPS)/straps.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/5_4_straps.log flow/straps.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_4_straps.odb $(FLOW_STAMPS)/final.sha
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/final.tcl
	$(call flow_log_clean,$(FLOW_BUILD)/6_final.log) || { rm -f $@; false; }

# The final stage writes its netlist beside the database.
$(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	test -f $@

# GDS
# KLayout reads the cells' LEFs through a technology file made for this
# build, whose paths count from the DEF's folder.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_TECH_LEF = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeram_256x128.lef
FLOW_CELL_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_GDS_INPUTS = $(FLOW_PLATFORM)/KLayout/asap7.lyt $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_CELL_GDS)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_STAMPS)/gds.sha
	cp $(FLOW_TECH_LEF) $(FLOW_BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --lef-files $(FLOW_BUILD)/klayout_tech.lef $(FLOW_CELL_LEFS) \
		--reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=atc -rd in_def=$(FLOW_BUILD)/6_final.def \
		-rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/6_gds.log 2>&1 || { rm -f $@; cat $(FLOW_BUILD)/6_gds.log; false; }

place-image: $(FLOW_BUILD)/3_place.png

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb $(FLOW_STAMPS)/image.sha
	FLOW_IMAGE_DB=$< FLOW_IMAGE_BOXES=$(FLOW_BUILD)/$*.boxes openroad -exit -no_init flow/image_boxes.tcl
	klayout -zz -r flow/image.py -rd boxes=$(FLOW_BUILD)/$*.boxes -rd png=$@

flow-clean:
	rm -rf $(FLOW_BUILD)

# Pictures of the route
# congestion-map: the global route's guide demand on M2 to M4
# (scripts/congestion_map.tcl, scripts/congestion_png.py).
# marker-map: the detailed router's remaining markers by bin, layer and
# region (scripts/marker_map.py); fails when the router wrote no report.
.PHONY: congestion-map marker-map
congestion-map: $(FLOW_BUILD)/5_1_grt.odb
	CONGESTION_DB=$< CONGESTION_TSV=$(FLOW_BUILD)/congestion_grt.tsv $(FLOW_OPENROAD) scripts/congestion_map.tcl
	for layer in M2 M3 M4; do \
		python3 scripts/congestion_png.py $(FLOW_BUILD)/congestion_grt.tsv $$layer $(FLOW_BUILD)/congestion_grt_$$layer.png || exit 1; \
	done

marker-map: $(FLOW_BUILD)/5_2_route.odb
	python3 scripts/marker_map.py $(FLOW_BUILD)/5_2_route_markers.png 287.0 179.4 $(FLOW_BUILD)/5_2_route_drc.rpt
