# Koszalin-CIC block: bench, flow, sign-off and hand-off
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
export TMPDIR := /tmp

.PHONY: help bench mutants coverage early ci signoff

help:
	@echo "make bench       lock, design and bench checks on the RTL"
	@echo "make mutants     mutant check of the bench"
	@echo "make place       flow through placement (build/cic)"
	@echo "make early       sign-off's early checks on the placed database"
	@echo "make ci          what CI runs"
	@echo "make signoff     every configuration from a clean checkout to GDS, their sign-offs, our own checks and the views"
	@echo "make tall        the tall derivative to GDS (build/cic_tall); OUTLINE=tall runs any stage target on it"
	@echo "make prod        the production ECO on the base's final database, to GDS (build/cic_eco)"
	@echo "make views       hand-off views of both revisions (build/cic/views, build/cic_eco/views)"
	@echo "make model       Murphi models of the isolation protocol (outside CI)"
	@echo "make power-breakdown  power by unit and cell class after make signoff"

# function checks on the RTL
bench:
	$(SIGNOFF) run signoff/cic.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/cic.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/cic.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# constraints and taps on the placed database
early: build/cic/4_place.odb
	$(SIGNOFF) run signoff/cic.toml -j $(SIGNOFF_CORES) --early build/cic/4_place.odb --out build/signoff/early

# CI: the RTL checks, the four-state check, the flow through placement and its checks
CI_STEPS ?= bench coverage mutants xprop xprop-selftest ci-place early check-floorplan-selftest
ci:
	scripts/ci.sh $(CI_STEPS)

include flow/flow.mk
-include flow/backend.mk
-include flow/prod.mk
-include model/murphi/model.mk
-include tests/xprop/xprop.mk
-include tests/gating/gating.mk
-include tests/scan/scan.mk
-include flow/views.mk

# Tall derivative: the same stages in build/cic_tall with OUTLINE=tall, on
# threads of its own so that it runs beside the base
TALL_DIR := build/cic_tall
TALL_THREADS ?= 6
TALL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) OUTLINE=tall BUILD_DIR=$(TALL_DIR) \
  THREADS=$(TALL_THREADS) BACKEND_THREADS=$(TALL_THREADS) VIEWS_THREADS=$(TALL_THREADS)
.PHONY: tall tall-%
tall:
	$(TALL_MAKE) $(TALL_DIR)/8_final.gds
tall-%:
	$(TALL_MAKE) $*

# Whole sign-off: every configuration to GDS, the base and the derivative
# side by side, the signoff command on each, then our own scripts (scan
# shift on the final netlist, four-state check, clock tree figures,
# floorplan and threshold-voltage targets on the final database, the ECO's
# limits) and the views
.PHONY: signoff-builds
signoff:
	$(MAKE) --no-print-directory -j2 signoff-builds
	scripts/signoff.sh
signoff-builds: $(BUILD_DIR)/8_final.gds prod tall

.PHONY: scan-shift-final check-final
scan-shift-final: $(BUILD_DIR)/8_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD_DIR)/8_final.v SCAN_OUT=build/signoff/own/$(if $(filter wide,$(OUTLINE)),scan,$(REVISION)_scan)

check-final: $(BUILD_DIR)/8_final.odb
	CHECK_DB=$(BUILD_DIR)/8_final.odb CHECK_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Power by unit and cell class, and leakage at SS, from sign-off's power
# check of each revision (run after make signoff)
.PHONY: power-breakdown
power-breakdown:
	for name in cic cic_eco cic_tall; do \
	  POWER_DB=build/$$name/8_final.odb POWER_TABLE=build/signoff/$$name/power/instances.tsv \
	    POWER_ACTIVITY=build/signoff/$$name/activity/activity.tcl POWER_OUT=build/$$name/reports/power_breakdown.txt \
	    $(OPENROAD) scripts/power_breakdown.tcl > build/$$name/logs/power_breakdown.log 2>&1 \
	    || { tail -5 build/$$name/logs/power_breakdown.log; exit 1; }; \
	  LEAKAGE_DB=build/$$name/8_final.odb $(OPENROAD) scripts/leakage_ss.tcl > build/$$name/logs/leakage_ss.log 2>&1 \
	    || { tail -5 build/$$name/logs/leakage_ss.log; exit 1; }; \
	  grep '^leakage at SS' build/$$name/logs/leakage_ss.log | tee -a build/$$name/reports/power_breakdown.txt; \
	done

# Picture of a database for the README (runs/place.png by default): flops coloured by unit, logic grey, macros dark grey
PICTURE_DB ?= build/cic/4_place.odb
PICTURE_PNG ?= runs/place.png
.PHONY: layout-picture
layout-picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=build/picture_boxes.txt openroad -no_init -no_splash -exit scripts/layout_picture.tcl > build/picture.log 2>&1
	PICTURE_BOXES=build/picture_boxes.txt PICTURE_PNG=$(PICTURE_PNG) python3 scripts/layout_picture.py
