# Implementation flow

FLOW_BUILD ?= build/flow
FLOW_LOGS := $(FLOW_BUILD)/logs
KIT_DIR ?= build/kit
FLOW_THREADS ?= $(or $(THREADS),8)
# The detailed router runs on its own fixed count, since it takes most of the flow's time
ROUTE_THREADS ?= 12
RTL_FILES ?= $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_PYTHON := $(or $(PYTHON),python3)

FLOW_ENV := FLOW_BUILD=$(abspath $(FLOW_BUILD)) KIT_DIR=$(abspath $(KIT_DIR)) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)

FLOW_SETTINGS := flow/settings.tcl flow/load.tcl
LATE_SETTINGS := flow/settings_late.tcl
KIT_VIEWS := $(KIT_DIR)/asap7_tech_7m.lef $(KIT_DIR)/set_rc.tcl $(KIT_DIR)/make_tracks.tcl $(KIT_DIR)/asap7_7m.lyt
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/crossings.sdc

.PHONY: kit synth floorplan pdn global_place repair_design repair_timing place ci-flow check-floorplan power-sources
.DELETE_ON_ERROR:

kit: $(KIT_VIEWS)
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
power-sources: $(FLOW_BUILD)/3_pdn.odb
global_place: $(FLOW_BUILD)/4_1_global.odb
repair_design: $(FLOW_BUILD)/4_2_repair_design.odb
repair_timing: $(FLOW_BUILD)/4_3_repair_timing.odb
place: $(FLOW_BUILD)/4_placed.odb

# CI runs the flow through global placement and holds it to the floorplan targets
ci-flow: $(FLOW_BUILD)/4_1_global.odb
	$(FLOW_ENV) openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/4_1_global.odb

check-floorplan: $(FLOW_BUILD)/4_placed.odb
	$(FLOW_ENV) openroad -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/4_placed.odb

# A stage reruns only when the content of its inputs changes: each .inputs file holds
# their checksums and is rewritten only when one of them differs
FLOW_INPUTS_RULE := 1
FORCE:
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D) $(FLOW_LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(FLOW_BUILD)/kit.inputs: flow/derive_kit.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt
$(FLOW_BUILD)/synth.inputs: $(RTL_FILES) flow/synth.tcl flow/settings.tcl
$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/synchronizers.txt $(KIT_VIEWS) $(SDC_FILES) \
  flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(FLOW_SETTINGS)
$(FLOW_BUILD)/pdn.inputs: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS)
$(FLOW_BUILD)/global_place.inputs: $(FLOW_BUILD)/3_pdn.odb $(SDC_FILES) flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS)
$(FLOW_BUILD)/repair_design.inputs: $(FLOW_BUILD)/4_1_global.odb $(SDC_FILES) flow/repair_design.tcl $(FLOW_SETTINGS)
$(FLOW_BUILD)/repair_timing.inputs: $(FLOW_BUILD)/4_2_repair_design.odb $(SDC_FILES) flow/repair_timing.tcl $(FLOW_SETTINGS)
$(FLOW_BUILD)/detail_place.inputs: $(FLOW_BUILD)/4_3_repair_timing.odb $(SDC_FILES) flow/detail_place.tcl $(FLOW_SETTINGS)

# Kit
$(KIT_VIEWS) &: $(FLOW_BUILD)/kit.inputs
	$(FLOW_PYTHON) flow/derive_kit.py --out $(KIT_DIR)

# Synthesis
$(FLOW_BUILD)/synth.v $(FLOW_BUILD)/synchronizers.txt &: $(FLOW_BUILD)/synth.inputs
	$(FLOW_ENV) RTL_FILES="$(abspath $(RTL_FILES))" yosys -c flow/synth.tcl -l $(FLOW_LOGS)/synth.log

# Floorplan, power grid and placement
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_pdn.odb $(FLOW_BUILD)/power_sources.toml &: $(FLOW_BUILD)/pdn.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/4_1_global.odb $(FLOW_BUILD)/scan_chains.txt &: $(FLOW_BUILD)/global_place.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/global_place.log flow/global_place.tcl

$(FLOW_BUILD)/4_2_repair_design.odb: $(FLOW_BUILD)/repair_design.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/repair_design.log flow/repair_design.tcl

$(FLOW_BUILD)/4_3_repair_timing.odb: $(FLOW_BUILD)/repair_timing.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/repair_timing.log flow/repair_timing.tcl

