# Tool bindings for the flow. Only this folder names the tools themselves.

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
OPENROAD ?= openroad
STA      ?= sta
VERILATOR ?= verilator
THREADS  ?= 4

# Settings of the router for the model writer
VIEWS_HOOK ?= tools/views_timing.tcl

# The router's repair of the routed layout
ROUTE_REPAIR_HOOK ?= tools/route_repair.tcl

# Synthesis
$(BUILD)/synth.sig: $(BUILD)/kit.sig $(RTL_FILES) constraints/flm_func.sdc constraints/flm_common.sdc \
		$(SDC_HELPER) tools/synth.tcl FORCE | $(BUILD)
	$(call sign,MATCH_ENTRIES=$(MATCH_ENTRIES) THREADS=$(THREADS))

$(BUILD)/synth.v: $(BUILD)/synth.sig
	$(SYNTH) tools/synth.tcl $(BUILD) $(MATCH_ENTRIES) $(THREADS) $(RTL_FILES) > $(BUILD)/synth.log 2>&1 \
		|| { tail -40 $(BUILD)/synth.log; rm -f $@; exit 1; }
	@grep -E "cells|area" $(BUILD)/synth.stat | head -5

# Equivalence of the synthesized netlist against the RTL
.PHONY: equiv
equiv: $(BUILD)/synth.v
	tools/equiv.sh $(BUILD)/synth.v $(BUILD)/synth_stages $(BUILD)/equiv $(THREADS) $(RTL_FILES)

# Equivalence of a configuration's final netlist (scan held off) against the RTL
.PHONY: equiv_final
equiv_final: $(BUILD_DIR)/6_final.odb
	tools/equiv.sh $(BUILD_DIR)/6_final.v $(BUILD)/synth_stages $(BUILD_DIR)/equiv_final $(THREADS) $(RTL_FILES)
