# Stages of cic after placement, included by the top Makefile after flow/flow.mk

BACKEND_THREADS ?= 8
PYTHON_EXE ?= python3

# Clock tree
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 40
export LEAF_REACH := 30
export CLOCK_GATE_CELL := ICGx3_ASAP7_75t_L
export MACRO_CLOCK_GATE_CELL := ICGx5_ASAP7_75t_L
export MACRO_CLOCK_VT := L
export MACRO_LEAD_PS := 120
# Quarter drivers of the macro clock beyond this distance from its root take
# a repeater. The base's farthest stands 84 um away; the derivative's lower
# tier 104 and 123 um, whose inputs read 91.7 and 101.5 ps at SS.
export MACRO_CLOCK_REACH_UM := 100

# Repair
export ECO_SETUP_MARGIN_PS := 5
export ECO_HOLD_MARGIN_PS := 5
export ECO_OUTPUT_MARGIN_PS := 20
export ECO_RECOVER_SLACK_PS := 150
export ECO_RECOVER_SLEW_PS := 50
export ECO_RECOVER_FLOP_SLACK_PS := 100
# 81 ps, the production ECO's repair target, over the step's 1.28
export ECO_RECOVER_FLOP_SLEW_PS := 60
# Sign-off's port skew bar is 5% of the period (47.05 ps), less a margin
export PORT_SKEW_PS := 40
# The global-route estimate read the slew at pins over the limit 16% under
# extraction (median, 26% at most), so repair aims 25% under the limit.
export SLEW_MARGIN := 25
export CAP_MARGIN := 10
export SETUP_PASSES := 10
# Hold repair before the timing ECO, over the constraints' uncertainty. The
# base's 8 ps leaves room for the production ECO's extra 5 ps of uncertainty.
# The derivative carries its 10 ps from the start, so it needs only the
# placement estimate's error, and the timing ECO's flavour steps then set the
# final margin (ECO_HOLD_MARGIN_PS) as in the base. At 8 ps its first tree
# stage took 10,194 hold buffers, 7.21% of the cell area.
ifeq ($(OUTLINE),tall)
  export HOLD_MARGIN_PS := 4
else
  export HOLD_MARGIN_PS := 8
endif
# The production ECO's slew repair keeps the extracted parasitics of the
# nets that it leaves, so it needs less margin than the stages before. The
# nets that it takes are those within ECO_SLEW_SELECT_MARGIN of the limit:
# on a net that the ECO leaves, the flow's extraction and sign-off's agree
# (run M's base, worst pin 98.5 and 98.45 ps at SS; run N, 84.1 and 89.4 ps
# on both SPEFs), but the new wires beside a flight raise its slew: by
# 2.0 ps in run M (86.2 to 88.2 ps) and by 5.3 ps in run N
# (pass_repeater_468/A, 84.1 to 89.4 ps). For a worst slew of 88.0 ps at
# sign-off, a net left alone must read at most 88.0 - 5.3 = 82.7 ps in the
# base; 9% (81.9 ps) keeps 0.8 ps beside the larger move. At the repair's
# own 10%, run M's ECO took 304 nets and added 1,007 buffers.
export ECO_SLEW_MARGIN := 10
export ECO_SLEW_SELECT_MARGIN := 9
# After its own routing and extraction the ECO reads slew again, and the
# driver of each net over the limit less ECO_SLEW_ROUTED_MARGIN (87.75 ps)
# takes the fastest threshold in place, unless the hold slack through it
# would fall under ECO_ROUTED_SWAP_HOLD_PS (flow/prod_eco.tcl)
export ECO_SLEW_ROUTED_MARGIN := 2.5
export ECO_ROUTED_SWAP_HOLD_PS := 2
# A mending pass of the production ECO (flow/prod.mk) repairs the nets that
# the slew session leaves over the routed target against a limit 30% under
# the real one, and a second pass 45% under, since the passes before, which
# aimed 10% under on their wire estimate, left those nets over the target
ECO_MEND_SLEW_MARGINS := 30 45
# The production ECO's hold repair reads its own estimate before it routes.
# Run M read +5.0 ps at FF there, at a target of 5 ps, and +3.2 ps after the
# route, as sign-off did, so a target of 3 ps keeps about 1 ps. The 5 ps
# target took 854 hold buffers, since 710 endpoints stand between 8 and
# 10 ps in the base, where the base's own hold repair leaves them.
export PROD_HOLD_MARGIN_PS := 3

