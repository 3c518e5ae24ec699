# Production revision of cic: an ECO on the routed base database, included by the top Makefile after flow/backend.mk

PROD_DIR ?= build/cic_eco
PROD_LOGS := $(PROD_DIR)/logs
PROD_SDC_FUNC := constraints/cic_eco_func.sdc
PROD_SDC_SHIFT := constraints/cic_eco_shift.sdc
PROD_CONSTRAINTS := $(PROD_SDC_FUNC) $(PROD_SDC_SHIFT) $(CONSTRAINTS) $(SDC_SHIFT)

# Repair rounds, and the global router's adjustments for the nets that the
# ECO routes again among the wires that stay
export PROD_REPAIR_ROUNDS := 3
export PROD_GRT_LAYER_ADJUSTMENTS := M2 0.3 M3 0.1 M4 0 M5 0 M6 0 M7 0

# Base database that the ECO starts from, and the database that the own checks judge
PROD_BASE_DB ?= $(BUILD_DIR)/8_final.odb
PROD_CHECK_DB ?= $(PROD_DIR)/8_final.odb

.PHONY: prod prod-eco prod-gds prod-limits prod-limits-selftest prod-floorplan prod-scan-shift

prod: $(PROD_DIR)/8_final.gds $(PROD_DIR)/1_synth.v $(PROD_DIR)/scan_chains.txt
prod-eco: $(PROD_DIR)/8_final.odb
prod-gds: $(PROD_DIR)/8_final.gds

# Hold and slew repair at the production values, incremental routing and
# fill, in one pass for each entry of PROD_WIRE_SCALES. A second pass
# starts from the first one's routed and extracted database (in pass1) and
# repairs what routing left over the slew target, with the wire estimate
# scaled by its entry. Should the router stop on a pin without an access
# point (FLW-0093 after DRT-1231), a pass runs again in a new session on
# the repaired database that the attempt before wrote, up to four attempts,
# as the base's rerouting stages do (flow/backend.mk).
# Two passes, at scales of 2 and 3. On run K's base a first pass at 1 left
# six clock-gate test-enable pins at up to 91.6 ps on extraction, on one net
# that the placement estimate read at 39 ps and extraction at 91.6 (87 at a
# scale of 2), and a pass at 2 left none over 90 ps. On run V's base the
# pass at 2 left six pins at up to 94.4 ps at SS, behind two drivers that
# already had the fastest threshold, so the slew session after it could
# mend none; a second pass at 3 on that result buffered them and left none
# over 90 ps, with setup +9.2 ps at SS and hold +3.0 ps at FF by the flow's
# extraction (runs/macro_check_derate.rst).
# The slew session after the last pass (flow/prod_slew.tcl) swaps
# thresholds only. Where it leaves pins over the routed target, a mending
# pass starts from that result (kept in mendN), repairs only the nets over
# the routed target (ECO_SLEW_ROUTED_MARGIN), routes and extracts them, and
# the slew session runs again. Each mending pass takes the next entry of
# PROD_MEND_WIRE_SCALES and ECO_MEND_SLEW_MARGINS (flow/backend.mk), since a
# pass that repeated the one before on the same nets would change nothing;
# pins still over the target after the last are reported and left to
# sign-off.
PROD_WIRE_SCALES ?= 2 3
PROD_MEND_WIRE_SCALES ?= 3 4
PROD_PASS = attempt=0; \
	  until log=$$dir/logs/8_prod_eco_$$attempt.log; \
	      THREADS=$(BACKEND_THREADS) BUILD_DIR=$$dir BASE_DB=$$base PROD_WIRE_SCALE=$$scale \
	      SDC_FUNC=$(PROD_SDC_FUNC) SDC_SHIFT=$(PROD_SDC_SHIFT) ROUTE_ATTEMPT=$$attempt ROUTE_LOG=$$log \
	      $(1) /usr/bin/time -f '%e s' -o $$log.time $(OPENROAD) flow/prod_eco.tcl > $$log 2>&1; do \
	    if ! grep -q 'FLW-0093' $$log || [ $$attempt -ge 3 ]; then tail -20 $$log; rm -f $@; exit 1; fi; \
	    attempt=$$((attempt + 1)); \
	  done
