# checks of the hand-off views against the routed layout, included by the Makefile after tools/tools.mk

# the layout that the views were written from, as a path without its extension (final or eco)
VIEWS_LAYOUT ?= $(FLOW_DIR)/eco
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_SDC ?= $(FLOW_DIR)/views_func.sdc
VIEW_CORNERS := slow typ fast
VIEWS_CASES := tests/cases/views

.PHONY: views-check views-check-bad views-check-lef views-check-liberty views-check-withdrawn

views-check: views-check-lef views-check-liberty views-check-withdrawn

views-check-lef: $(VIEWS_DIR)/core.lef $(VIEWS_LAYOUT).def flow/pin_order.cfg
	scripts/check_lef.py --lef $(VIEWS_DIR)/core.lef --def $(VIEWS_LAYOUT).def --pin-order flow/pin_order.cfg

# one STA session a corner on the routed DEF, because the router's database is not readable by OpenROAD
$(VIEWS_CHECK_DIR)/port_timing_%.txt: $(VIEWS_LAYOUT).def $(VIEWS_LAYOUT)_%.spef $(VIEWS_SDC) scripts/port_timing.tcl
	@mkdir -p $(@D)
	LAYOUT=$(VIEWS_LAYOUT).def CORNER=$* SDC=$(VIEWS_SDC) SPEF=$(VIEWS_LAYOUT)_$*.spef OUT=$@.part \
	    openroad -exit -threads 1 scripts/port_timing.tcl > $(@D)/port_timing_$*.log 2>&1 || (tail -20 $(@D)/port_timing_$*.log; false)
	mv $@.part $@

# the three sessions take about 15 minutes each, so they run side by side
views-check-liberty: $(VIEW_CORNERS:%=$(VIEWS_DIR)/core_%.lib)
	$(MAKE) -j 3 $(VIEW_CORNERS:%=$(VIEWS_CHECK_DIR)/port_timing_%.txt)
	status=0; for corner in $(VIEW_CORNERS); do \
	    scripts/check_liberty.py --liberty $(VIEWS_DIR)/core_$$corner.lib --measured $(VIEWS_CHECK_DIR)/port_timing_$$corner.txt \
	        --report $(VIEWS_CHECK_DIR)/liberty_$$corner.csv || status=1; \
	done; exit $$status

views-check-withdrawn: $(ROUTE_VIEWS)
	scripts/check_withdrawn.sh $(VIEWS_DIR)

# each bad input alone must be rejected
VIEWS_BAD := $(VIEWS_CHECK_DIR)/bad

# the bad Liberty is judged against the good run's slow measurement, which only the Liberty check
# writes, so two parallel jobs never write the same file
views-check-bad: | views-check-liberty
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	scripts/check_lef.py --lef $(VIEWS_CASES)/block.lef --def $(VIEWS_CASES)/block.def --pin-order $(VIEWS_CASES)/pin_order.cfg
	! scripts/check_lef.py --lef $(VIEWS_CASES)/bad.lef --def $(VIEWS_CASES)/block.def \
	    --pin-order $(VIEWS_CASES)/pin_order.cfg > $(VIEWS_BAD)/lef.log
	cat $(VIEWS_BAD)/lef.log
	grep -q '^FAIL outline: SIZE 100 BY 41' $(VIEWS_BAD)/lef.log
	grep -q '^FAIL pins: z is in the LEF' $(VIEWS_BAD)/lef.log
	grep -q '^FAIL direction: a is OUTPUT' $(VIEWS_BAD)/lef.log
	grep -q '^FAIL position: y Metal4' $(VIEWS_BAD)/lef.log
	grep -q '^FAIL side: b\[1\] touches no edge' $(VIEWS_BAD)/lef.log
	grep -q '^FAIL supply: VDD has shapes on' $(VIEWS_BAD)/lef.log
	grep -q '^FAIL obstruction: no obstruction on Metal3' $(VIEWS_BAD)/lef.log
	grep -q '^FAIL chip layers: obstruction on TopMetal2' $(VIEWS_BAD)/lef.log
	! scripts/check_lef.py --lef $(VIEWS_CASES)/block.lef --def $(VIEWS_CASES)/block.def \
	    --pin-order $(VIEWS_CASES)/bad_pin_order.cfg > $(VIEWS_BAD)/order.log
	grep -q '^FAIL order: north edge, position 0' $(VIEWS_BAD)/order.log
	scripts/liberty_bad_input.py $(VIEWS_DIR)/core_slow.lib $(VIEWS_BAD)/core_slow.lib
	! scripts/check_liberty.py --liberty $(VIEWS_BAD)/core_slow.lib --measured $(VIEWS_CHECK_DIR)/port_timing_slow.txt \
	    > $(VIEWS_BAD)/liberty.log
	cat $(VIEWS_BAD)/liberty.log
	grep -q '^FAIL agreement: bus_resp_valid setup' $(VIEWS_BAD)/liberty.log
	grep -q '^FAIL arcs: fetch_valid has a setup path to clk' $(VIEWS_BAD)/liberty.log
	grep -q '^FAIL clock: clk has no capacitance' $(VIEWS_BAD)/liberty.log
	head -c 100000 $(VIEWS_CHECK_DIR)/port_timing_slow.txt > $(VIEWS_BAD)/cut_short.txt
	! scripts/check_liberty.py --liberty $(VIEWS_DIR)/core_slow.lib --measured $(VIEWS_BAD)/cut_short.txt \
	    > $(VIEWS_BAD)/cut_short.log
	grep -q '^FAIL cannot read the inputs' $(VIEWS_BAD)/cut_short.log
	scripts/withdrawn_bad_input.sh $(VIEWS_BAD)/withdrawn
	@echo "views-check-bad: every bad input was rejected"
