# clock tree, routing, final layout and hand-off views, included by the Makefile after tools.mk

VIEWS_DIR ?= build/views
PYTHON_EXE ?= python3
LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
ROUTE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LAYOUT_HOOKS := ESTIMATES_HOOK=tools/hooks/estimates.tcl ROUTED_REPAIR_HOOK=tools/hooks/routed_repair.tcl
ROUTE_VIEWS := $(addprefix $(VIEWS_DIR)/,core.gds core.lef core.v core_slow.lib core_typ.lib core_fast.lib \
    core_slow.spef core_fast.spef core_func.sdc core_shift.sdc)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb flow/cts.tcl constraints/func.sdc $(LAYOUT_SETTINGS) tools/hooks/estimates.tcl
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) $(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit flow/cts.tcl,$(FLOW_DIR)/cts.log)
	@cat $(FLOW_DIR)/cts_data_macros.rpt
	@grep -A1 'worst slack\|^tns' $(FLOW_DIR)/cts_timing.rpt

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/cts.odb flow/global_route.tcl tools/hooks/estimates.tcl
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) $(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit flow/global_route.tcl,$(FLOW_DIR)/groute.log)
	@grep -A1 'worst slack\|^tns' $(FLOW_DIR)/groute_timing.rpt

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/groute.odb flow/route.tcl tools/hooks/routed_repair.tcl
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) $(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit flow/route.tcl,$(FLOW_DIR)/route.log)
	@echo "router violations: $$(grep -c 'violation type' $(FLOW_DIR)/route_drc.rpt || true)"

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.lef \
$(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_typ.spef $(FLOW_DIR)/final_fast.spef &: $(FLOW_DIR)/route.odb flow/finish.tcl
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) $(LAYOUT_TOOL) -exit flow/finish.tcl,$(FLOW_DIR)/finish.log)
	@grep -A1 'worst slack\|^tns' $(FLOW_DIR)/final_timing.rpt

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py
	$(call run_logged,$(PYTHON_EXE) scripts/merge_gds.py --def $< --map $(LAYER_MAP) --out $@ \
	    --lef $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(ROUTE_MACROS:%=$(KIT_DIR)/lef/%.lef) \
	    --gds $(KIT_DIR)/gds/sg13g2_stdcell.gds $(ROUTE_MACROS:%=$(KIT_DIR)/gds/%.gds),$(FLOW_DIR)/merge_gds.log)
	@tail -1 $(FLOW_DIR)/merge_gds.log

# hand-off views
$(FLOW_DIR)/views_func.sdc: constraints/func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/core_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_%.spef $(FLOW_DIR)/views_func.sdc flow/views.tcl
	@mkdir -p $(@D)
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) CORNER=$* SDC=$(FLOW_DIR)/views_func.sdc LIBERTY=$@ \
	    $(LAYOUT_TOOL) -exit flow/views.tcl,$(FLOW_DIR)/views_$*.log)

$(VIEWS_DIR)/core.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/core.lef: $(FLOW_DIR)/final.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/core.v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/core_%.spef: $(FLOW_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/core_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
