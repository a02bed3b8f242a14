# Project sign-off checks

OWN_BUILD ?= build/own
OWN_LOGS := $(OWN_BUILD)/logs
OWN_REPORTS := $(OWN_BUILD)/reports
OWN_STATUS := $(OWN_BUILD)/status
OWN_PYTHON := $(or $(PYTHON),python3)
OWN_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_TIMEOUT ?= 5400

# Final outputs of the flow
# The kit's extraction rules hold one corner, so one SPEF serves SS, TT and FF
FINAL_ODB ?= build/flow/final.odb
FINAL_NETLIST ?= build/flow/final.v
FINAL_GDS ?= build/flow/final.gds
FINAL_SPEF_SS ?= build/flow/final.spef
FINAL_SPEF_TT ?= build/flow/final.spef
FINAL_SPEF_FF ?= build/flow/final.spef
SCAN_CHAINS ?= build/flow/scan_chains.txt
SYNTH_NETLIST ?= build/flow/synth.v
PLACED_ODB ?= build/flow/4_placed.odb
FLOORPLAN_REPORT ?= build/flow/reports/floorplan.rpt
FINAL_DEF ?= build/flow/final.def
HANDOFF_LEF ?= build/flow/handoff/xcopy_engine.lef

# One command for each check
# Each check that simulates or times works in a folder of its own build (OWN_BUILD), so that the
# two levels' checks can run at the same time
OWN_CHECKS ?= scan_shift reset_x slvt_share clock_tree upper_layers utilization clock_slew abstract
OWN_COMMAND_scan_shift = $(OWN_PYTHON) scripts/check_scan_shift.py $(FINAL_NETLIST) $(SCAN_CHAINS) \
  --work $(OWN_BUILD)/scan_shift
OWN_COMMAND_reset_x = $(OWN_PYTHON) scripts/check_reset_x.py $(SYNTH_NETLIST) --work $(OWN_BUILD)/reset_x
OWN_COMMAND_slvt_share = $(OWN_PYTHON) scripts/check_slvt_share.py $(FINAL_ODB) --work $(OWN_BUILD)/slvt_share
OWN_COMMAND_clock_tree = $(OWN_PYTHON) scripts/check_clock_tree.py $(FINAL_ODB) $(FINAL_SPEF_SS) --threads 3 \
  --work $(OWN_BUILD)/clock_tree
OWN_COMMAND_upper_layers = $(OWN_KLAYOUT_PYTHON) scripts/check_upper_layers.py $(FINAL_GDS)
OWN_COMMAND_utilization = $(OWN_PYTHON) scripts/check_utilization.py $(FINAL_ODB) --placed $(PLACED_ODB) \
  --floorplan-report $(FLOORPLAN_REPORT) --work $(OWN_BUILD)/utilization
OWN_COMMAND_abstract = $(OWN_PYTHON) scripts/check_abstract.py $(HANDOFF_LEF) --def $(FINAL_DEF)
OWN_COMMAND_clock_slew = $(OWN_PYTHON) scripts/check_clock_slew.py $(FINAL_ODB) \
  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc \
  --spef SS=$(FINAL_SPEF_SS) --spef TT=$(FINAL_SPEF_TT) --spef FF=$(FINAL_SPEF_FF) --threads 3 \
  --work $(OWN_BUILD)/clock_slew

.PHONY: own-checks own-checks-selftest own-summary

# Run a check with its log and exit status kept; the recipe itself never fails
own-check-%:
	@mkdir -p $(OWN_LOGS) $(OWN_STATUS)
	@rm -f $(OWN_STATUS)/$*
	@timeout $(OWN_TIMEOUT) $(OWN_COMMAND_$*) --report $(OWN_REPORTS)/$*.rpt > $(OWN_LOGS)/$*.log 2>&1; \
	  echo $$? > $(OWN_STATUS)/$*
	@tail -n 1 $(OWN_LOGS)/$*.log

# The scan simulation runs on one thread beside the other checks, which use up to three
own-checks:
	@rm -rf $(OWN_STATUS)
	@for check in $(filter scan_shift,$(OWN_CHECKS)); do \
	  echo "own-checks: $$check in the background, log $(OWN_LOGS)/$$check.log"; \
	  $(MAKE) --no-print-directory own-check-$$check > /dev/null & \
	done; \
	for check in $(filter-out scan_shift,$(OWN_CHECKS)); do \
	  echo "own-checks: $$check, log $(OWN_LOGS)/$$check.log"; \
	  $(MAKE) --no-print-directory own-check-$$check; \
	done; \
	echo "own-checks: waiting for the background checks"; \
	wait
	@$(MAKE) --no-print-directory own-summary

# Summary table; a check without an exit status or a verdict line counts as failed
own-summary:
	@failed=0; \
	printf '%-14s %-6s %s\n' check result figure; \
	for check in $(OWN_CHECKS); do \
	  status=$$(cat $(OWN_STATUS)/$$check 2>/dev/null || echo none); \
	  verdict=$$(grep -E '^(PASS|FAIL) ' $(OWN_LOGS)/$$check.log 2>/dev/null | tail -n 1); \
	  if [ "$$status" = 0 ] && [ "$${verdict%% *}" = PASS ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  [ "$$status" = 124 ] && verdict="timed out after $(OWN_TIMEOUT) s"; \
	  [ "$$status" = none ] && verdict="not run"; \
	  [ -z "$$verdict" ] && verdict="no verdict line (exit $$status)"; \
	  printf '%-14s %-6s %s\n' $$check $$result "$${verdict#*: }"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "own-checks: $$failed of $(words $(OWN_CHECKS)) checks failed"; exit 1; fi; \
	echo "own-checks: all checks passed"

# Each check on its bad inputs
own-checks-selftest:
	$(OWN_PYTHON) tests/scripts/selftest.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --synth $(SYNTH_NETLIST) --odb $(FINAL_ODB) --spef-ss $(FINAL_SPEF_SS) --spef-tt $(FINAL_SPEF_TT) \
	  --spef-ff $(FINAL_SPEF_FF) --work $(OWN_BUILD)/selftest

# Hand-off timing models against the routed block in each mode and at each corner
.PHONY: check-timing-model
check-timing-model: handoff
	$(OWN_PYTHON) scripts/check_timing_model.py $(FINAL_ODB) $(FINAL_SPEF_SS) $(FINAL_NETLIST) $(FLOW_BUILD)/handoff \
	  --modes func,shift --corners SS,TT,FF --work $(OWN_BUILD)/timing_model --report $(OWN_REPORTS)/timing_model.rpt