# Decaps before detailed routing
export DECAP_VT := R
export DECAP_REACH := 3.0
export DECAP_ROWS := 1
export DECAP_RATIO := 4
export DECAP_MAX_UTIL := 0.7
export DECAP_CLOCK_DRIVE := 12

# Routing
export MIN_CLOCK_ROUTING_LAYER := M4
export GRT_LAYER_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.1 M5 0.2 M6 0.1 M7 0.2
# The detailed router's round 10 (counted from 0) ran on one thread for
# over 15 minutes at 20% without ending on this design, so the router stops
# after round 9.
export ROUTE_ITERATIONS := 9
# Past this many markers after routing the changed nets, the clean-up
# routes every signal net again
export ROUTE_CLEAN_MARKERS := 100

# Stream
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_FILES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

BACKEND_RUN = THREADS=$(BACKEND_THREADS) /usr/bin/time -f '%e s' -o $(LOGS)/$(1).time \
  $(OPENROAD) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; false)
BACKEND_SCRIPTS := flow/setup.tcl flow/backend_common.tcl

.PHONY: cts grt route eco final gds layout-png clock-check clock-check-selftest

cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_grt.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_3_eco.odb
final: $(BUILD_DIR)/8_final.odb
gds: $(BUILD_DIR)/8_final.gds
layout-png: $(BUILD_DIR)/reports/cic_layout.png

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb flow/cts.tcl $(BACKEND_SCRIPTS) $(CONSTRAINTS)
	$(call BACKEND_RUN,5_cts,cts)

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/5_cts.odb flow/grt.tcl $(BACKEND_SCRIPTS)
	$(call BACKEND_RUN,6_1_grt,grt)

$(BUILD_DIR)/6_grt.odb: $(BUILD_DIR)/6_1_grt.odb flow/backend_grt_repair.tcl $(BACKEND_SCRIPTS)
	$(call BACKEND_RUN,6_2_grt_repair,backend_grt_repair)

$(BUILD_DIR)/7_1_route.odb: $(BUILD_DIR)/6_grt.odb flow/route.tcl flow/decaps.tcl flow/extraction.tcl $(BACKEND_SCRIPTS)
	$(call BACKEND_RUN,7_1_route,route)

# A stage that routes again, run until the router no longer stops on a pin
# without an access point (FLW-0093 after DRT-1231), up to four attempts,
# each in a new session on the database that the attempt before wrote
define ROUTE_WITH_RETRY
	rm -f $(BUILD_DIR)/$(3) $(LOGS)/$(1)*.log
	attempt=0; \
	until log=$(LOGS)/$(1)_$$attempt.log; \
	    THREADS=$(BACKEND_THREADS) ROUTE_ATTEMPT=$$attempt ROUTE_LOG=$$log \
	    /usr/bin/time -f '%e s' -o $$log.time $(OPENROAD) flow/$(2).tcl > $$log 2>&1; do \
	  if ! grep -q 'FLW-0093' $$log || [ $$attempt -ge 3 ]; then tail -20 $$log; exit 1; fi; \
	  attempt=$$((attempt + 1)); \
	done
endef

# Slew, setup and hold repair on extracted parasitics, and routing of the
# nets that it changed
$(BUILD_DIR)/7_2_routed.odb: $(BUILD_DIR)/7_1_route.odb flow/route_repair.tcl flow/extraction.tcl $(BACKEND_SCRIPTS)
	$(call ROUTE_WITH_RETRY,7_2_route_repair,route_repair,7_2_repaired.odb)

# A second detailed route where the first left markers, and extraction
$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_2_routed.odb flow/route_clean.tcl flow/extraction.tcl $(BACKEND_SCRIPTS)
	$(call BACKEND_RUN,7_2_route_clean,route_clean)

# Timing ECO on the routed database: the flavour swaps that slew, setup and
# hold call for
$(BUILD_DIR)/7_3_eco.odb: $(BUILD_DIR)/7_route.odb flow/eco.tcl flow/extraction.tcl $(BACKEND_SCRIPTS) $(CONSTRAINTS)
	$(call BACKEND_RUN,7_3_eco,eco)

$(BUILD_DIR)/8_final.odb: $(BUILD_DIR)/7_3_eco.odb flow/final.tcl flow/extraction.tcl $(BACKEND_SCRIPTS)
	$(call BACKEND_RUN,8_final,final)

$(BUILD_DIR)/8_final.def $(BUILD_DIR)/8_final.v: $(BUILD_DIR)/8_final.odb

# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is written there. A GDS streamed from elsewhere loses its vias.
$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(BUILD_DIR)

# The SRAM macros have abstracts only, so their cells stay empty in the GDS.
# The database is named too: make does not see that the final stage wrote
# the DEF anew, since the DEF's rule has no recipe of its own.
$(BUILD_DIR)/8_final.gds: $(BUILD_DIR)/8_final.odb $(BUILD_DIR)/8_final.def $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f '%e s' -o $(LOGS)/8_gds.time \
	  klayout -zz -rd design_name=cic -rd in_def=$(BUILD_DIR)/8_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/8_gds.log 2>&1 || (tail -20 $(LOGS)/8_gds.log; rm -f $@; false)

$(BUILD_DIR)/reports/cic_layout.png: $(BUILD_DIR)/8_final.gds flow/backend_layout_png.py
	LAYOUT_GDS=$< LAYOUT_PNG=$@ $(PYTHON_EXE) flow/backend_layout_png.py > $(LOGS)/layout_png.log 2>&1 \
	  || (tail -20 $(LOGS)/layout_png.log; false)

# Clock tree figures in both modes and all three corners
CLOCK_CHECK_DB ?= $(BUILD_DIR)/8_final.odb
clock-check: $(CLOCK_CHECK_DB)
	@mkdir -p $(BUILD_DIR)/reports
	CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) $(OPENROAD) scripts/clock_check.tcl | tee $(BUILD_DIR)/reports/clock_check.txt

# The flow's database must meet the macro lead and tree slew windows, and
# the check must refuse a macro hung on the register tree and a slew limit
# tightened below the tree's
clock-check-selftest: $(CLOCK_CHECK_DB)
	@mkdir -p $(BUILD_DIR)/selftest
	@passed=0; failed=0; \
	CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) CLOCK_CHECK_SCENES="func/SS func/FF" CLOCK_CHECK_WORK=$(BUILD_DIR)/selftest/clock_good \
	  $(OPENROAD) scripts/clock_check.tcl > $(BUILD_DIR)/selftest/clock_good.log 2>&1 || true; \
	if grep -q "macro lead .*pass$$" $(BUILD_DIR)/selftest/clock_good.log \
	    && grep -q "tree slew .*pass$$" $(BUILD_DIR)/selftest/clock_good.log \
	    && ! grep -Eq "(macro lead|tree slew|session) .*FAIL$$" $(BUILD_DIR)/selftest/clock_good.log; then \
	  echo "PASS flow database meets the lead and slew windows"; passed=$$((passed + 1)); \
	else echo "FAIL flow database misses a lead or slew window, see $(BUILD_DIR)/selftest/clock_good.log"; failed=$$((failed + 1)); fi; \
	GOOD_DB=$(CLOCK_CHECK_DB) BAD_DB=$(BUILD_DIR)/selftest/clock_macro_on_registers.odb \
	  $(OPENROAD) scripts/clock_check_case_macro.tcl > $(BUILD_DIR)/selftest/clock_macro_build.log 2>&1; \
	if ! CLOCK_CHECK_DB=$(BUILD_DIR)/selftest/clock_macro_on_registers.odb CLOCK_CHECK_SCENES=func/SS \
	    CLOCK_CHECK_WORK=$(BUILD_DIR)/selftest/clock_macro $(OPENROAD) scripts/clock_check.tcl \
	    > $(BUILD_DIR)/selftest/clock_macro.log 2>&1 \
	    && grep -q "macro lead .*FAIL$$" $(BUILD_DIR)/selftest/clock_macro.log; then \
	  echo "PASS macro on the register tree refused by the lead window"; passed=$$((passed + 1)); \
	else echo "FAIL macro on the register tree not refused"; failed=$$((failed + 1)); fi; \
	if ! CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) CLOCK_CHECK_SCENES=func/SS CLOCK_CHECK_TREE_SLEW_PS=40 \
	    CLOCK_CHECK_WORK=$(BUILD_DIR)/selftest/clock_slew $(OPENROAD) scripts/clock_check.tcl \
	    > $(BUILD_DIR)/selftest/clock_slew.log 2>&1 \
	    && grep -q "tree slew .*FAIL$$" $(BUILD_DIR)/selftest/clock_slew.log; then \
	  echo "PASS tree slew limit of 40 ps refused"; passed=$$((passed + 1)); \
	else echo "FAIL tree slew limit of 40 ps not refused"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
