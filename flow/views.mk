# Hand-off views of each revision of cic, written from their final databases, included by the top Makefile after flow/prod.mk

VIEWS_THREADS ?= $(BACKEND_THREADS)
VIEWS_CORNERS := SS TT FF

# Parasitics: extract, or placement for trial views of a database that is
# not routed yet, which get no GDS. A trial copy stands in as 8_final.odb of
# its own build folder, and make must not rebuild it from the earlier stages:
#   make views-cic BUILD_DIR=build/trial VIEWS_PARASITICS=placement -o build/trial/8_final.odb
VIEWS_PARASITICS ?= extract
export VIEWS_PARASITICS

VIEW_NAMES := $(if $(filter extract,$(VIEWS_PARASITICS)),cic.gds) cic.lef \
  $(foreach corner,$(VIEWS_CORNERS),cic_$(corner).lib cic_$(corner).spef) \
  cic.v cic_func.sdc cic_shift.sdc cic_pins.csv cic_scan_chains.txt

# The wide outline's make writes the base's and the production ECO's views,
# the tall outline's (make tall-views) the derivative's
VIEW_REVISIONS := $(REVISION):$(BUILD_DIR) $(if $(filter wide,$(OUTLINE)),cic_eco:$(PROD_DIR))

.PHONY: views views-check views-check-selftest

views: $(foreach revision,$(VIEW_REVISIONS),views-$(firstword $(subst :, ,$(revision))))

# Views of one revision: $(1) its build folder, $(2) its name, which is also
# the stem of its constraint files. Each kind is written in a session of
# its own.
define REVISION_VIEWS
$(2)_VIEWS := $(1)/views
$(2)_VIEWS_ENV = THREADS=$$(VIEWS_THREADS) VIEWS_DB=$(1)/8_final.odb VIEWS_DIR=$(1)/views VIEWS_REVISION=$(2)
$(2)_VIEWS_RUN = $$($(2)_VIEWS_ENV) $$(OPENROAD) flow/views_$$(1).tcl > $(1)/logs/$$(2).log 2>&1 || (tail -20 $(1)/logs/$$(2).log; false)

views-$(2): $(addprefix $(1)/views/,$(VIEW_NAMES))

$(1)/views/cic_SS.spef: $(1)/8_final.odb flow/views_spef.tcl flow/setup.tcl flow/extraction.tcl
	@mkdir -p $(1)/views $(1)/logs
	$$(call $(2)_VIEWS_RUN,spef,views_spef)

$(1)/views/cic_TT.spef $(1)/views/cic_FF.spef: $(1)/views/cic_SS.spef

# One corner a session
$(1)/views/cic_%.lib: $(1)/views/cic_SS.spef flow/views_timing.tcl constraints/$(2)_func.sdc $$(CONSTRAINTS)
	VIEWS_CORNER=$$* VIEWS_SDC=constraints/$(2)_func.sdc $$(call $(2)_VIEWS_RUN,timing,views_timing_$$*)

$(1)/views/cic_%.sdc: $(1)/views/cic_SS.spef flow/views_sdc.tcl flow/setup.tcl constraints/$(2)_%.sdc constraints/cic_%.sdc constraints/cic_common.sdc
	@mkdir -p $(1)/views/work
	VIEWS_MODE=$$* VIEWS_SDC=constraints/$(2)_$$*.sdc $$(call $(2)_VIEWS_RUN,sdc,views_sdc_$$*)

$(1)/views/cic.lef: $(1)/8_final.odb flow/views_abstract.tcl
	@mkdir -p $(1)/views $(1)/logs
	$$(call $(2)_VIEWS_RUN,abstract,views_abstract)

$(1)/views/cic_pins.csv: $(1)/8_final.odb flow/views_pins.tcl
	@mkdir -p $(1)/views $(1)/logs
	$$(call $(2)_VIEWS_RUN,pins,views_pins)

# The database is named too, as for the GDS (flow/backend.mk)
$(1)/views/cic.v: $(1)/8_final.v $(1)/8_final.odb
	@mkdir -p $(1)/views
	cp $$< $$@

$(1)/views/cic.gds: $(1)/8_final.gds
	@mkdir -p $(1)/views
	cp $$< $$@

$(1)/views/cic_scan_chains.txt: $(1)/scan_chains.txt
	@mkdir -p $(1)/views
	cp $$< $$@
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call REVISION_VIEWS,$(lastword $(subst :, ,$(revision))),$(firstword $(subst :, ,$(revision))))))

# Read each view back: OpenROAD reads the abstract, the netlist and both
# constraint files, and OpenSTA each timing model with the functional SDC
views-check: views
	@for revision in $(VIEW_REVISIONS); do \
	  VIEWS_DIR=$${revision#*:}/views VIEWS_REVISION=$${revision%%:*} \
	    $(OPENROAD) flow/views_check.tcl || exit 1; \
	done

# The check must refuse production views whose fast model is the slow one
# and whose functional SDC has the base's hold uncertainty
views-check-selftest: views-cic_eco
	@rm -rf $(PROD_DIR)/selftest/views
	GOOD_VIEWS=$(PROD_DIR)/views BAD_VIEWS=$(PROD_DIR)/selftest/views $(OPENROAD) tests/cases/eco_views_mixed.tcl
	@if VIEWS_DIR=$(PROD_DIR)/selftest/views VIEWS_REVISION=cic_eco $(OPENROAD) flow/views_check.tcl \
	    > $(PROD_DIR)/selftest/views_check.log 2>&1; then \
	  echo "FAIL mixed views accepted"; exit 1; fi
	@grep -E '^FAIL' $(PROD_DIR)/selftest/views_check.log
	@grep -q '^FAIL cic_eco corners:' $(PROD_DIR)/selftest/views_check.log \
	  && grep -q '^FAIL cic_eco netlist/func:' $(PROD_DIR)/selftest/views_check.log \
	  && echo "PASS mixed views refused by corners and netlist/func"
