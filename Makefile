# dpd_separator: implementation flow

DESIGN := dpd_separator
DESIGN_JSON ?= design.json
LANES ?= 2
PLACE_DENSITY ?= 0.60
# full: setup repair and a global-route estimate at placement; ci: neither
PLACE_EFFORT ?= full

# Machine share: threads per tool and the cores they are pinned to
THREADS ?= 6
CPUS ?= 8-13
STAGE_TIMEOUT ?= 3600

BUILD := build
PYTHON ?= python3
PIN := taskset -c $(CPUS) timeout $(STAGE_TIMEOUT)
OPENROAD := $(PIN) openroad -no_init -exit
YOSYS := $(PIN) yosys

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CLOCK_PERIOD_PS := $(shell $(PYTHON) -c 'import json; print(round(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"] * 1000, 3))')

export FLOW_DIR := flow
export BUILD_DIR := $(BUILD)
export THREADS LANES PLACE_DENSITY PLACE_EFFORT CLOCK_PERIOD_PS

FLOW_LIB := flow/setup.tcl flow/lib.tcl
SDC_FILES := constraints/common.sdc constraints/func.sdc constraints/shift.sdc

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place ci-flow check-flow check-flow-fault check-floorplan check-floorplan-fault early clean-flow FORCE

all: place

