# scan shift simulation of the last netlist of the flow, included by the Makefile

SIM_TOOL ?= poppy
CHECK_NETLIST ?= $(FLOW_DIR)/place.v
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.rpt
SCAN_SHIFT_DIR ?= build/checks/scan_shift
SCAN_SHIFT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SHIFT_MODELS := \
    $(SCAN_SHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(SCAN_SHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

$(FLOW_DIR)/scan_chains.rpt: $(FLOW_DIR)/place.odb

# chain lengths come from the stitching report, one plusarg a chain
define scan_shift_run
	$(SIM_TOOL) sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads 4 --top scan_shift_tb \
	    $(addprefix -v ,$(SCAN_SHIFT_MODELS)) $(1) tb/scan_shift_tb.sv \
	    $$(awk '$$1 == "chain" {printf "+chain%d=%d ", $$2, $$4}' $(CHECK_CHAINS)) > $(2) 2>&1
endef

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(SCAN_SHIFT_DIR)
	@flops=$$(grep -c '^ *sg13g2_sdf' $(CHECK_NETLIST)); \
	    chained=$$(awk '$$1 == "chain" {sum += $$4} END {print sum}' $(CHECK_CHAINS)); \
	    echo "scan_shift: $$flops scan flops in the netlist, $$chained on chains"; test "$$flops" -eq "$$chained"
	$(call scan_shift_run,$(CHECK_NETLIST),$(SCAN_SHIFT_DIR)/shift.log); \
	    status=$$?; grep '^scan_shift' $(SCAN_SHIFT_DIR)/shift.log; exit $$status

# chain 3 fed from scan_in[4] must fail on chain 3 alone
scan-shift-bad: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(SCAN_SHIFT_DIR)
	sed 's/(scan_in\[3\])/(scan_in[4])/g' $(CHECK_NETLIST) > $(SCAN_SHIFT_DIR)/bad.v
	! cmp -s $(CHECK_NETLIST) $(SCAN_SHIFT_DIR)/bad.v
	! $(call scan_shift_run,$(SCAN_SHIFT_DIR)/bad.v,$(SCAN_SHIFT_DIR)/bad.log)
	grep '^scan_shift' $(SCAN_SHIFT_DIR)/bad.log
	grep -q 'chain 3 length [0-9]*: [0-9]* bits compared, [1-9][0-9]* wrong' $(SCAN_SHIFT_DIR)/bad.log
	! grep 'chain [0-9]* length' $(SCAN_SHIFT_DIR)/bad.log | grep -v 'chain 3 ' | grep -qv ' 0 wrong'
	@echo "scan-shift-bad: the miswired chain was rejected"

.PHONY: scan-shift scan-shift-bad
