# Hand-off views of the block and their read-back checks, included by the Makefile

VIEWS_DIR := $(BUILD)/views
FINAL_DB := $(BUILD)/final/$(DESIGN).odb
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
SIGNOFF_RC := $(BUILD)/signoff/rc
SIGNOFF_DB := $(SIGNOFF_RC)/layout/final.odb
SPEF_DIR := $(SIGNOFF_RC)/parasitics
VIEWS_INPUTS := $(FINAL_DB) $(FINAL_GDS) $(SPEF_DIR)/SS.spef $(SPEF_DIR)/FF.spef
VIEWS_SCRIPTS := $(FLOW_LIB) flow/views.tcl flow/views_sdc.tcl constraints/views.sdc $(SDC_FILES)
VIEWS_ENV = FLOW_DIR=flow BUILD_DIR=$(BUILD) FINAL_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) SPEF_DIR=$(SPEF_DIR)

VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef _SS.lib _FF.lib .v _physical.v .gds _SS.spef _FF.spef _func.sdc _shift.sdc)

.PHONY: views update-views check-views check-views-fault

views: $(VIEWS)

# The views are built from the final database and the SPEF that the
# sign-off command's parasitics check extracted from it (make signoff runs
# that check first), never from a newer database: the recipe stops if the
# final database differs from the copy that was extracted. Make does not
# rebuild either input, because that would reroute the block.
$(VIEWS_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_INPUTS) $(SIGNOFF_DB); do \
	  test -s $$file || { echo "views: $$file is missing; the views need the final database and the parasitics of a sign-off run (make signoff)"; exit 1; }; \
	done
	@cmp -s $(FINAL_DB) $(SIGNOFF_DB) || { echo "views: $(FINAL_DB) is not the database that the last sign-off run extracted; run make signoff first"; exit 1; }
	@{ for file in $(VIEWS_SCRIPTS) $(VIEWS_INPUTS); do sha256sum < $$file; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call views_session,LOG,COMMAND)
define views_session
	@echo "views: $(VIEWS_DIR)/$(1).log"
	@$(VIEWS_ENV) $(2) > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -30 $(VIEWS_DIR)/$(1).log; exit 1; }
endef

# One OpenROAD session a corner; the slow one also writes the abstract and netlists
$(VIEWS_DIR)/$(DESIGN)_SS.lib: $(VIEWS_DIR)/inputs.sha256
	$(call views_session,SS,VIEWS_CORNER=SS SPEF_FILE=$(SPEF_DIR)/SS.spef VIEWS_SDC=constraints/views.sdc $(OPENROAD) flow/views.tcl)
	@grep '^model' $(VIEWS_DIR)/SS.log