PROD_SLEW = THREADS=$(BACKEND_THREADS) BUILD_DIR=$(PROD_DIR) SDC_FUNC=$(PROD_SDC_FUNC) SDC_SHIFT=$(PROD_SDC_SHIFT) \
	  $(OPENROAD) flow/prod_slew.tcl > $(PROD_LOGS)/8_prod_slew.log 2>&1 || { tail -20 $(PROD_LOGS)/8_prod_slew.log; rm -f $@; exit 1; }
$(PROD_DIR)/8_final.odb: $(PROD_BASE_DB) flow/prod.mk flow/prod_eco.tcl flow/prod_slew.tcl flow/prod_common.tcl $(BACKEND_SCRIPTS) flow/extraction.tcl $(PROD_CONSTRAINTS)
	@mkdir -p $(PROD_LOGS) $(PROD_DIR)/reports $(PROD_DIR)/pass1/logs $(PROD_DIR)/pass1/reports
	rm -rf $@ $(PROD_DIR)/8_eco_repaired.odb $(PROD_LOGS)/8_prod_eco*.log $(PROD_DIR)/pass1/8_final.odb $(PROD_DIR)/mend*
	pass=1; base=$(PROD_BASE_DB); \
	for scale in $(PROD_WIRE_SCALES); do \
	  dir=$(PROD_DIR); [ $$pass -lt $(words $(PROD_WIRE_SCALES)) ] && dir=$(PROD_DIR)/pass$$pass; \
	  $(call PROD_PASS); \
	  base=$$dir/8_final.odb; pass=$$((pass + 1)); \
	done
	$(PROD_SLEW)
	mend=0; \
	while :; do \
	  left=$$(cat $(PROD_DIR)/reports/eco_routed_slew_left.txt 2>/dev/null || true); \
	  if ! [[ $$left =~ ^[0-9]+$$ ]]; then echo "no count of pins over the routed slew target"; rm -f $@; exit 1; fi; \
	  if [ $$left -eq 0 ]; then break; fi; \
	  if [ $$mend -ge $(words $(PROD_MEND_WIRE_SCALES)) ]; then \
	    echo "$$left pins over the routed slew target after $$mend mending passes"; break; \
	  fi; \
	  mend=$$((mend + 1)); keep=$(PROD_DIR)/mend$$mend; \
	  echo "$$left pins over the routed slew target: mending pass $$mend"; \
	  mkdir -p $$keep; \
	  mv $(PROD_DIR)/8_final.* $(PROD_DIR)/8_eco_repaired.odb $(PROD_DIR)/reports $(PROD_LOGS) $$keep/; \
	  mkdir -p $(PROD_LOGS) $(PROD_DIR)/reports; \
	  dir=$(PROD_DIR); base=$$keep/8_final.odb; \
	  scales=($(PROD_MEND_WIRE_SCALES)); margins=($(ECO_MEND_SLEW_MARGINS)); \
	  scale=$${scales[$$((mend - 1))]}; margin=$${margins[$$((mend - 1))]}; \
	  if [ -z "$$margin" ]; then echo "no slew margin for mending pass $$mend"; rm -f $@; exit 1; fi; \
	  $(call PROD_PASS,PROD_SELECT_MARGIN=$(ECO_SLEW_ROUTED_MARGIN) PROD_REPAIR_SLEW_MARGIN=$$margin); \
	  $(PROD_SLEW); \
	done

$(PROD_DIR)/8_final.def $(PROD_DIR)/8_final.v $(PROD_DIR)/8_final.spef $(PROD_DIR)/reports/eco_touched.txt: $(PROD_DIR)/8_final.odb