$(FLOW_BUILD)/4_placed.odb: $(FLOW_BUILD)/detail_place.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/detail_place.log flow/detail_place.tcl

# Clock tree, post-tree repair and global route
.PHONY: cts repair_post_cts global_route
cts: $(FLOW_BUILD)/5_1_cts.odb
repair_post_cts: $(FLOW_BUILD)/5_2_repair.odb
global_route: $(FLOW_BUILD)/6_global_route.odb

$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/4_placed.odb $(SDC_FILES) flow/cts.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(FLOW_BUILD)/repair_post_cts.inputs: $(FLOW_BUILD)/5_1_cts.odb $(SDC_FILES) flow/repair_post_cts.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(FLOW_BUILD)/global_route.inputs: $(FLOW_BUILD)/5_2_repair.odb $(SDC_FILES) flow/global_route.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)

$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_BUILD)/cts.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/cts.log flow/cts.tcl

$(FLOW_BUILD)/5_2_repair.odb: $(FLOW_BUILD)/repair_post_cts.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/repair_post_cts.log flow/repair_post_cts.tcl

$(FLOW_BUILD)/6_global_route.odb: $(FLOW_BUILD)/global_route.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/global_route.log flow/global_route.tcl

# Detailed route, fill, final views and GDS
.PHONY: repair_route repair_hold detail_route eco finish gds
repair_route: $(FLOW_BUILD)/6_1_repaired.odb
repair_hold: $(FLOW_BUILD)/6_2_hold.odb
detail_route: $(FLOW_BUILD)/7_routed.odb
eco: $(FLOW_BUILD)/7_1_eco.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

$(FLOW_BUILD)/repair_route.inputs: $(FLOW_BUILD)/6_global_route.odb $(SDC_FILES) flow/repair_route.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(FLOW_BUILD)/repair_hold.inputs: $(FLOW_BUILD)/6_1_repaired.odb $(SDC_FILES) flow/repair_hold.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(FLOW_BUILD)/detail_route.inputs: $(FLOW_BUILD)/6_2_hold.odb $(SDC_FILES) flow/detail_route.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/7_routed.odb $(SDC_FILES) flow/eco.tcl flow/eco_swap.tcl flow/eco_check.tcl flow/settings_eco.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(FLOW_BUILD)/finish.inputs: $(FLOW_BUILD)/7_1_eco.odb $(SDC_FILES) flow/finish.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(FLOW_BUILD)/gds.inputs: $(FLOW_BUILD)/final.def $(KIT_VIEWS) $(GDS_CELLS)

$(FLOW_BUILD)/6_1_repaired.odb: $(FLOW_BUILD)/repair_route.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/repair_route.log flow/repair_route.tcl

# Hold at FF alone, as sign-off times it
$(FLOW_BUILD)/6_2_hold.odb: $(FLOW_BUILD)/repair_hold.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/repair_hold.log flow/repair_hold.tcl

$(FLOW_BUILD)/7_routed.odb: $(FLOW_BUILD)/detail_route.inputs
	$(FLOW_ENV) FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  -log $(FLOW_LOGS)/detail_route.log flow/detail_route.tcl

# The ECO extracts the routed wires, swaps threshold flavours against the last misses, then times
# FF and SS each alone, taking back any swap on a path that misses hold at FF
$(FLOW_BUILD)/7_1_eco.odb: $(FLOW_BUILD)/eco.inputs
	$(FLOW_ENV) FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  -log $(FLOW_LOGS)/eco.log flow/eco.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/eco_swap.log flow/eco_swap.tcl
	$(FLOW_ENV) ECO_CHECK_CORNER=FF $(OPENROAD) -log $(FLOW_LOGS)/eco_check_FF.log flow/eco_check.tcl
	$(FLOW_ENV) ECO_CHECK_CORNER=SS $(OPENROAD) -log $(FLOW_LOGS)/eco_check_SS.log flow/eco_check.tcl

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef &: $(FLOW_BUILD)/finish.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/finish.log flow/finish.tcl

# The fakeram macros come as abstracts only, so their cells stay empty in the stream
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.inputs
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=xcopy_engine -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KIT_DIR)/asap7_7m.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/gds.log
	test -s $@

# Hand-off views, also written for the ECO level's folder
include flow/handoff.mk
