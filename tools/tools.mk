# synthesis and layout steps, included by the Makefile

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EXTRACT_TOOL ?= openroad
THREADS ?= 2
FLOW_DIR ?= build/flow
KIT_DIR := build/kit
RTL_FILES ?= rtl/core_pkg.sv $(filter-out rtl/core_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
LAYOUT_SETTINGS := flow/settings.tcl

define run_logged
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef

$(KIT_DIR)/macros.list: scripts/kit_setup.sh scripts/check_withdrawn.sh
	scripts/kit_setup.sh $(KIT_DIR)

$(FLOW_DIR)/synth/core.v: $(RTL_FILES) constraints/func.sdc tools/synth.tcl $(KIT_DIR)/macros.list
	$(call run_logged,$(SYNTH_TOOL) tools/synth.tcl $(THREADS) $(FLOW_DIR)/synth $(RTL_FILES),$(FLOW_DIR)/synth.log)
	@grep 'FLOW-040' $(FLOW_DIR)/synth.log

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth/core.v flow/floorplan.tcl flow/pin_order.cfg $(LAYOUT_SETTINGS)
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) NETLIST=$< $(LAYOUT_TOOL) -exit flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)
	@cat $(FLOW_DIR)/floorplan.rpt

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(LAYOUT_SETTINGS)
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) $(LAYOUT_TOOL) -exit flow/pdn.tcl,$(FLOW_DIR)/pdn.log)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/pdn.odb flow/place.tcl constraints/func.sdc $(LAYOUT_SETTINGS)
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) $(LAYOUT_TOOL) -exit flow/place.tcl,$(FLOW_DIR)/place.log)
	@grep -A1 'worst slack\|^tns' $(FLOW_DIR)/place_timing.rpt

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb

# cell count at one, two and three thread contexts, with the settings that are signed off
context-counts: $(KIT_DIR)/macros.list
	@for contexts in 1 2 3; do \
	    out=$(FLOW_DIR)/contexts_$$contexts; mkdir -p $$out; \
	    $(SYNTH_TOOL) tools/synth.tcl $$contexts $$out $(RTL_FILES) > $$out/synth.log 2>&1 || { tail -30 $$out/synth.log; exit 1; }; \
	    echo "THREADS=$$contexts: $$(grep -o 'FLOW-040.*registers' $$out/synth.log)"; \
	done

.PHONY: context-counts

# the later steps, in the order their variables need
include tools/route.mk
include tools/eco.mk
include tools/xcheck.mk
include tools/ring_reset.mk
include tools/eqcheck.mk
include tools/scan_shift.mk
