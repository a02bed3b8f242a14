# SRAM macro paths with the macro views scaled to SS and FF

# The fakeram views are typical only, so the macro paths are timed again with copies scaled by the
# kit's own SS/TT and FF/TT ratios. The inputs are checked by the script and not named as
# prerequisites, so that this target never starts the flow.
MACRO_TIMING_PYTHON := $(or $(PYTHON),python3)
MACRO_TIMING_THREADS ?= 2
MACRO_TIMING_JOBS ?= 2
MACRO_TIMING_TIMEOUT ?= 3600
# --read-only reads the reports of an earlier run in the output folder again
MACRO_TIMING_FLAGS ?=
MACRO_TIMING_ODB ?= $(FLOW_BUILD)/final.odb
MACRO_TIMING_SPEF ?= $(FLOW_BUILD)/final.spef
MACRO_TIMING_OUT ?= build/macro_timing
ECO1_MACRO_TIMING_ODB ?= build/eco1/flow/final.odb
ECO1_MACRO_TIMING_SPEF ?= build/eco1/flow/final.spef
ECO1_MACRO_TIMING_OUT ?= build/eco1/macro_timing

MACRO_TIMING_ARGS = --threads $(MACRO_TIMING_THREADS) --jobs $(MACRO_TIMING_JOBS) --timeout $(MACRO_TIMING_TIMEOUT) $(MACRO_TIMING_FLAGS)

.PHONY: macro-timing eco1-macro-timing

macro-timing:
	@mkdir -p $(MACRO_TIMING_OUT)
	$(MACRO_TIMING_PYTHON) scripts/macro_scaled_timing.py --level xcopy_engine --odb $(MACRO_TIMING_ODB) \
	  --spef $(MACRO_TIMING_SPEF) --out $(MACRO_TIMING_OUT) $(MACRO_TIMING_ARGS) 2>&1 | tee $(MACRO_TIMING_OUT)/run.log; \
	  exit $${PIPESTATUS[0]}

eco1-macro-timing:
	@mkdir -p $(ECO1_MACRO_TIMING_OUT)
	$(MACRO_TIMING_PYTHON) scripts/macro_scaled_timing.py --level xcopy_engine_eco1 --odb $(ECO1_MACRO_TIMING_ODB) \
	  --spef $(ECO1_MACRO_TIMING_SPEF) --out $(ECO1_MACRO_TIMING_OUT) $(MACRO_TIMING_ARGS) 2>&1 | tee $(ECO1_MACRO_TIMING_OUT)/run.log; \
	  exit $${PIPESTATUS[0]}
