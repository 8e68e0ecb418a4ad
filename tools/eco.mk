# timing ECO on the routed database, included by the Makefile after route.mk

$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.v $(FLOW_DIR)/eco.lef &: \
    $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef flow/eco.tcl constraints/func.sdc \
    tools/hooks/estimates.tcl | $(FLOW_DIR)/final_timing.rpt
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) ESTIMATES_HOOK=tools/hooks/estimates.tcl $(LAYOUT_TOOL) -exit flow/eco.tcl,$(FLOW_DIR)/eco.log)
	@cat $(FLOW_DIR)/eco_changes.rpt
	@echo "router violations: $$(grep -c 'violation type' $(FLOW_DIR)/eco_drc.rpt || true)"
	@echo "antenna report: $$(wc -l < $(FLOW_DIR)/eco_antenna.rpt) lines"


$(FLOW_DIR)/eco.gds: $(FLOW_DIR)/eco.def scripts/merge_gds.py
	$(call run_logged,$(PYTHON_EXE) scripts/merge_gds.py --def $< --map $(LAYER_MAP) --out $@ \
	    --lef $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(ROUTE_MACROS:%=$(KIT_DIR)/lef/%.lef) \
	    --gds $(KIT_DIR)/gds/sg13g2_stdcell.gds $(ROUTE_MACROS:%=$(KIT_DIR)/gds/%.gds),$(FLOW_DIR)/eco_merge_gds.log)
	@tail -1 $(FLOW_DIR)/eco_merge_gds.log

eco: $(FLOW_DIR)/eco.gds $(FLOW_DIR)/eco_timing.rpt

.PHONY: eco
