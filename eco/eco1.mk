# CONTROL register ECO on release 1.0

ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_LOGS := $(ECO_FLOW)/logs
ECO_ENV := FLOW_BUILD=$(abspath $(ECO_FLOW)) KIT_DIR=$(abspath $(KIT_DIR)) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
ECO_PATCHES := eco/control_rtl.patch $(wildcard eco/control_bench.patch eco/control_model.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py tests/*/*)) design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco1-src eco1-synth eco1-patch eco1-stage eco1 eco1-handoff eco1-own-checks eco1-check-patch

eco1-src: $(ECO_SRC)/design.json
eco1-synth: $(ECO_SYNTH)/synth.v
eco1-patch: $(ECO_BUILD)/patch/control_patch.tcl $(ECO_BUILD)/patch/xcopy_engine_eco1_frozen.toml
eco1-stage: $(ECO_FLOW)/7_routed.odb
eco1: $(ECO_FLOW)/final.gds $(ECO_FLOW)/scan_chains.txt

$(ECO_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D) $(ECO_LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Patched copy of the RTL, bench and reference model
$(ECO_BUILD)/src.inputs: eco/apply.sh $(ECO_PATCHES) $(ECO_SOURCES)

$(ECO_SRC)/design.json $(ECO_RTL) &: $(ECO_BUILD)/src.inputs
	bash eco/apply.sh $(ECO_SRC)

# Synthesis of the patched RTL with the frozen script and settings
$(ECO_BUILD)/synth.inputs: $(ECO_RTL) flow/synth.tcl flow/settings.tcl

$(ECO_SYNTH)/synth.v: $(ECO_BUILD)/synth.inputs
	@mkdir -p $(ECO_SYNTH)/logs
	FLOW_BUILD=$(abspath $(ECO_SYNTH)) KIT_DIR=$(abspath $(KIT_DIR)) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp \
	  RTL_FILES="$(abspath $(ECO_RTL))" yosys -c flow/synth.tcl -l $(ECO_SYNTH)/logs/synth.log

# Gate-level patch of release 1.0's netlist, written again from the two netlists
# The ECO stage reads the committed copy, which the sign-off's rebuilt check holds equal to this one.
$(ECO_BUILD)/patch.inputs: $(ECO_SYNTH)/synth.v $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def \
  $(FLOW_BUILD)/scan_chains.txt eco/control_patch.py eco/netlist.py

$(ECO_BUILD)/patch/control_patch.tcl $(ECO_BUILD)/patch/control_scan_chains.txt &: $(ECO_BUILD)/patch.inputs
	@mkdir -p $(ECO_BUILD)/patch
	$(FLOW_PYTHON) eco/control_patch.py --new $(ECO_SYNTH)/synth.v --old $(FLOW_BUILD)/final.v \
	  --def $(FLOW_BUILD)/final.def --chains $(FLOW_BUILD)/scan_chains.txt --libs $(PLATFORM_DIR)/lib/NLDM \
	  --out $(ECO_BUILD)/patch/control_patch.tcl --chains-out $(ECO_BUILD)/patch/control_scan_chains.txt \
	  | tee $(ECO_BUILD)/patch/control_patch.log

$(ECO_BUILD)/frozen.inputs: $(ECO_BUILD)/patch/control_patch.tcl eco/frozen_table.py

$(ECO_BUILD)/patch/xcopy_engine_eco1_frozen.toml: $(ECO_BUILD)/frozen.inputs
	$(FLOW_PYTHON) eco/frozen_table.py $(ECO_BUILD)/patch/control_patch.tcl $@

eco1-check-patch: $(ECO_BUILD)/patch/control_patch.tcl
	cmp $(ECO_BUILD)/patch/control_patch.tcl eco/control_patch.tcl
	cmp $(ECO_BUILD)/patch/control_scan_chains.txt eco/control_scan_chains.txt
	cmp $(ECO_BUILD)/patch/xcopy_engine_eco1_frozen.toml signoff/xcopy_engine_eco1_frozen.toml

# Patch, repair and legalize on release 1.0's final database, then route the touched nets
$(ECO_FLOW)/eco1_stage.inputs: $(FLOW_BUILD)/final.odb eco/control_patch.tcl eco/eco1_stage.tcl eco/eco1_settings.tcl \
  flow/settings_eco.tcl $(SDC_FILES) $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(ECO_FLOW)/eco1_route.inputs: $(ECO_FLOW)/7_0_patched.odb eco/eco1_route.tcl eco/eco1_settings.tcl \
  flow/settings_eco.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS) eco/route_rounds.sh eco/release_nets.py eco/splice_def.py \
  eco/hold_def.py eco/eco1_def.tcl eco/conflict_nets.py eco/eco1_check_route.tcl eco/eco1_merge.tcl $(FLOW_BUILD)/final.def

$(ECO_FLOW)/7_0_patched.odb: $(ECO_FLOW)/eco1_stage.inputs
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/eco1_stage.log eco/eco1_stage.tcl

# The touched nets are routed in rounds with every other net held by its wires, marked FIXED,
# then spliced into the layout that keeps the other nets' wires as they were (eco/route_rounds.sh
# says how the rounds go). ECO_ROUTE_RESUME=N goes on from round N's outputs in place.
ECO_ROUTE_ROUNDS ?= 6
ECO_FIRST_ROUND_PASSES ?= 8
ECO_REPAIR_MARGIN ?= 1.0
ECO_CONFLICT_MARGIN ?= 0.036
ECO_CHECK_MARGIN ?= 0.0
ECO_ROUTE_RESUME ?= 0
ECO_ROUTE = $(ECO_ENV) FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS)
ECO_LEFS = $(KIT_DIR)/asap7_tech_7m.lef $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
$(ECO_FLOW)/7_routed.odb: $(ECO_FLOW)/eco1_route.inputs
	ECO_FLOW=$(ECO_FLOW) ECO_LOGS=$(ECO_LOGS) ECO_ROUTE="$(ECO_ROUTE)" FLOW_PYTHON=$(FLOW_PYTHON) \
	  ECO_START_DEF=$(FLOW_BUILD)/final.def ECO_LEFS="$(ECO_LEFS)" ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	  ECO_FIRST_ROUND_PASSES=$(ECO_FIRST_ROUND_PASSES) ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN) \
	  ECO_CONFLICT_MARGIN=$(ECO_CONFLICT_MARGIN) ECO_CHECK_MARGIN=$(ECO_CHECK_MARGIN) ECO_ROUTE_RESUME=$(ECO_ROUTE_RESUME) bash eco/route_rounds.sh
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/eco1_merge.log eco/eco1_merge.tcl

$(ECO_FLOW)/scan_chains.txt: eco/control_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Extraction, threshold swaps and final views by release 1.0's own scripts, in the ECO's folder,
# with the ECO's hold swaps (eco/eco1_hold.tcl) after the FF check, the swaps on the macro paths
# timed with the macro views scaled to SS (eco/eco1_macro_swap.tcl), and the FF check again
$(ECO_FLOW)/eco.inputs: $(ECO_FLOW)/7_routed.odb $(SDC_FILES) flow/eco.tcl flow/eco_swap.tcl flow/eco_check.tcl \
  eco/eco1_hold.tcl eco/eco1_macro_swap.tcl scripts/macro_scaled_timing.py scripts/checklib.py \
  flow/settings_eco.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(ECO_FLOW)/finish.inputs: $(ECO_FLOW)/7_1_eco.odb $(SDC_FILES) flow/finish.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
$(ECO_FLOW)/gds.inputs: $(ECO_FLOW)/final.def $(KIT_VIEWS) $(GDS_CELLS)

$(ECO_FLOW)/7_1_eco.odb: $(ECO_FLOW)/eco.inputs
	$(ECO_ENV) FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  -log $(ECO_LOGS)/eco.log flow/eco.tcl
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/eco_swap.log flow/eco_swap.tcl
	$(ECO_ENV) ECO_CHECK_CORNER=FF $(OPENROAD) -log $(ECO_LOGS)/eco_check_FF.log flow/eco_check.tcl
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/eco1_hold.log eco/eco1_hold.tcl
	$(FLOW_PYTHON) scripts/macro_scaled_timing.py --views-only --out $(ECO_FLOW)/scaled_views
	$(ECO_ENV) ECO_SCALED_VIEWS=$(abspath $(ECO_FLOW)/scaled_views/liberty) $(OPENROAD) \
	  -log $(ECO_LOGS)/eco1_macro_swap.log eco/eco1_macro_swap.tcl
	$(ECO_ENV) ECO_CHECK_CORNER=FF $(OPENROAD) -log $(ECO_LOGS)/eco_check_FF_2.log flow/eco_check.tcl
	$(ECO_ENV) ECO_CHECK_CORNER=SS $(OPENROAD) -log $(ECO_LOGS)/eco_check_SS.log flow/eco_check.tcl

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef &: $(ECO_FLOW)/finish.inputs
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/finish.log flow/finish.tcl

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.inputs
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=xcopy_engine -rd in_def=$(ECO_FLOW)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KIT_DIR)/asap7_7m.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/gds.log
	test -s $@

# Hand-off views of the ECO, by the same rules as release 1.0's
eco1-handoff: eco1
	$(MAKE) --no-print-directory -f flow/handoff.mk FLOW_BUILD=$(ECO_FLOW) HANDOFF_RUN=$(ECO_FLOW) handoff

# The project's own checks on the ECO's database, with every own target of release 1.0
# The floorplan and placement before the tree are release 1.0's, which the ECO keeps.
ECO_OWN_VARS = OWN_BUILD=$(ECO_BUILD)/own FINAL_ODB=$(ECO_FLOW)/final.odb \
  FINAL_NETLIST=$(ECO_FLOW)/final.v FINAL_GDS=$(ECO_FLOW)/final.gds FINAL_DEF=$(ECO_FLOW)/final.def \
  FINAL_SPEF_SS=$(ECO_FLOW)/final.spef FINAL_SPEF_TT=$(ECO_FLOW)/final.spef FINAL_SPEF_FF=$(ECO_FLOW)/final.spef \
  SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt SYNTH_NETLIST=$(ECO_SYNTH)/synth.v \
  HANDOFF_LEF=$(ECO_FLOW)/handoff/xcopy_engine.lef

eco1-own-checks: eco1-handoff $(ECO_SYNTH)/synth.v
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_VARS)

# One own check on the ECO's views as they stand, for the ECO level's release faults
eco1-own-check-%:
	$(MAKE) --no-print-directory own-check-$* $(ECO_OWN_VARS)
