# Scan shift simulation of the placed netlist through every chain
.PHONY: scan-shift scan-shift-selftest scan-models scan-models-check

BUILD_DIR ?= build/cic
SCAN_NETLIST ?= $(BUILD_DIR)/4_place.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_OUT ?= build/scan-dev

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT)/shift

scan-shift-selftest:
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT)/selftest

# Cell models from the kit's TT Liberty (flavours L, R and SL), the macro views and the cell LEFs
SCAN_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LEF := $(FLOW_HOME)/platforms/asap7/lef

scan-models:
	python3 tests/scan/liberty_cells.py --output tests/scan/asap7_cells.v \
	  --cells $(foreach vt,L R SL,$(foreach group,AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib,$(SCAN_LIB)/asap7sc7p5t_$(subst %,$(vt)VT_TT_nldm,$(group)))) \
	  --macros $(foreach macro,$(MACROS),$(SCAN_LIB)/$(macro).lib) \
	  --lefs $(foreach vt,L R SL,$(SCAN_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

scan-models-check:
	python3 tests/scan/compare_models.py --out $(SCAN_OUT)/models
