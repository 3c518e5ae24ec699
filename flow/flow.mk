# Implementation flow of cic, included by the top Makefile

# Outline: wide for the base and its production ECO (cic, cic_eco), tall for
# the derivative (cic_tall). It picks the build folder, the constraints and
# the floorplan settings below.
OUTLINE ?= wide
ifeq ($(OUTLINE),wide)
  REVISION := cic
else ifeq ($(OUTLINE),tall)
  REVISION := cic_tall
else
  $(error OUTLINE is wide or tall, not $(OUTLINE))
endif
BUILD_DIR ?= build/$(REVISION)
THREADS ?= 8

# Sketch rows: the default in the RTL, which sign-off elaborates as well.
# Another count gives a trial netlist, which ci-place refuses.
override RTL_SKETCH_ROWS := $(shell sed -n 's/^ *parameter int SKETCH_ROWS = \([0-9][0-9]*\).*/\1/p' rtl/cic.sv)
ifeq ($(RTL_SKETCH_ROWS),)
  $(error no SKETCH_ROWS default found in rtl/cic.sv)
endif
SKETCH_ROWS ?= $(RTL_SKETCH_ROWS)
ifneq ($(SKETCH_ROWS),$(RTL_SKETCH_ROWS))
  $(warning SKETCH_ROWS=$(SKETCH_ROWS) overrides the RTL default of $(RTL_SKETCH_ROWS): a trial build)
endif

export OUTLINE REVISION BUILD_DIR THREADS SKETCH_ROWS RTL_SKETCH_ROWS
export FLOW_DIR := flow
export SDC_FUNC := constraints/$(REVISION)_func.sdc
export SDC_SHIFT := constraints/$(REVISION)_shift.sdc

