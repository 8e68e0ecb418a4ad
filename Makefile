THREADS ?= 2
FLOW_DIR ?= build/flow/core
CI_DIR ?= build/ci
SIGNOFF_CONFIG := signoff/core.toml

# inputs whose content is unchanged keep their old dates, so only real changes redo a stage
CONTENT_DATES := $(shell python3 scripts/restamp.py build/content_dates.json)

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include tools/tools.mk
include tools/route.mk
include tools/xcheck.mk
-include tools/eqcheck.mk
-include tools/scan_shift.mk
-include model/model.mk

.PHONY: all kit synth floorplan place cts route final views ci function early check-withdrawn check-withdrawn-bad \
        check-floorplan check-floorplan-bad layout-image signoff clean

all: views

kit: build/kit/macros.list
synth: $(FLOW_DIR)/synth/core.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.gds

views: $(ROUTE_VIEWS) layout-image

# testbench, coverage and mutants through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/function

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(CI_DIR)/early

check-withdrawn: $(FLOW_DIR)/place.odb
	scripts/check_withdrawn.sh build/kit $(FLOW_DIR)/synth/core.v $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def

check-withdrawn-bad:
	scripts/withdrawn_bad_input.sh $(CI_DIR)/withdrawn_bad

check-floorplan: $(FLOW_DIR)/place.odb
	STAGE=floorplan DEF=$(FLOW_DIR)/floorplan.def openroad -exit scripts/check_floorplan.tcl
	STAGE=place DEF=$(FLOW_DIR)/place.def openroad -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOW_DIR)/place.odb
	scripts/floorplan_bad_input.sh $(FLOW_DIR)/place.def $(CI_DIR)/floorplan_bad

layout-image: $(FLOW_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/place.def IMAGE=$(FLOW_DIR)/place.png openroad -exit scripts/layout_image.tcl

# the test command named in the README
ci: function place check-withdrawn check-withdrawn-bad check-floorplan check-floorplan-bad early

signoff:
	rm -rf build/flow build/kit
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/kit $(CI_DIR)
