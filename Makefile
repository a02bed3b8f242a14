# Copy engine build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

.PHONY: all bench model refcheck early picture routed-picture eco1-picture clean signoff release check-power-sources \
  signoff-xcopy_engine signoff-xcopy_engine_eco1 release-xcopy_engine release-xcopy_engine_eco1 eco1-bench eco1-ci

all: place

# bench and reference model
bench:
	signoff run signoff/xcopy_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

refcheck:
	$(PYTHON) tests/refcheck.py --run-bench

# protocol models, outside CI
model:
	bash models/run.sh

include flow/flow.mk
include scripts/checks.mk
include eco/eco1.mk
include scripts/macro_timing.mk

# constraints and taps on the globally placed design
early: build/flow/4_1_global.odb
	signoff run signoff/xcopy_engine.toml --early build/flow/4_1_global.odb

# Bench of the ECO level on the patched copy, with coverage and mutants, and its part in CI
eco1-bench: $(ECO_SRC)/design.json
	signoff run signoff/xcopy_engine_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco1_bench

eco1-ci: $(ECO_SRC)/design.json
	signoff run signoff/xcopy_engine_eco1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco1_ci

# Sign-off of both levels: release 1.0 from every stage to GDS, its hand-off views, own checks and
# sign-off run, beside the ECO's build; then the ECO's own checks and sign-off run. The two runs
# record into runs/signoff.csv one after the other. A part runs whatever the others give, and
# the target fails if any does.
SIGNOFF_JOBS ?= 6
signoff:
	status=0; \
	$(MAKE) --no-print-directory -j 3 -k signoff-xcopy_engine eco1-handoff eco1-patch || status=1; \
	$(MAKE) --no-print-directory signoff-xcopy_engine_eco1 || status=1; \
	exit $$status

signoff-xcopy_engine: $(FLOW_BUILD)/final.gds check-power-sources handoff
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/xcopy_engine.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

signoff-xcopy_engine_eco1: eco1-handoff eco1-patch
	status=0; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	signoff run signoff/xcopy_engine_eco1.toml -j $(THREADS) --record || status=1; \
	exit $$status

# Release: the same builds and own checks, then the release bars of both levels, where nothing
# may be open. The two levels' runs go one after the other, as in make signoff: a whole run
# takes up to 9 GB, and the ECO's route beside release 1.0's run takes 21 GB more. A release run
# records nothing, so with RELEASE_SIDE_BY_SIDE=1 and both builds made, the two runs go side by
# side (about 20 GB).
RELEASE_SIDE_BY_SIDE ?= 0
release:
	status=0; \
	if [ "$(RELEASE_SIDE_BY_SIDE)" = 1 ]; then \
	  $(MAKE) --no-print-directory -j 3 -k release-xcopy_engine release-xcopy_engine_eco1 || status=1; \
	else \
	  $(MAKE) --no-print-directory -j 3 -k release-xcopy_engine eco1-handoff eco1-patch || status=1; \
	  $(MAKE) --no-print-directory release-xcopy_engine_eco1 || status=1; \
	fi; \
	exit $$status

release-xcopy_engine: $(FLOW_BUILD)/final.gds check-power-sources handoff
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/xcopy_engine.toml -j $(SIGNOFF_JOBS) --release || status=1; \
	exit $$status

release-xcopy_engine_eco1: eco1-handoff eco1-patch
	status=0; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	signoff run signoff/xcopy_engine_eco1.toml -j $(THREADS) --release || status=1; \
	exit $$status

# The feed points in the sign-off configuration are a committed copy of the grid stage's list
check-power-sources: $(FLOW_BUILD)/3_pdn.odb
	cmp $(FLOW_BUILD)/power_sources.toml signoff/power_sources.toml

clean:
	rm -rf build/*

# layout picture of the placed design, committed as runs/placed.png
PICTURE_LEFS := $(abspath build/kit/asap7_tech_7m.lef) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef fakeram7_128x64.lef)

picture: build/flow/4_placed.odb flow/export_def.tcl flow/layout_picture.py
	mkdir -p build/picture
	PICTURE_ODB=build/flow/4_placed.odb PICTURE_DEF=build/picture/placed.def openroad -exit -no_init flow/export_def.tcl
	printf '%s\n' $(PICTURE_LEFS) > build/picture/lefs.txt
	$(PYTHON_EXE) flow/layout_picture.py build/picture/placed.def build/picture/lefs.txt runs/placed.png

# layout picture of the routed design, committed as runs/routed.png
routed-picture: build/flow/final.def flow/layout_picture.py
	mkdir -p build/picture
	printf '%s\n' $(PICTURE_LEFS) > build/picture/lefs.txt
	$(PYTHON_EXE) flow/layout_picture.py build/flow/final.def build/picture/lefs.txt runs/routed.png

# layout picture of the ECO's routed design (release 1.1), committed as runs/eco1_routed.png
eco1-picture: build/eco1/flow/final.def flow/layout_picture.py
	mkdir -p build/picture
	printf '%s\n' $(PICTURE_LEFS) > build/picture/lefs.txt
	$(PYTHON_EXE) flow/layout_picture.py build/eco1/flow/final.def build/picture/lefs.txt runs/eco1_routed.png