$(VIEWS_DIR)/$(DESIGN)_FF.lib: $(VIEWS_DIR)/inputs.sha256
	$(call views_session,FF,VIEWS_CORNER=FF SPEF_FILE=$(SPEF_DIR)/FF.spef VIEWS_SDC=constraints/views.sdc $(OPENROAD) flow/views.tcl)
	@grep '^model' $(VIEWS_DIR)/FF.log

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v: $(VIEWS_DIR)/$(DESIGN)_SS.lib

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/inputs.sha256
	$(call views_session,$*,VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/inputs.sha256
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/inputs.sha256
	cp $(SPEF_DIR)/$*.spef $@

# The committed abstract and models, which sign-off compares with a new build
update-views: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/$(DESIGN)_FF.lib
	@mkdir -p views
	cp $^ views/

# Read-back checks. The pin and order checks read the committed views
# unless told otherwise, as in make check-views VIEWS_LEF=build/views/dpd_separator.lef.
# The model check reads the SS model built from the same database and
# SPEF as its flat timing. Whether the committed copy equals that build
# is sign-off's rebuilt check.
VIEWS_LEF ?= views/$(DESIGN).lef
VIEWS_LIB_SS ?= views/$(DESIGN)_SS.lib
VIEWS_LIB_FF ?= views/$(DESIGN)_FF.lib
VIEWS_MODEL ?= $(VIEWS_DIR)/$(DESIGN)_SS.lib
PIN_ORDER_DOC ?= doc/interface.rst
VIEWS_CHECKS ?= $(VIEWS_DIR)/checks
FLAT_PORTS := $(VIEWS_DIR)/checks/flat_ports.tsv
SLACK_TOLERANCE_PS ?= 10
STA := $(PIN) sta -no_init -no_splash -exit
CHECK_VIEWS_ENV = FLOW_DIR=flow BUILD_DIR=$(BUILD) FINAL_DB=$(FINAL_DB) VIEWS_LEF=$(VIEWS_LEF) \
  VIEWS_LIB_SS=$(VIEWS_LIB_SS) VIEWS_LIB_FF=$(VIEWS_LIB_FF) SLACK_TOLERANCE_PS=$(SLACK_TOLERANCE_PS)

.PHONY: check-views-pins check-views-model check-views-order

check-views: check-views-pins check-views-model check-views-order

# $(call views_check,NAME,COMMAND)
define views_check
	@mkdir -p $(VIEWS_CHECKS)
	@$(2) > $(VIEWS_CHECKS)/$(1).log 2>&1 || { grep -E '^FAIL|Error' $(VIEWS_CHECKS)/$(1).log | head -20; exit 1; }
	@grep -E 'passed$$' $(VIEWS_CHECKS)/$(1).log
endef

# Flat setup slack at each port: the final netlist with its SS parasitics
$(FLAT_PORTS): $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_SS.spef $(SDC_FILES) scripts/check_views.tcl
	@mkdir -p $(@D)
	@CHECK=flat NETLIST=$(VIEWS_DIR)/$(DESIGN).v SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_SS.spef PORT_SLACKS=$@.new $(CHECK_VIEWS_ENV) \
	  $(OPENROAD) scripts/check_views.tcl > $(@D)/flat.log 2>&1 || { grep -E '^FAIL|Error' $(@D)/flat.log; exit 1; }
	@mv $@.new $@

# The abstract and both models in an empty die, against the database
check-views-pins:
	$(call views_check,pins,CHECK=pins WRAPPER=$(VIEWS_CHECKS)/pins_top.v $(CHECK_VIEWS_ENV) $(OPENROAD) scripts/check_views.tcl)

# The SS model under the functional budgets, against flat timing
check-views-model: $(FLAT_PORTS) $(VIEWS_MODEL) $(VIEWS_DIR)/$(DESIGN).lef
	$(call views_check,model,CHECK=model PORT_SLACKS=$(FLAT_PORTS) WRAPPER=$(VIEWS_CHECKS)/wrapper.v \
	  $(CHECK_VIEWS_ENV) VIEWS_MODEL=$(VIEWS_MODEL) VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef $(STA) scripts/check_views.tcl)

# South pin order of the abstract, against the interface document
check-views-order:
	$(call views_check,pin_order,$(PYTHON) scripts/pin_order.py $(VIEWS_LEF) --doc $(PIN_ORDER_DOC))

# Each check must fail on a damaged copy and name the damage: clk moved
# to M6 in the abstract, 60 ps more setup on ref_valid in the SS model,
# and ref_data[3] and ref_data[4] swapped in the abstract
VIEWS_FAULTS := $(VIEWS_DIR)/checks/faults
check-views-fault: $(FLAT_PORTS) $(VIEWS_MODEL)
	@mkdir -p $(VIEWS_FAULTS)
	@sed '/^  PIN clk$$/,/^  END clk$$/ s/LAYER M4 ;/LAYER M6 ;/' $(VIEWS_LEF) > $(VIEWS_FAULTS)/clk_layer.lef
	@perl -0pe 's/(pin\("ref_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)/$$1 . ($$2 + 60)/se' \
	  $(VIEWS_MODEL) > $(VIEWS_FAULTS)/ref_valid_setup.lib
	@sed -e 's/ref_data\[3\]$$/ref_data[swap]/' -e 's/ref_data\[4\]$$/ref_data[3]/' -e 's/ref_data\[swap\]$$/ref_data[4]/' \
	  $(VIEWS_LEF) > $(VIEWS_FAULTS)/swapped_pins.lef
	@for entry in "clk_layer:pins:VIEWS_LEF:clk_layer.lef:clk.*M6" \
	  "ref_valid_setup:model:VIEWS_MODEL:ref_valid_setup.lib:port ref_valid:" \
	  "swapped_pins:order:VIEWS_LEF:swapped_pins.lef:position 4: the LEF has ref_data.4., the document ref_data.3."; do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; part=$${rest%%:*}; rest=$${rest#*:}; \
	  variable=$${rest%%:*}; rest=$${rest#*:}; copy=$(VIEWS_FAULTS)/$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(VIEWS_FAULTS)/$$fault.log; \
	  if cmp -s $$copy $(VIEWS_LEF) || cmp -s $$copy $(VIEWS_MODEL); then echo "$$fault: the damage changed nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-$$part $$variable=$$copy VIEWS_CHECKS=$(VIEWS_FAULTS)/$$fault > $$log 2>&1; then \
	    echo "$$fault: check-views-$$part passed a damaged copy"; exit 1; fi; \
	  found=$$(cat $(VIEWS_FAULTS)/$$fault/*.log | grep -m1 -E "^FAIL .*$$expected"); \
	  test -n "$$found" || { echo "$$fault: failed without naming the damage"; grep '^FAIL' $$log | head -5; exit 1; }; \
	  echo "$$fault: caught ($$found)"; \
	done