# Design sources, from design.json once it exists
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/cic_pkg.sv $(filter-out rtl/cic_pkg.sv,$(wildcard rtl/*.sv)))
export RTL_FILES

# Cells: LVT first (flops and clock tree), then RVT and SLVT
export VT_LIST := L R SL
export MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export CLOCK_PERIOD_PS := 941

# Floorplan
# Each outline's core was frozen at its first floorplan (derivations in the
# plan), so that a new synthesis cannot move what chip integration plans with.
export UTILIZATION := 0.53
export CORE_MARGIN := 1.08
ifeq ($(OUTLINE),tall)
  export ASPECT_RATIO := 0.625
  export CORE_WIDTH := 129.60
  export CORE_HEIGHT := 207.36
else
  export ASPECT_RATIO := 1.6
  export CORE_WIDTH := 207.36
  export CORE_HEIGHT := 129.60
endif
# Pass-through strips, kept for the stage flops. The tall core's strips run
# 207 um, where its stage cells need about 1.1 um of width, so they shrink
# to give the macro field and the north strip room.
ifeq ($(OUTLINE),tall)
  export PASS_STRIP := 8
else
  export PASS_STRIP := 20
endif
export SKETCH_CHANNEL := 18
export BAND_ROWS := 4
export TABLE_CHANNEL := 20
export BAND_CLEARANCE := 10
export MACRO_HALO := 2.0
export SOUTH_PIN_PITCH := 0.192
export TAP_DISTANCE := 25
export TAP_REACH := 25
# Tall outline: two tiers of two sketch pairs under the north strip, then the
# table pair by the decision logic, each tier TIER_GAP under the one above
export TIER_GAP := 10
export SOUTH_STRIP := 30

# Power grid
# M8 straps fill every gap between two rails, so 0.144 um is their widest
# with 43 nm to the stacks' M8 patches (the deck wants 40).
export M8_WIDTH := 0.144
export M8_PITCH := 0.54
export M9_WIDTH := 1.8
export M9_PITCH := 4.32
export MACRO_M8_WIDTH := 0.288
# Extra stacks along the gradient store's supply bars, whose current per bar
# is the highest of the macros
export MACRO_STACK_CELLS := fakeregfile_64x64
export MACRO_STACK_PITCH := 1.08
# Bump sites in the block's coordinates: the chip places the block so that
# bump columns fall at x = 25.1 + 40i um and rows at y = 1.6 + 40j um, VDD
# where i + j is even. At 25.3 the VSS bump by the fifth row's east bank
# missed the M9 strap over the bank by 0.1 um.
export BUMP_PITCH := 40
export BUMP_PAD := 16
ifeq ($(OUTLINE),tall)
  export BUMP_X0 := 25.88
  export BUMP_Y0 := 4.76
else
  export BUMP_X0 := 25.1
  export BUMP_Y0 := 1.6
endif
export POWER_SOURCES := flow/power_sources_$(OUTLINE).toml

# Macro clock lead at FF, the clock check's floor. The derivative carries the
# production hold uncertainty (10 ps) from its first placement, so a macro
# pin fed by a bare scan flop needs 55 (derated hold) + 10 + 8 (flow margin)
# - 26.6 = 46.4 ps.
ifeq ($(OUTLINE),tall)
  export CLOCK_CHECK_LEAD_FF_PS := 47
endif

# Routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Placement
export PLACE_DENSITY := 0.62
export QUEUE_MARGIN := 10
export QUEUE_DENSITY := 0.5
export PASS_DRIVER := INVx4_ASAP7_75t_L
export PASS_REPEATER := BUFx6f_ASAP7_75t_L
export SPARE_REACH := 20
export SPARE_SHIFT := 4
export SPARE_MAX_SHARE := 1.0
export SPARE_VT := R

OPENROAD := openroad -no_init -no_splash -exit
LOGS := $(BUILD_DIR)/logs
CONSTRAINTS := $(SDC_FUNC) constraints/cic_common.sdc

.PHONY: synth floorplan pdn place ci-place check-floorplan check-floorplan-selftest power-sources congestion rtl-rows FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# Rebuilt when the row count changes
$(BUILD_DIR)/sketch_rows: FORCE
	@mkdir -p $(BUILD_DIR)
	@echo $(SKETCH_ROWS) | cmp -s - $@ || echo $(SKETCH_ROWS) > $@

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) $(BUILD_DIR)/sketch_rows flow/synth.tcl flow/abc_delay.script flow/unit_report.py
	@mkdir -p $(LOGS)
	/usr/bin/time -f '%e s' -o $(LOGS)/1_synth.time yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; false)
	python3 flow/unit_report.py $(BUILD_DIR)/reports/synth_units.json > $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/taps.tcl flow/setup.tcl flow/flow.mk
	/usr/bin/time -f '%e s' -o $(LOGS)/2_floorplan.time $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; false)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/macro_stacks.tcl flow/setup.tcl flow/flow.mk
	/usr/bin/time -f '%e s' -o $(LOGS)/3_pdn.time $(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; false)

# Feed points for sign-off, regenerated and committed when the grid changes
power-sources: $(BUILD_DIR)/3_pdn.odb flow/power_sources.tcl
	$(OPENROAD) flow/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 || (tail -20 $(LOGS)/power_sources.log; false)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb flow/flow.mk flow/place.tcl flow/pass_through.tcl flow/spares.tcl flow/scan_chains.tcl flow/setup.tcl $(CONSTRAINTS)
	/usr/bin/time -f '%e s' -o $(LOGS)/4_place.time $(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || (tail -20 $(LOGS)/4_place.log; false)

# The placement stage stitches the scan chains and writes their list
$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/4_place.odb ;

# Global route estimate of the placement
congestion: $(BUILD_DIR)/4_place.odb flow/congestion.tcl
	$(OPENROAD) flow/congestion.tcl > $(LOGS)/congestion.log 2>&1 || (tail -20 $(LOGS)/congestion.log; false)
	grep -E 'GRT-0096|Total|M[1-9] ' $(LOGS)/congestion.log | tail -12

# CI builds the row count of the RTL only
rtl-rows:
	@test $(SKETCH_ROWS) -eq $(RTL_SKETCH_ROWS) || \
	  { echo "FAIL SKETCH_ROWS=$(SKETCH_ROWS), but the RTL default is $(RTL_SKETCH_ROWS)"; exit 1; }

# CI gate: constraints in both modes, macros, supply pins, then the floorplan
ci-place: rtl-rows $(BUILD_DIR)/4_place.odb
	for mode in func shift; do \
	  SDC_MODE=constraints/$(REVISION)_$$mode.sdc $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_$$mode.log 2>&1 \
	    || { grep -E 'FAIL|ERROR|Warning' $(LOGS)/ci_$$mode.log | head -40; exit 1; }; \
	  if grep -E "^\\[WARNING STA-[0-9]+\\] .*'[^']*' not found" $(LOGS)/ci_$$mode.log; then \
	    echo "constraints name objects that do not exist"; exit 1; fi; \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan

check-floorplan: $(BUILD_DIR)/4_place.odb
	@status=0; CHECK_DB=$(BUILD_DIR)/4_place.odb CHECK_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|[0-9]+ passed)|ERROR' $(LOGS)/check_floorplan.log || true; exit $$status

# The check must pass the flow's database and fail each bad case in tests/cases
FLOORPLAN_CASES := floorplan_turned_macro:macro_orientation floorplan_moved_pin:pins floorplan_slvt_heavy:slvt_share \
  $(if $(filter 5,$(SKETCH_ROWS)),floorplan_sunk_north_pair:north_macros floorplan_cell_in_north_halo:halos)
# The other outline's frozen size and feed points, which the check must refuse
OTHER_OUTLINE := $(if $(filter tall,$(OUTLINE)),CORE_WIDTH=207.36 CORE_HEIGHT=129.60 ASPECT_RATIO=1.6 POWER_SOURCES=flow/power_sources_wide.toml,\
  CORE_WIDTH=129.60 CORE_HEIGHT=207.36 ASPECT_RATIO=0.625 POWER_SOURCES=flow/power_sources_tall.toml)
check-floorplan-selftest: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/selftest
	@passed=0; failed=0; \
	if CHECK_DB=$(BUILD_DIR)/4_place.odb CHECK_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/selftest/good.log 2>&1; then \
	  echo "PASS good database accepted"; passed=$$((passed + 1)); \
	else echo "FAIL good database refused"; failed=$$((failed + 1)); fi; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$${case%%:*}; check=$${case##*:}; \
	  GOOD_DB=$(BUILD_DIR)/4_place.odb BAD_DB=$(BUILD_DIR)/selftest/$$name.odb \
	    $(OPENROAD) tests/cases/$$name.tcl > $(BUILD_DIR)/selftest/$$name.build.log 2>&1; \
	  if ! CHECK_DB=$(BUILD_DIR)/selftest/$$name.odb CHECK_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	      $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/selftest/$$name.log 2>&1 \
	      && grep -q "^FAIL $$check:" $(BUILD_DIR)/selftest/$$name.log; then \
	    echo "PASS $$name refused by $$check"; passed=$$((passed + 1)); \
	  else echo "FAIL $$name not refused by $$check"; failed=$$((failed + 1)); fi; \
	done; \
	if ! env $(OTHER_OUTLINE) CHECK_DB=$(BUILD_DIR)/4_place.odb CHECK_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/selftest/other_outline.log 2>&1 \
	    && grep -q "^FAIL outline:" $(BUILD_DIR)/selftest/other_outline.log \
	    && grep -q "^FAIL feed_points:" $(BUILD_DIR)/selftest/other_outline.log; then \
	  echo "PASS other outline's size and feed points refused by outline and feed_points"; passed=$$((passed + 1)); \
	else echo "FAIL other outline's size or feed points not refused"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
