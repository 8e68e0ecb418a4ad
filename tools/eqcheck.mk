# equivalence of the last netlist of the flow with the RTL, included by the Makefile

EQUIVALENCE_TOOL ?= eqcheck
CHECK_NETLIST ?= $(FLOW_DIR)/place.v
EQCHECK_DIR ?= build/checks/eqcheck
EQCHECK_WALL ?= 1800
EQCHECK_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
EQCHECK_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach memory,$(EQCHECK_MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
space := $(empty) $(empty)
comma := ,

$(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb scripts/write_netlist.tcl
	$(call run_logged,DATABASE=$< NETLIST=$@ $(LAYOUT_TOOL) -exit scripts/write_netlist.tcl,$(FLOW_DIR)/place_netlist.log)

# the tool refuses paths through symbolic links and inputs in its working folder,
# so it runs in the real folder with every input copied one level below
# the job takes golden_x: dont_care because the reference has findings of kind x, and control_rule
# is off because of the two clocks, which leaves glitches and crossings to the crossing check
define eqcheck_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top core -G THREADS=$(THREADS) $(addprefix --lib ,$(EQCHECK_LIBERTY)) \
	    --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	    || (tail -20 $(1)/ref.log; false)
	cp -r $(FLOW_DIR)/synth/stages $(1)/in/stages
	sed 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIBERTY)))|; s|@WALL@|$(EQCHECK_WALL)|' \
	    tools/eqcheck/core.yaml > $(1)/job.yaml
endef

# the scan outputs are taken off the netlist, since the RTL ties them low
define eqcheck_netlist
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s*\[15:0\]\s*scan_out\s*;/wire [15:0] scan_out;/' $(1) > $(2)
	! grep -q '^ *output.*scan_out' $(2)
endef

define eqcheck_run
	cd "$$(realpath $(1))" && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -E 'Verdict|Found difference' eqcheck.log | head -5; exit $$status
endef

equivalence: $(CHECK_NETLIST) $(FLOW_DIR)/synth/core.v
	$(call eqcheck_job,$(EQCHECK_DIR))
	$(call eqcheck_netlist,$(CHECK_NETLIST),$(EQCHECK_DIR)/in/net.v)
	$(call eqcheck_run,$(EQCHECK_DIR))

# two bits of the fetch PC swapped at their input pins must be found unequal (exit 1)
equivalence-bad: $(CHECK_NETLIST) $(FLOW_DIR)/synth/core.v
	$(call eqcheck_job,$(EQCHECK_DIR)_bad)
	$(call eqcheck_netlist,$(CHECK_NETLIST),$(EQCHECK_DIR)_bad/in/unchanged.v)
	sed 's/(fetch_pc\[2\])/(SWAP)/g; s/(fetch_pc\[3\])/(fetch_pc[2])/g; s/(SWAP)/(fetch_pc[3])/g' \
	    $(EQCHECK_DIR)_bad/in/unchanged.v > $(EQCHECK_DIR)_bad/in/net.v
	! cmp -s $(EQCHECK_DIR)_bad/in/unchanged.v $(EQCHECK_DIR)_bad/in/net.v
	cd "$$(realpath $(EQCHECK_DIR)_bad)" && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -E 'Verdict|Found difference' eqcheck.log | head -3; \
	    test $$status -eq 1 && echo "eqcheck-bad: the swapped netlist was rejected"

.PHONY: equivalence equivalence-bad