# Stage inputs by content. Each stage's stamp holds a hash of its
# scripts, its settings and the stamp of the stage before, and is
# rewritten only when that hash changes, so file dates never matter. Only
# contents count, not paths, so a build folder can move.
# $(call stamp,STAGE,FILES,SETTINGS)
define stamp
$(BUILD)/$(1)/inputs.sha256: FORCE $(filter %/inputs.sha256,$(2))
	@mkdir -p $$(@D)
	@{ for file in $(2); do sha256sum < $$$$file; done; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis reads the file list and the period from design.json, not its bench entries
$(eval $(call stamp,synth,flow/setup.tcl flow/synth.tcl $(RTL_FILES),LANES=$(LANES) PERIOD=$(CLOCK_PERIOD_PS) FILES=$(RTL_FILES)))
$(eval $(call stamp,floorplan,$(FLOW_LIB) flow/floorplan.tcl $(BUILD)/synth/inputs.sha256,))
$(eval $(call stamp,pdn,$(FLOW_LIB) flow/pdn.tcl $(BUILD)/floorplan/inputs.sha256,))
$(eval $(call stamp,scan,$(FLOW_LIB) flow/scan.tcl $(BUILD)/pdn/inputs.sha256,))
$(eval $(call stamp,place,$(FLOW_LIB) flow/place.tcl $(SDC_FILES) $(BUILD)/scan/inputs.sha256,DENSITY=$(PLACE_DENSITY) EFFORT=$(PLACE_EFFORT)))

# Run one stage with its log; on failure show the log's end
# $(call run,STAGE,COMMAND)
define run
	@echo "$(1): $(BUILD)/$(1)/$(1).log"
	@STAGE_DIR=$(BUILD)/$(1) $(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

synth: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(call run,synth,RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256 $(BUILD)/synth/$(DESIGN).v
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

pdn: $(BUILD)/pdn/$(DESIGN).odb
$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha256 $(BUILD)/floorplan/$(DESIGN).odb
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

scan: $(BUILD)/scan/$(DESIGN).odb
$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha256 $(BUILD)/pdn/$(DESIGN).odb
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

place: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256 $(BUILD)/scan/$(DESIGN).odb
	$(call run,place,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/place/place.rpt

# CI: the flow through placement, then the tools' own checks on it
ci-flow: place check-flow check-floorplan

check-flow: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks
	CHECK_DB=$< SDC_FILE=constraints/func.sdc ENDPOINTS=fail $(OPENROAD) flow/check_flow.tcl > $(BUILD)/checks/flow_func.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(BUILD)/checks/flow_func.log; exit 1; }
	CHECK_DB=$< SDC_FILE=constraints/shift.sdc ENDPOINTS=note $(OPENROAD) flow/check_flow.tcl > $(BUILD)/checks/flow_shift.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(BUILD)/checks/flow_shift.log; exit 1; }
	@grep -h -E '^note|passed' $(BUILD)/checks/flow_func.log $(BUILD)/checks/flow_shift.log

# The flow checks must fail on a name that matches nothing, an output
# left without a budget, a cell over a macro and a cell off the supply
check-flow-fault: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks/faults
	@cp constraints/common.sdc $(BUILD)/checks/faults/
	@{ cat constraints/func.sdc; echo 'set_input_delay 0 -clock clk [get_ports no_such_port]'; } > $(BUILD)/checks/faults/unmatched.sdc
	@grep -v 'set_output_delay.*stream_outputs' constraints/func.sdc > $(BUILD)/checks/faults/unconstrained.sdc
	@for entry in unmatched.sdc:no_such_port unconstrained.sdc:unconstrained.endpoint; do \
	  sdc=$${entry%%:*}; expected=$${entry#*:}; log=$(BUILD)/checks/faults/$$sdc.log; \
	  if CHECK_DB=$< SDC_FILE=$(BUILD)/checks/faults/$$sdc ENDPOINTS=fail $(OPENROAD) flow/check_flow.tcl > $$log 2>&1; then \
	    echo "$$sdc: check_flow passed a damaged SDC"; exit 1; fi; \
	  grep -q -E "^FAIL .*$$expected" $$log || { echo "$$sdc: failed without naming the damage"; grep '^FAIL' $$log; exit 1; }; \
	  echo "$$sdc: caught ($$(grep -m1 '^FAIL' $$log))"; \
	done
	@for entry in overlapping_cell:placement unpowered_cell:on.no.supply.net; do \
	  fault=$${entry%%:*}; expected=$${entry#*:}; log=$(BUILD)/checks/faults/$$fault.log; \
	  CHECK_DB=$< FAULT=$$fault FAULT_DB=$(BUILD)/checks/faults/$$fault.odb $(OPENROAD) flow/damage.tcl > $$log 2>&1 \
	    || { echo "$$fault: damage script failed"; tail -5 $$log; exit 1; }; \
	  if CHECK_DB=$(BUILD)/checks/faults/$$fault.odb SDC_FILE=constraints/func.sdc ENDPOINTS=fail \
	    $(OPENROAD) flow/check_flow.tcl >> $$log 2>&1; then \
	    echo "$$fault: check_flow passed a damaged database"; exit 1; fi; \
	  grep -q -E "^FAIL .*$$expected" $$log || { echo "$$fault: failed without naming the damage"; grep '^FAIL' $$log; exit 1; }; \
	  echo "$$fault: caught ($$(grep -m1 '^FAIL' $$log))"; \
	done

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks
	CHECK_DB=$< SYNTH_REPORT=$(BUILD)/synth/synth_stat.rpt $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/checks/floorplan.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(BUILD)/checks/floorplan.log; exit 1; }
	@grep -E '^utilization|passed' $(BUILD)/checks/floorplan.log

# The floorplan check must fail on each damaged copy, naming the damage
FLOORPLAN_FAULTS := north_pin:not.on.the.south pin_order:south.pin.order lost_blockage:hard.placement.blockage \
  flipped_sram:do.not.face plain_flop:not.a.scan.flop cell_in_channel:in.the.matrix.channel
check-floorplan-fault: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks/faults
	@for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; expected=$${entry#*:}; log=$(BUILD)/checks/faults/$$fault.log; \
	  CHECK_DB=$< FAULT=$$fault FAULT_DB=$(BUILD)/checks/faults/$$fault.odb $(OPENROAD) flow/damage.tcl > $$log 2>&1 \
	    || { echo "$$fault: damage script failed"; tail -5 $$log; exit 1; }; \
	  if CHECK_DB=$(BUILD)/checks/faults/$$fault.odb SYNTH_REPORT=$(BUILD)/synth/synth_stat.rpt \
	    $(OPENROAD) flow/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "$$fault: check_floorplan passed a damaged database"; exit 1; fi; \
	  grep -q -E "^FAIL .*$$expected" $$log || { echo "$$fault: failed without naming the damage"; grep '^FAIL' $$log; exit 1; }; \
	  echo "$$fault: caught ($$(grep -m1 '^FAIL' $$log))"; \
	done

# Sign-off's constraint and tap checks on the placed database
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $<

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/stitch \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/rebuffer $(BUILD)/final $(BUILD)/checks $(BUILD)/scan_shift $(BUILD)/gates

FORCE:

# Tests: the README's test command is 'make ci'
.PHONY: ci ci-tests ci-bench ci-layout model unit-test bench-check picture route-picture

model:
	$(PYTHON) -m pytest -q model/

unit-test:
	THREADS=$(THREADS) BUILD_DIR=$(BUILD)/periphery tests/periphery/run.sh
	THREADS=$(THREADS) BUILD_DIR=$(BUILD)/engine tests/engine/run.sh

bench-check:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/bench

# CI parts and their cores
CI_FLOW_CPUS ?= 0-7
CI_BENCH_CPUS ?= 8-12
CI_TESTS_CPUS ?= 13-14

ci:
	@$(MAKE) --no-print-directory -j 3 -k --output-sync=line ci-tests ci-bench ci-layout

# Each part is a make of its own, pinned to its cores with a thread per core.
# Its log goes to $(BUILD)/ci, and a part that fails shows the log's end.
# $(call ci_part,NAME,CORES,MAKE ARGUMENTS)
define ci_part
	@mkdir -p $(BUILD)/ci
	@echo "$(1): cores $(2), log $(BUILD)/ci/$(1).log"
	@start=$$(date +%s); \
	if taskset -c $(2) $(MAKE) --no-print-directory CPUS=$(2) THREADS=$$(taskset -c $(2) nproc) $(3) \
	    > $(BUILD)/ci/$(1).log 2>&1; then \
	  echo "$(1): passed in $$(($$(date +%s) - start)) s"; \
	else \
	  echo "$(1): FAILED after $$(($$(date +%s) - start)) s, the end of $(BUILD)/ci/$(1).log:"; \
	  tail -40 $(BUILD)/ci/$(1).log; \
	  exit 1; \
	fi
endef

ci-tests:
	$(call ci_part,tests,$(CI_TESTS_CPUS),-j 1 -k model unit-test)

ci-bench:
	$(call ci_part,bench,$(CI_BENCH_CPUS),-j 1 bench-check)

# The checks of the placed database share the flow's cores. They run from
# the flow's own make because every make that needs the database rewrites
# the stage stamps, and two doing so at once could race.
ci-layout:
	$(call ci_part,flow,$(CI_FLOW_CPUS),-j 5 -k --output-sync=target ci-flow check-flow-fault check-floorplan-fault early)

# Small picture of the placed layout for the README
picture: $(BUILD)/place/$(DESIGN).odb
	PICTURE_DB=$< PICTURE_RECTS=$(BUILD)/place/rects.txt $(OPENROAD) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	$(PYTHON) flow/picture.py $(BUILD)/place/rects.txt $(BUILD)/place/place_layout.png

# Picture of the routed layout for the README
route-picture: $(BUILD)/final/$(DESIGN).gds
	$(PIN) $(PYTHON_EXE) flow/layout_picture.py $< $(FLOW_HOME)/platforms/asap7/lef $(BUILD)/final/route_layout.png

# Full sign-off, outside CI: every stage to GDS, the hand-off views from
# the sign-off command's own extraction with their read-back checks, the
# command in both modes at every corner with its figures recorded in
# runs/signoff.csv, then the project's own checks. The views come first
# so that the command's rebuilt check compares them with the committed
# ones. Every part runs; the target fails if any of them failed.
.PHONY: signoff
signoff: final
	@status=0; \
	signoff run signoff/$(DESIGN).toml --only parasitics -j $(THREADS) --out $(SIGNOFF_RC) || status=1; \
	$(MAKE) --no-print-directory -k views check-views check-views-fault || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-fault gain-latency-fault check-scan check-scan-fault || status=1; \
	exit $$status

# Scan chains, back end and the own checks on the final layout
include flow/stitch.mk
include flow/backend.mk
include scripts/scripts.mk
include flow/views.mk
