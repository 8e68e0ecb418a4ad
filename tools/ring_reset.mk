RING_RESET_RTL_DIR ?= rtl
RING_RESET_OUT ?= build/ring_reset
RING_RESET_RTL ?= $(RING_RESET_RTL_DIR)/core_pkg.sv \
                  $(filter-out %/core_pkg.sv,$(wildcard $(RING_RESET_RTL_DIR)/*_pkg.sv)) \
                  $(filter-out %_pkg.sv,$(wildcard $(RING_RESET_RTL_DIR)/*.sv))

RING_RESET_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RING_RESET_MODELS := \
  $(RING_RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(RING_RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(RING_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(RING_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(RING_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(RING_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(RING_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: ring-reset
ring-reset:
	mkdir -p $(RING_RESET_OUT)
	poppy sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads 2 --top ring_reset_tb \
	  $(addprefix -v ,$(RING_RESET_MODELS)) $(RING_RESET_RTL) tb/check.sv tb/ring_master.sv tb/ring_reset_tb.sv \
	  > $(RING_RESET_OUT)/ring_reset.log 2>&1; \
	  status=$$?; grep -E '^ring_reset|RING RESET|rror' $(RING_RESET_OUT)/ring_reset.log; exit $$status
