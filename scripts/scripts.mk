# Our own measurements on the final layout, included by the Makefile

# Another stage's database can stand in, as in make own-checks CHECK_DB=build/place/dpd_separator.odb
CHECK_DB ?= $(BUILD)/final/$(DESIGN).odb
GATE_NETLIST ?= $(BUILD)/final/$(DESIGN).v
OWN_DIR := $(BUILD)/checks/own

# The final database has its tree. Elsewhere the scripts follow the database unless
# CLOCK_TREE is given, and SPEF_FILE, when given, replaces their own extraction.
ifeq ($(CHECK_DB),$(BUILD)/final/$(DESIGN).odb)
CLOCK_TREE ?= 1
endif
OWN_ENV = CHECK_DB=$(CHECK_DB) SDC_FILE=constraints/func.sdc CLOCK_TREE=$(CLOCK_TREE) SPEF_FILE=$(SPEF_FILE)

.PHONY: own-checks own-checks-fault stage-paths fanout-slack design-figures gate-sim gain-latency gain-latency-fault

own-checks: stage-paths fanout-slack design-figures gate-sim gain-latency

# $(call own_check,SCRIPT)
define own_check
	@mkdir -p $(OWN_DIR)
	@echo "$(1): $(OWN_DIR)/$(1).rpt"
	@$(OWN_ENV) REPORT=$(OWN_DIR)/$(1).rpt $(OPENROAD) scripts/$(1).tcl > $(OWN_DIR)/$(1).log 2>&1 \
	  || { grep -E '^FAIL|Error' $(OWN_DIR)/$(1).log | head -20; exit 1; }
	@grep -E 'passed$$' $(OWN_DIR)/$(1).log
endef

stage-paths:
	$(call own_check,stage_paths)

fanout-slack:
	$(call own_check,fanout_slack)

design-figures:
	$(call own_check,design_figures)

gate-sim:
	BUILD_DIR=$(BUILD)/gates $(PIN) tests/gates/run.sh $(GATE_NETLIST)

gain-latency:
	BUILD_DIR=$(OWN_DIR)/gain_latency THREADS=$(THREADS) $(PIN) scripts/gain_latency.sh $(GATE_NETLIST)

# The latency run must fail on a limit of 5 cycles, on the division flag seen two cycles
# late, on a netlist that lost the flag's register and on an accumulate with an extra register
LATENCY_FAULTS := "rtl:LATENCY_LIMIT=5:takes [0-9]+ cycles .* above 5$$" \
  "rtl:PROBE_DELAY=2:takes [0-9]+ cycles .* above 11$$" \
  "netlist:DAMAGE=probe:probe dividing: 0 registers" \
  "netlist:DAMAGE=loop:does not feed back to itself"
gain-latency-fault:
	@mkdir -p $(OWN_DIR)/faults
	@for entry in $(LATENCY_FAULTS); do \
	  runs=$${entry%%:*}; rest=$${entry#*:}; settings=$${rest%%:*}; expected=$${rest#*:}; \
	  name=latency_$$(echo $$settings | tr 'A-Z=' 'a-z_'); log=$(OWN_DIR)/faults/$$name.log; \
	  if env RUNS=$$runs $$settings BUILD_DIR=$(OWN_DIR)/faults/$$name THREADS=$(THREADS) \
	    $(PIN) scripts/gain_latency.sh $(GATE_NETLIST) > $$log 2>&1; then \
	    echo "gain_latency: passed with $$settings"; exit 1; fi; \
	  grep -q -E "^FAIL .*$$expected" $$log || { echo "gain_latency: failed without naming the damage"; grep '^FAIL' $$log | head -5; exit 1; }; \
	  echo "gain_latency with $$settings: caught ($$(grep -m1 -E "^FAIL .*$$expected" $$log))"; \
	done

# Each check must fail on a bad input and name it: a stage ceiling of 50 %, a fan-out
# limit of 1 for every register, an SLVT limit of 1 %, a clock spread limit of 1 ps, a
# test enable margin of 10 ns and a netlist whose s_axi_bvalid comes from a flop that no reset
# reaches
OWN_FAULTS := "stage_paths:STAGE_MAX=50:above 50 %" \
  "fanout_slack:FANOUT_LIMIT=1 SLACK_LIMIT=100000:more than 1, on a path" \
  "design_figures:SLVT_LIMIT=1:SLVT share .* more than 1 %" \
  "design_figures:SPREAD_LIMIT=1:clk spread .* more than 1 ps" \
  "design_figures:TEST_ENABLE_MARGIN=10000:scan_en setup slack .* less than 10000 ps"
own-checks-fault:
	@mkdir -p $(OWN_DIR)/faults
	@for entry in $(OWN_FAULTS); do \
	  script=$${entry%%:*}; rest=$${entry#*:}; settings=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(OWN_DIR)/faults/$$script.log; \
	  if env $(OWN_ENV) $$settings REPORT=$(OWN_DIR)/faults/$$script.rpt $(OPENROAD) scripts/$$script.tcl > $$log 2>&1; then \
	    echo "$$script: passed with $$settings"; exit 1; fi; \
	  grep -q -E "^FAIL .*$$expected" $$log || { echo "$$script: failed without naming the damage"; grep '^FAIL' $$log | head -5; exit 1; }; \
	  echo "$$script with $$settings: caught ($$(grep -m1 -E "^FAIL .*$$expected" $$log))"; \
	done
	@log=$(OWN_DIR)/faults/gates.log; \
	if DAMAGE_OUTPUT=s_axi_bvalid BUILD_DIR=$(OWN_DIR)/faults/gates $(PIN) tests/gates/run.sh $(GATE_NETLIST) > $$log 2>&1; then \
	  echo "gates: passed a damaged netlist"; exit 1; fi; \
	grep -q "s_axi_bvalid is x" $$log || { echo "gates: failed without naming the damage"; tail -5 $$log; exit 1; }; \
	echo "gates with s_axi_bvalid from an unreset flop: caught ($$(grep -m1 's_axi_bvalid is x' $$log))"
