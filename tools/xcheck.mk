XCHECK_RTL_DIR ?= rtl
XCHECK_OUT ?= build/xcheck
XCHECK_RTL ?= $(XCHECK_RTL_DIR)/core_pkg.sv \
              $(filter-out %/core_pkg.sv,$(wildcard $(XCHECK_RTL_DIR)/*_pkg.sv)) \
              $(filter-out %_pkg.sv,$(wildcard $(XCHECK_RTL_DIR)/*.sv))

XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS := \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_OUT)
	poppy sim +define+FUNCTIONAL -nospecify --threads 4 --top xcheck_tb \
	  $(addprefix -v ,$(XCHECK_MODELS)) $(XCHECK_RTL) tb/xcheck_tb.sv \
	  > $(XCHECK_OUT)/xcheck.log 2>&1; \
	  status=$$?; grep -E '^xcheck|XCHECK|rror' $(XCHECK_OUT)/xcheck.log; exit $$status
