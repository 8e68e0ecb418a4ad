# clock tree, routing, final layout, extraction and hand-off views, included by the Makefile after tools.mk

VIEWS_DIR ?= build/views
PYTHON_EXE ?= python3
LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
ROUTE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LAYOUT_HOOKS := ESTIMATES_HOOK=tools/hooks/estimates.tcl ROUTED_REPAIR_HOOK=tools/hooks/routed_repair.tcl
ROUTE_VIEWS := $(addprefix $(VIEWS_DIR)/,core.gds core.lef core.v core_slow.lib core_typ.lib core_fast.lib \
    core_slow.spef core_fast.spef)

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

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.lef &: $(FLOW_DIR)/route.odb flow/finish.tcl
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) $(LAYOUT_TOOL) -exit flow/finish.tcl,$(FLOW_DIR)/finish.log)

# parasitics of a routed layout, extracted from its DEF as sign-off extracts them. The layout tool's
# own extraction read 1.5 to 1.9% more capacitance per net from the same rules, and the r06 layout
# 47 ps less setup slack at the slow corner than sign-off.
$(FLOW_DIR)/%_typ.spef $(FLOW_DIR)/%_slow.spef $(FLOW_DIR)/%_fast.spef: $(FLOW_DIR)/%.def flow/extract.tcl
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) STAGE=$* $(EXTRACT_TOOL) -exit flow/extract.tcl,$(FLOW_DIR)/$*_extract.log)

# the views and the checks read them after make has finished
.SECONDARY: $(foreach stage,final eco,$(foreach corner,typ slow fast,$(FLOW_DIR)/$(stage)_$(corner).spef))

# timing of a routed layout on those parasitics, both corners
$(FLOW_DIR)/final_timing.rpt $(FLOW_DIR)/eco_timing.rpt: $(FLOW_DIR)/%_timing.rpt: \
    $(FLOW_DIR)/%.odb $(FLOW_DIR)/%_slow.spef $(FLOW_DIR)/%_fast.spef flow/report.tcl constraints/func.sdc
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) STAGE=$* $(LAYOUT_TOOL) -exit flow/report.tcl,$(FLOW_DIR)/$*_report.log)
	@grep '^corner\|^tns' $@

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py
	$(call run_logged,$(PYTHON_EXE) scripts/merge_gds.py --def $< --map $(LAYER_MAP) --out $@ \
	    --lef $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(ROUTE_MACROS:%=$(KIT_DIR)/lef/%.lef) \
	    --gds $(KIT_DIR)/gds/sg13g2_stdcell.gds $(ROUTE_MACROS:%=$(KIT_DIR)/gds/%.gds),$(FLOW_DIR)/merge_gds.log)
	@tail -1 $(FLOW_DIR)/merge_gds.log

# hand-off views, all from the layout after the ECO
$(FLOW_DIR)/views_func.sdc: constraints/func.sdc
	grep -v '^set_driving_cell\|^set_timing_derate' $< > $@

$(VIEWS_DIR)/core_%.lib: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco_%.spef $(FLOW_DIR)/views_func.sdc flow/views.tcl tools/hooks/views.tcl
	@mkdir -p $(@D)
	$(call run_logged,FLOW_DIR=$(FLOW_DIR) VIEWS_HOOK=tools/hooks/views.tcl CORNER=$* SDC=$(FLOW_DIR)/views_func.sdc LIBERTY=$@ \
	    $(LAYOUT_TOOL) -exit flow/views.tcl,$(FLOW_DIR)/views_$*.log)

$(VIEWS_DIR)/core.gds: $(FLOW_DIR)/eco.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/core.lef: $(FLOW_DIR)/eco.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/core.v: $(FLOW_DIR)/eco.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/core_%.spef: $(FLOW_DIR)/eco_%.spef
	@mkdir -p $(@D)
	cp $< $@

# the hand-off SDC by mode and corner is written by the rules in scripts/views.mk