# The ECO keeps the base's synthesis and scan chains. Sign-off proves the
# ECO's netlist against the base's synthesized one.
$(PROD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(PROD_DIR)
	cp $< $@

$(PROD_DIR)/scan_chains.txt: $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(PROD_DIR)
	cp $< $@

# Stream, as for the base (flow/backend.mk): the technology file sits
# beside the ECO's DEF, so that KLayout finds the LEF files from there
$(PROD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(PROD_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(PROD_DIR)

$(PROD_DIR)/8_final.gds: $(PROD_DIR)/8_final.odb $(PROD_DIR)/8_final.def $(PROD_DIR)/klayout.lyt
	@mkdir -p $(PROD_LOGS)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f '%e s' -o $(PROD_LOGS)/8_gds.time \
	  klayout -zz -rd design_name=cic -rd in_def=$(PROD_DIR)/8_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(PROD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PROD_LOGS)/8_gds.log 2>&1 || (tail -20 $(PROD_LOGS)/8_gds.log; rm -f $@; false)

# Limits of the production ECO against the base: scripts/eco_changes.tcl
# (changed cells, fixed cells) and scripts/eco_hold.tcl (hold buffers)
PROD_LIMITS ?= changes hold
PROD_LIMITS_RUN = BASE_DB=$(PROD_BASE_DB) ECO_DB=$(1) $(OPENROAD) scripts/eco_$(2).tcl
prod-limits: $(PROD_CHECK_DB) $(PROD_BASE_DB)
	@mkdir -p $(PROD_LOGS)
	@status=0; \
	for script in $(PROD_LIMITS); do \
	  $(call PROD_LIMITS_RUN,$(PROD_CHECK_DB),$$script) > $(PROD_LOGS)/eco_$$script.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |ERROR' $(PROD_LOGS)/eco_$$script.log || { echo "FAIL eco_$$script: no result, see $(PROD_LOGS)/eco_$$script.log"; status=1; }; \
	done; exit $$status

# The checks must pass the ECO's database and refuse each bad case in
# tests/cases, which is made from it
PROD_CASES := eco_resized_many:changes:changed_cells eco_moved_flop:changes:fixed_cells \
  eco_resized_clock_buffer:changes:fixed_cells eco_hold_heavy:hold:hold_buffers
prod-limits-selftest: $(PROD_CHECK_DB) $(PROD_BASE_DB)
	@mkdir -p $(PROD_DIR)/selftest
	@passed=0; failed=0; \
	for script in changes hold; do \
	  if $(call PROD_LIMITS_RUN,$(PROD_CHECK_DB),$$script) > $(PROD_DIR)/selftest/good_$$script.log 2>&1; then \
	    echo "PASS ECO database accepted by eco_$$script"; passed=$$((passed + 1)); \
	  else echo "FAIL ECO database refused by eco_$$script"; failed=$$((failed + 1)); fi; \
	done; \
	for case in $(PROD_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; script=$${rest%%:*}; limit=$${rest#*:}; \
	  GOOD_DB=$(PROD_CHECK_DB) BAD_DB=$(PROD_DIR)/selftest/$$name.odb \
	    $(OPENROAD) tests/cases/$$name.tcl > $(PROD_DIR)/selftest/$$name.build.log 2>&1; \
	  if ! $(call PROD_LIMITS_RUN,$(PROD_DIR)/selftest/$$name.odb,$$script) > $(PROD_DIR)/selftest/$$name.log 2>&1 \
	      && grep -q "^FAIL $$limit:" $(PROD_DIR)/selftest/$$name.log; then \
	    echo "PASS $$name refused by $$limit"; passed=$$((passed + 1)); \
	  else echo "FAIL $$name not refused by $$limit"; failed=$$((failed + 1)); fi; \
	  rm -f $(PROD_DIR)/selftest/$$name.odb; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The base's floorplan and scan shift checks, run on the ECO
prod-floorplan: $(PROD_CHECK_DB) $(PROD_DIR)/scan_chains.txt
	CHECK_DB=$(PROD_CHECK_DB) CHECK_CHAINS=$(PROD_DIR)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

prod-scan-shift: $(PROD_DIR)/8_final.v $(PROD_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PROD_DIR)/8_final.v \
	  SCAN_CHAINS=$(PROD_DIR)/scan_chains.txt SCAN_OUT=build/signoff/own/eco_scan
