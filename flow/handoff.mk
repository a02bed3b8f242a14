# Hand-off views of a routed block
# Read by flow/flow.mk for release 1.0's folder, and on its own (make -f flow/handoff.mk
# FLOW_BUILD=FOLDER) for the folder of an ECO, which holds the same final views

FLOW_BUILD ?= build/flow
FLOW_LOGS ?= $(FLOW_BUILD)/logs
KIT_DIR ?= build/kit
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_PYTHON ?= $(or $(PYTHON),python3)
FLOW_ENV ?= FLOW_BUILD=$(abspath $(FLOW_BUILD)) KIT_DIR=$(abspath $(KIT_DIR)) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
OPENROAD ?= openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_SETTINGS ?= flow/settings.tcl flow/load.tcl
LATE_SETTINGS ?= flow/settings_late.tcl
SDC_FILES ?= constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/crossings.sdc

ifndef FLOW_INPUTS_RULE
FORCE:
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D) $(FLOW_LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endif

# Hand-off views
# Each timing view is written in a run of its own for one mode and one corner, because with
# several corners loaded the fast model takes the slow delays
.PHONY: handoff check-handoff-sdc
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_RUN ?= $(FLOW_BUILD)
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,xcopy_engine.gds xcopy_engine.v xcopy_engine.spef xcopy_engine_scan_chains.txt)
HANDOFF_PHYSICAL := $(addprefix $(HANDOFF_DIR)/,xcopy_engine.lef xcopy_engine_lvs.v macro_placement.tsv)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(addprefix $(HANDOFF_DIR)/xcopy_engine_$(mode)_$(corner),.lib _min.lib .sdc)))
handoff: $(HANDOFF_DIR)/MANIFEST.tsv

# Layout, netlist and parasitics as the flow wrote them
$(HANDOFF_DIR)/xcopy_engine.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/xcopy_engine.v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/xcopy_engine.spef: $(FLOW_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/xcopy_engine_scan_chains.txt: $(FLOW_BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlist for LVS and macro placement
$(FLOW_BUILD)/handoff_physical.inputs: $(FLOW_BUILD)/final.odb flow/handoff_physical.tcl $(FLOW_SETTINGS)

$(HANDOFF_PHYSICAL) &: $(FLOW_BUILD)/handoff_physical.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_LOGS)/handoff_physical.log flow/handoff_physical.tcl

# Timing models and stand-alone constraints
# Each model gets the margins by which it reads better than the routed block at a port, and
# an early view (_min) for the minimum delays and hold checks
$(FLOW_BUILD)/handoff.inputs: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(SDC_FILES) /opt/signoff/sdc.tcl \
  flow/handoff.tcl $(FLOW_SETTINGS) $(LATE_SETTINGS)
CALIBRATION_INPUTS := flow/calibrate_timing_model.py scripts/port_slacks.tcl scripts/check_timing_model.py scripts/checklib.py
define handoff_timing
$$(addprefix $$(HANDOFF_DIR)/raw/xcopy_engine_$(1)_$(2),.lib .sdc .arrivals) &: $$(FLOW_BUILD)/handoff.inputs
	$$(FLOW_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(OPENROAD) -log $$(FLOW_LOGS)/handoff_$(1)_$(2).log flow/handoff.tcl

$$(HANDOFF_DIR)/xcopy_engine_$(1)_$(2).sdc: $$(HANDOFF_DIR)/raw/xcopy_engine_$(1)_$(2).sdc flow/handoff_sdc.py
	$$(FLOW_PYTHON) flow/handoff_sdc.py $$< $$(HANDOFF_DIR)/raw/xcopy_engine_$(1)_$(2).arrivals $$@ --mode $(1) --corner $(2)

$$(HANDOFF_DIR)/calibrate_$(1)_$(2).inputs: $$(HANDOFF_DIR)/raw/xcopy_engine_$(1)_$(2).lib $$(HANDOFF_DIR)/xcopy_engine.lef \
  $$(FLOW_BUILD)/final.v constraints/$(1).sdc $$(CALIBRATION_INPUTS)

$$(HANDOFF_DIR)/xcopy_engine_$(1)_$(2).lib $$(HANDOFF_DIR)/xcopy_engine_$(1)_$(2)_min.lib &: $$(HANDOFF_DIR)/calibrate_$(1)_$(2).inputs
	$$(FLOW_ENV) $$(FLOW_PYTHON) flow/calibrate_timing_model.py $$(HANDOFF_DIR)/raw/xcopy_engine_$(1)_$(2).lib \
	  $$(HANDOFF_DIR)/xcopy_engine_$(1)_$(2).lib --corner $(2) --sdc constraints/$(1).sdc --database $$(FLOW_BUILD)/final.odb \
	  --spef $$(FLOW_BUILD)/final.spef --netlist $$(FLOW_BUILD)/final.v --abstract $$(HANDOFF_DIR)/xcopy_engine.lef \
	  --work $$(HANDOFF_DIR)/calibrate_$(1)_$(2) --threads $$(FLOW_THREADS)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# Manifest, written again on every run since the commit may have moved
$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_COPIES) $(HANDOFF_PHYSICAL) $(HANDOFF_TIMING) flow/handoff_manifest.py FORCE
	$(FLOW_PYTHON) flow/handoff_manifest.py $(HANDOFF_DIR) --database $(FLOW_BUILD)/final.odb --run "$(HANDOFF_RUN)"

# Stand-alone constraints against the block's own, on the routed block
check-handoff-sdc: handoff
	$(FLOW_PYTHON) scripts/handoff_check_sdc.py $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(HANDOFF_DIR) \
	  --modes func,shift --corners SS,TT,FF --work $(FLOW_BUILD)/handoff_check_sdc --report $(FLOW_BUILD)/reports/handoff_sdc.rpt
