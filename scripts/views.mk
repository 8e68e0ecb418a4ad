# checks of the hand-off views against the routed layout, included by the Makefile after tools/tools.mk

# the layout that the views were written from, as a path without its extension (final or eco)
VIEWS_LAYOUT ?= $(FLOW_DIR)/eco
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_SDC ?= $(FLOW_DIR)/views_func.sdc
VIEW_CORNERS := slow typ fast
VIEWS_CASES := tests/cases/views

.PHONY: views-check views-check-bad views-check-lef views-check-liberty views-check-withdrawn views-check-sdc handoff-sdc

views-check: views-check-lef views-check-liberty views-check-withdrawn views-check-sdc

# hand-off SDC by mode and corner: the constraints with the clock references that they take from
# the sign-off command's procedures resolved on the routed layout, one timing session each. The
# reference is the register clock pin whose arrival is the mean, which differs by corner.
SDC_MODES := func shift
SDC_DIR := $(VIEWS_CHECK_DIR)/sdc
HANDOFF_SDC := $(foreach mode,$(SDC_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/core_$(mode)_%.sdc))

# sessions: constraints_MODE_CORNER.txt on the block's constraints, handoff_MODE_CORNER.txt on the view
define sdc_sessions
$(SDC_DIR)/constraints_$(1)_$(2).txt: constraints/$(1).sdc $(VIEWS_LAYOUT).def $(VIEWS_LAYOUT)_$(2).spef scripts/sdc_session.tcl
	@mkdir -p $$(@D)
	LAYOUT=$(VIEWS_LAYOUT).def CORNER=$(2) SDC=constraints/$(1).sdc SPEF=$(VIEWS_LAYOUT)_$(2).spef OUT=$$@.part \
	    openroad -exit -threads 3 scripts/sdc_session.tcl > $$(@:.txt=.log) 2>&1 || (tail -20 $$(@:.txt=.log); false)
	mv $$@.part $$@
$(VIEWS_DIR)/core_$(1)_$(2).sdc: $(SDC_DIR)/constraints_$(1)_$(2).txt constraints/$(1).sdc scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	scripts/handoff_sdc.py write --sdc constraints/$(1).sdc --session $$< --out $$@
$(SDC_DIR)/handoff_$(1)_$(2).txt: $(VIEWS_DIR)/core_$(1)_$(2).sdc $(VIEWS_LAYOUT).def $(VIEWS_LAYOUT)_$(2).spef scripts/sdc_session.tcl
	@mkdir -p $$(@D)
	LAYOUT=$(VIEWS_LAYOUT).def CORNER=$(2) SDC=$$< SPEF=$(VIEWS_LAYOUT)_$(2).spef OUT=$$@.part \
	    openroad -exit -threads 3 scripts/sdc_session.tcl > $$(@:.txt=.log) 2>&1 || (tail -20 $$(@:.txt=.log); false)
	mv $$@.part $$@
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_sessions,$(mode),$(corner)))))

# the sessions take three to five minutes each, four side by side
handoff-sdc:
	$(MAKE) -j 4 $(HANDOFF_SDC)

views-check-sdc: handoff-sdc
	$(MAKE) -j 4 $(foreach mode,$(SDC_MODES),$(VIEW_CORNERS:%=$(SDC_DIR)/handoff_$(mode)_%.txt))
	status=0; for mode in $(SDC_MODES); do for corner in $(VIEW_CORNERS); do \
	    scripts/handoff_sdc.py check --sdc $(VIEWS_DIR)/core_$${mode}_$$corner.sdc \
	        --original $(SDC_DIR)/constraints_$${mode}_$$corner.txt \
	        --handoff $(SDC_DIR)/handoff_$${mode}_$$corner.txt || status=1; \
	done; done; exit $$status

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
views-check-bad: | views-check-liberty views-check-sdc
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
	! scripts/handoff_sdc.py check --sdc constraints/func.sdc --original $(SDC_DIR)/constraints_func_slow.txt \
	    --handoff $(SDC_DIR)/handoff_func_slow.txt > $(VIEWS_BAD)/sdc_source.log
	cat $(VIEWS_BAD)/sdc_source.log
	grep -q '^FAIL self-contained: line [0-9]* needs the sign-off' $(VIEWS_BAD)/sdc_source.log
	LAYOUT=$(VIEWS_LAYOUT).def CORNER=typ SDC=$(VIEWS_DIR)/core_func_slow.sdc SPEF=$(VIEWS_LAYOUT)_typ.spef \
	    OUT=$(VIEWS_BAD)/slow_sdc_at_typ.txt openroad -exit -threads 3 scripts/sdc_session.tcl > $(VIEWS_BAD)/slow_sdc_at_typ.log 2>&1
	! scripts/handoff_sdc.py check --sdc $(VIEWS_DIR)/core_func_slow.sdc --original $(SDC_DIR)/constraints_func_typ.txt \
	    --handoff $(VIEWS_BAD)/slow_sdc_at_typ.txt > $(VIEWS_BAD)/sdc_corner.log
	head -3 $(VIEWS_BAD)/sdc_corner.log
	grep -q '^FAIL slack: [a-z_]*\(\[[0-9]*\]\)\? setup at typ' $(VIEWS_BAD)/sdc_corner.log
	grep -v '^end' $(SDC_DIR)/handoff_func_slow.txt > $(VIEWS_BAD)/sdc_cut_short.txt
	! scripts/handoff_sdc.py check --sdc $(VIEWS_DIR)/core_func_slow.sdc --original $(SDC_DIR)/constraints_func_slow.txt \
	    --handoff $(VIEWS_BAD)/sdc_cut_short.txt > $(VIEWS_BAD)/sdc_cut_short.log
	grep -q '^FAIL cannot read the inputs: .*cut short' $(VIEWS_BAD)/sdc_cut_short.log
	! scripts/handoff_sdc.py write --sdc constraints/shift.sdc --session $(SDC_DIR)/constraints_func_slow.txt \
	    --out $(VIEWS_BAD)/core_shift_slow.sdc > $(VIEWS_BAD)/sdc_mode.log
	grep -q '^FAIL session: .* was run on constraints/func.sdc, not on constraints/shift.sdc' $(VIEWS_BAD)/sdc_mode.log
	test ! -e $(VIEWS_BAD)/core_shift_slow.sdc
	@echo "views-check-bad: every bad input was rejected"
