THREADS ?= 2
FLOW_DIR ?= build/flow/core
CHECK_NETLIST := $(FLOW_DIR)/eco.v
CI_DIR ?= build/ci
SIGNOFF_CONFIG := signoff/core.toml

# inputs whose content is unchanged keep their old dates, so only real changes redo a stage
CONTENT_DATES := $(shell python3 scripts/restamp.py build/content_dates.json)

DESIGN ?= design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")

include tools/tools.mk
include scripts/views.mk
-include model/model.mk

.PHONY: all kit synth floorplan place cts route final views views-routed ci function early check-withdrawn check-withdrawn-bad \
        check-floorplan check-floorplan-bad layout-image signoff clean \
        check-flow check-flow-bad check-threads check-threads-bad check-current check-current-bad

all: views views-check

kit: build/kit/macros.list
synth: $(FLOW_DIR)/synth/core.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_timing.rpt

views: views-routed layout-image
views-routed: $(ROUTE_VIEWS) handoff-sdc $(FLOW_DIR)/eco_timing.rpt

# testbench, coverage and mutants through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 12 --out $(CI_DIR)/function

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(CI_DIR)/early

check-withdrawn: $(FLOW_DIR)/eco.gds
	scripts/check_withdrawn.sh build/kit $(FLOW_DIR)/synth/core.v $(FLOW_DIR)/place.def \
	    $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.v $(FLOW_DIR)/eco.lef $(FLOW_DIR)/eco.gds

check-withdrawn-bad:
	scripts/withdrawn_bad_input.sh $(CI_DIR)/withdrawn_bad

check-floorplan: $(FLOW_DIR)/place.odb
	STAGE=floorplan DEF=$(FLOW_DIR)/floorplan.def openroad -exit scripts/check_floorplan.tcl
	STAGE=place DEF=$(FLOW_DIR)/place.def openroad -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOW_DIR)/place.odb
	scripts/floorplan_bad_input.sh $(FLOW_DIR)/place.def $(CI_DIR)/floorplan_bad

layout-image: $(FLOW_DIR)/eco.gds $(FLOW_DIR)/congestion.png
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/place.def IMAGE=$(FLOW_DIR)/place.png openroad -exit scripts/layout_image.tcl
	python3 scripts/layout_units.py --def $(FLOW_DIR)/eco.def --lef-dir build/kit/lef --output $(FLOW_DIR)/eco.png

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/groute.odb scripts/congestion_image.py scripts/layout_units.py
	python3 scripts/congestion_image.py --def $(FLOW_DIR)/place.def --lef-dir build/kit/lef \
	    --report $(FLOW_DIR)/congestion_repair.rpt --output $@

# the README's picture, committed with the run that made it
doc/layout.png: $(FLOW_DIR)/eco.def scripts/layout_units.py
	python3 scripts/layout_units.py --def $(FLOW_DIR)/eco.def --lef-dir build/kit/lef --output $@

# the flow's own end checks on the signed layout: constraints, macros, supplies, routing and slack
# against signoff/pending
check-flow: $(FLOW_DIR)/eco.gds $(FLOW_DIR)/eco_slow.spef
	FLOW_DIR=$(FLOW_DIR) LAYOUT=eco openroad -exit scripts/check_flow.tcl

check-flow-bad: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_slow.spef
	scripts/check_flow_bad.sh $(FLOW_DIR) $(CI_DIR)/flow_bad

check-threads: $(FLOW_DIR)/synth/core.v
	scripts/check_threads.py --netlist $<

# each bad copy alone must be rejected
THREADS_BAD := $(CI_DIR)/threads_bad
check-threads-bad: $(FLOW_DIR)/synth/core.v
	rm -rf $(THREADS_BAD) && mkdir -p $(THREADS_BAD)
	sed 's/THREADS = 2/THREADS = 3/' rtl/core.sv > $(THREADS_BAD)/core.sv
	sed 's/^THREADS ?= 2/THREADS ?= 1/' Makefile > $(THREADS_BAD)/Makefile
	sed 's/^\( *output\) \[1:0\] fetch_ready;/\1 [2:0] fetch_ready;/' $< > $(THREADS_BAD)/core.v
	! scripts/check_threads.py --netlist $< --rtl $(THREADS_BAD)/core.sv
	! scripts/check_threads.py --netlist $< --make $(THREADS_BAD)/Makefile tools/tools.mk
	! scripts/check_threads.py --netlist $(THREADS_BAD)/core.v
	@echo "check-threads-bad: every bad copy was rejected"

# current density of the grid, from the sign-off run's current files
SIGNOFF_OUT ?= build/signoff/core
CURRENT_LEF := $(addprefix build/kit/lef/,sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef)

check-current:
	scripts/check_current.py --lef build/kit/lef/sg13g2_tech.lef --cell-lef $(CURRENT_LEF) \
	    --def $(FLOW_DIR)/eco.def $(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)

check-current-bad: build/kit/macros.list
	@mkdir -p $(CI_DIR)
	! scripts/check_current.py --lef build/kit/lef/sg13g2_tech.lef --def tests/cases/current/grid.def \
	    tests/cases/current/VDD.current.csv > $(CI_DIR)/current_bad.log
	cat $(CI_DIR)/current_bad.log
	grep -q '^FAIL Metal1: 2 segments, worst 1.364 of the limit' $(CI_DIR)/current_bad.log
	grep -q '^FAIL Via1: 2 segments, worst 1.250 of the limit' $(CI_DIR)/current_bad.log
	grep -q '^FAIL Metal2: 1 segments lie on no supply shape' $(CI_DIR)/current_bad.log

# the test command named in the README
ci: function place check-withdrawn check-withdrawn-bad check-floorplan check-floorplan-bad early \
    check-threads check-threads-bad check-current-bad final check-flow equivalence scan-shift scan-shift-bad \
    views-check views-check-bad ring-reset

# from a clean tree: the whole flow, the release run of the sign-off command, then the project's
# own checks on the same layout
signoff:
	rm -rf $(FLOW_DIR) build/kit $(VIEWS_DIR)
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT); verdict=$$?; \
	$(MAKE) -k -j 3 check-flow check-flow-bad equivalence equivalence-bad scan-shift scan-shift-bad check-threads check-current xcheck ring-reset \
	    check-withdrawn views-check views-check-bad; scripts=$$?; \
	echo "sign-off exit $$verdict, project checks exit $$scripts"; \
	test $$verdict -eq 0 -a $$scripts -eq 0

clean:
	rm -rf build/flow build/kit $(CI_DIR)
