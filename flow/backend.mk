# Back end: clock trees, routing, final views and GDS

ROUTE_TIMEOUT ?= 14400
ROUTE_OPENROAD := taskset -c $(CPUS) timeout $(ROUTE_TIMEOUT) openroad -no_init -exit

$(eval $(call stamp,cts,$(FLOW_LIB) flow/cts.tcl $(SDC_FILES) $(BUILD)/stitch/inputs.sha256,))
# ROUTE_SRAM_TAPS=1 chooses the SRAM taps again on the global route (trial10)
ROUTE_SRAM_TAPS ?= 0
export ROUTE_SRAM_TAPS
$(eval $(call stamp,route,$(FLOW_LIB) flow/route.tcl $(SDC_FILES) $(BUILD)/cts/inputs.sha256,SRAM_TAPS=$(ROUTE_SRAM_TAPS)))
$(eval $(call stamp,eco,$(FLOW_LIB) flow/eco.tcl flow/eco_apply.tcl $(SDC_FILES) $(BUILD)/route/inputs.sha256,))
$(eval $(call stamp,rebuffer,$(FLOW_LIB) flow/extract.tcl flow/rebuffer.tcl $(SDC_FILES) $(BUILD)/eco/inputs.sha256,))
$(eval $(call stamp,final,$(FLOW_LIB) flow/final.tcl flow/stream_gds.py $(BUILD)/rebuffer/inputs.sha256,))

.PHONY: cts route eco rebuffer final layout

cts: $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256 $(BUILD)/stitch/$(DESIGN).odb
	$(call run,cts,SDC_FILE=constraints/func.sdc $(OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/cts/cts.rpt

# Detailed routing alone can take longer than the other stages' time-out
route: $(BUILD)/route/$(DESIGN).odb
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256 $(BUILD)/cts/$(DESIGN).odb
	$(call run,route,SDC_FILE=constraints/func.sdc $(ROUTE_OPENROAD) flow/route.tcl)
	@cat $(BUILD)/route/route.rpt

# Repair on extracted parasitics with incremental routing
eco: $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256 $(BUILD)/route/$(DESIGN).odb
	$(call run,eco,SDC_FILE=constraints/func.sdc $(ROUTE_OPENROAD) flow/eco.tcl)
	@STAGE_DIR=$(BUILD)/eco SDC_FILE=constraints/func.sdc $(ROUTE_OPENROAD) flow/eco_apply.tcl > $(BUILD)/eco/eco_apply.log 2>&1 || { tail -20 $(BUILD)/eco/eco_apply.log; exit 1; }
	@cat $(BUILD)/eco/eco.rpt $(BUILD)/eco/eco_cells.rpt

# Buffers on the long wires of the setup paths that the ECO left, routed
# incrementally and timed on a new extraction
rebuffer: $(BUILD)/rebuffer/$(DESIGN).odb
$(BUILD)/rebuffer/$(DESIGN).odb: $(BUILD)/rebuffer/inputs.sha256 $(BUILD)/eco/$(DESIGN).odb
	@STAGE_DIR=$(BUILD)/rebuffer EXTRACT_STAGE=eco EXTRACT_NAME=before $(OPENROAD) flow/extract.tcl > $(BUILD)/rebuffer/extract.log 2>&1 || { tail -20 $(BUILD)/rebuffer/extract.log; exit 1; }
	$(call run,rebuffer,SDC_FILE=constraints/func.sdc $(ROUTE_OPENROAD) flow/rebuffer.tcl)
	@cat $(BUILD)/rebuffer/rebuffer.rpt

final: $(BUILD)/final/$(DESIGN).gds
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha256 $(BUILD)/rebuffer/$(DESIGN).odb
	$(call run,final,PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/final.tcl)
	@tail -1 $(BUILD)/final/final.log

# The final stage writes its database, DEF and netlist ahead of the GDS
$(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).gds

layout: final
