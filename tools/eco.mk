# timing ECO on the routed database, included by the Makefile after route.mk

# sign-off's parasitics of the final layout may stand in for the flow's, once a sign-off run has made them
ECO_SLOW_SPEF ?= $(FLOW_DIR)/final_slow.spef
ECO_FAST_SPEF ?= $(FLOW_DIR)/final_fast.spef

$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.v $(FLOW_DIR)/eco.lef \
$(FLOW_DIR)/eco_slow.spef $(FLOW_DIR)/eco_typ.spef $(FLOW_DIR)/eco_fast.spef &: \
    $(FLOW_DIR)/final.odb $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) flow/eco.tcl constraints/func.sdc tools/hooks/estimates.tcl
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) ESTIMATES_HOOK=tools/hooks/estimates.tcl SLOW_SPEF=$(ECO_SLOW_SPEF) FAST_SPEF=$(ECO_FAST_SPEF) \
	    $(LAYOUT_TOOL) -exit flow/eco.tcl,$(FLOW_DIR)/eco.log)
	@grep '^eco:' $(FLOW_DIR)/eco_timing.rpt
	@grep -A1 'worst slack\|^tns' $(FLOW_DIR)/eco_timing.rpt
	@echo "router violations: $$(grep -c 'violation type' $(FLOW_DIR)/eco_drc.rpt || true)"

$(FLOW_DIR)/eco.gds: $(FLOW_DIR)/eco.def scripts/merge_gds.py
	$(call run_logged,$(PYTHON_EXE) scripts/merge_gds.py --def $< --map $(LAYER_MAP) --out $@ \
	    --lef $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(ROUTE_MACROS:%=$(KIT_DIR)/lef/%.lef) \
	    --gds $(KIT_DIR)/gds/sg13g2_stdcell.gds $(ROUTE_MACROS:%=$(KIT_DIR)/gds/%.gds),$(FLOW_DIR)/eco_merge_gds.log)
	@tail -1 $(FLOW_DIR)/eco_merge_gds.log

eco: $(FLOW_DIR)/eco.gds

.PHONY: eco
