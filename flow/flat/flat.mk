FLAT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLAT_ROOT := $(abspath $(FLAT_DIR)/../..)

# INPUTS
# Routed netlists and parasitics as they stand. Nothing is rebuilt here, and a missing file fails the check.
FLAT_BUILD ?= $(or $(BUILD),$(FLAT_ROOT)/build)
FLAT_TOP_RESULTS ?= $(or $(TOP_RESULTS),$(FLAT_BUILD)/creeper_tpc/results/asap7/creeper_tpc/base)
FLAT_LANE_RESULTS ?= $(or $(LANE_RESULTS),$(FLAT_BUILD)/tpc_lane/results/asap7/tpc_lane/base)
FLAT_PLATFORM ?= $(FLAT_BUILD)/platform/asap7
FLAT_THREADS ?= 4
FLAT_OUT ?= $(FLAT_BUILD)/flat
FLAT_RUN = python3 $(FLAT_DIR)/flat_timing.py --threads $(FLAT_THREADS) --platform $(FLAT_PLATFORM) \
  --top-netlist $(FLAT_TOP_RESULTS)/6_final.v --top-spef $(FLAT_TOP_RESULTS)/6_final.spef \
  --lane-netlist $(FLAT_LANE_RESULTS)/6_final.v --lane-spef $(FLAT_LANE_RESULTS)/6_final.spef \
  --lane-report $(FLAT_BUILD)/signoff/tpc_lane/report.json

.PHONY: flat-timing flat-timing-bad
flat-timing:
	$(FLAT_RUN) --out $(FLAT_OUT)

# BAD CASE
# The lane SPEF is read twice onto lane_gen[6] and never onto lane_gen[7], which the check must refuse.
FLAT_BAD = $(FLAT_OUT)/bad_lane_spef_paths
flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@if $(FLAT_RUN) --modes func --corners fast --lane-spef-paths $(FLAT_ROOT)/tests/cases/flat_lane_spef_paths.txt \
	  --out $(FLAT_BAD) > $(FLAT_BAD).log 2>&1; then \
	  echo "FAIL flat_lane_spef_paths: the check passed"; exit 1; fi
	@grep '^FAIL' $(FLAT_BAD).log
	@grep -q 'lane_gen\[6\].u_lane annotates nothing' $(FLAT_BAD).log || \
	  { echo "FAIL flat_lane_spef_paths: no 'annotates nothing' in $(FLAT_BAD).log"; exit 1; }
	@echo "PASS flat_lane_spef_paths: failed as expected"
