# Layout stages of the flm block, from the synthesized netlist to GDS.
# Included by the top Makefile after the tool settings, which give PNR,
# OPENROAD and THREADS.

BLOCK ?= flm
FLOW_SETTINGS := $(sort flow/flm/setup.tcl $(FLOW_SETUP))
FLOW_SETUP_FILES := $(FLOW_SETTINGS) flow/scripts/kit.tcl flow/scripts/load.tcl
FLOW_SDC := constraints/flm_func.sdc constraints/flm_common.sdc $(SDC_HELPER)
MODE_SDC := $(FLOW_SDC) constraints/flm_shift.sdc
FLOW_ENV = BUILD_DIR=$(BUILD_DIR) SYNTH_DIR=$(BUILD) THREADS=$(THREADS)
KLAYOUT ?= klayout

.PHONY: floorplan place scan cts route route_repair final gds layout_picture final_picture check_floorplan feed_points pin_table

floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
scan: $(BUILD_DIR)/3_scan.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
route_repair: $(BUILD_DIR)/5_repair.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
layout_picture: $(BUILD_DIR)/3_place.png
final_picture: $(BUILD_DIR)/6_final.png

# Signatures
# Each lists what its stage reads. The kit comes in with the synthesis
# signature, and the scan reports that the clock and final stages read
# come with the scan database, from the same run.
ifneq ($(BUILD_DIR),$(BUILD))
$(BUILD_DIR):
	mkdir -p $@
endif

$(BUILD_DIR)/2_floorplan.sig: $(BUILD)/synth.sig $(FLOW_SETUP_FILES) $(FLOW_SDC) flow/flm/floorplan.tcl $(PIN_TABLE) \
		flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/spares.tcl FORCE | $(BUILD_DIR)
	$(call sign,THREADS=$(THREADS))

$(BUILD_DIR)/3_place.sig: $(BUILD_DIR)/2_floorplan.sig $(FLOW_SETUP_FILES) $(FLOW_SDC) flow/scripts/place.tcl FORCE
	$(call sign,THREADS=$(THREADS))

$(BUILD_DIR)/3_scan.sig: $(BUILD_DIR)/3_place.sig $(FLOW_SETUP_FILES) $(FLOW_SDC) flow/scripts/scan_stitch.tcl FORCE
	$(call sign,THREADS=$(THREADS))

$(BUILD_DIR)/4_cts.sig: $(BUILD_DIR)/3_scan.sig $(FLOW_SETUP_FILES) $(MODE_SDC) flow/flm/clock.tcl \
		flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl flow/scripts/report.tcl FORCE
	$(call sign,THREADS=$(THREADS))

$(BUILD_DIR)/5_route.sig: $(BUILD_DIR)/4_cts.sig $(FLOW_SETUP_FILES) $(MODE_SDC) flow/scripts/route.tcl \
		flow/scripts/report.tcl FORCE
	$(call sign,THREADS=$(THREADS))

$(BUILD_DIR)/5_repair.sig: $(BUILD_DIR)/5_route.sig $(FLOW_SETUP_FILES) $(MODE_SDC) flow/scripts/route_repair.tcl flow/scripts/routed_eco.tcl \
		$(ROUTE_REPAIR_HOOK) flow/scripts/report.tcl FORCE
	$(call sign,THREADS=$(THREADS))

$(BUILD_DIR)/6_final.sig: $(BUILD_DIR)/5_repair.sig $(FLOW_SETUP_FILES) $(MODE_SDC) flow/scripts/finish.tcl \
		flow/scripts/report.tcl FORCE
	$(call sign,THREADS=$(THREADS))

$(BUILD_DIR)/6_final_gds.sig: $(BUILD_DIR)/6_final.sig flow/scripts/merge_gds.py FORCE
	$(call sign)

# Pin table of the compact derivative
# Its pins keep the grade's edges and their order along each edge, at places
# that follow its own outline and module slices.
pin_table:
	python3 flow/pin_table.py flow/flm/pins.txt flow/flm_compact/setup.tcl flow/flm_compact/pins.txt

# Stages
# A stage that fails removes its database, which may already be written,
# so that the next call runs it again.
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.sig $(BUILD)/synth.v
	$(FLOW_ENV) $(PNR) -threads $(THREADS) -exit flow/scripts/floorplan.tcl > $(BUILD_DIR)/2_floorplan.log 2>&1 \
		|| { tail -40 $(BUILD_DIR)/2_floorplan.log; rm -f $@; exit 1; }

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.sig $(BUILD_DIR)/2_floorplan.odb
	$(FLOW_ENV) $(PNR) -threads $(THREADS) -exit flow/scripts/place.tcl > $(BUILD_DIR)/3_place.log 2>&1 \
		|| { tail -40 $(BUILD_DIR)/3_place.log; rm -f $@; exit 1; }

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.sig $(BUILD_DIR)/3_place.odb
	$(FLOW_ENV) $(PNR) -threads $(THREADS) -exit flow/scripts/scan_stitch.tcl > $(BUILD_DIR)/3_scan.log 2>&1 \
		|| { tail -40 $(BUILD_DIR)/3_scan.log; rm -f $@; exit 1; }

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.sig $(BUILD_DIR)/3_scan.odb
	$(FLOW_ENV) $(PNR) -threads $(THREADS) -exit flow/scripts/cts.tcl > $(BUILD_DIR)/4_cts.log 2>&1 \
		|| { tail -40 $(BUILD_DIR)/4_cts.log; rm -f $@; exit 1; }

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.sig $(BUILD_DIR)/4_cts.odb
	$(FLOW_ENV) $(PNR) -threads $(THREADS) -exit flow/scripts/route.tcl > $(BUILD_DIR)/5_route.log 2>&1 \
		|| { tail -40 $(BUILD_DIR)/5_route.log; rm -f $@; exit 1; }

$(BUILD_DIR)/5_repair.odb: $(BUILD_DIR)/5_repair.sig $(BUILD_DIR)/5_route.odb
	$(FLOW_ENV) ROUTE_REPAIR_HOOK=$(ROUTE_REPAIR_HOOK) $(PNR) -threads $(THREADS) -exit flow/scripts/route_repair.tcl > $(BUILD_DIR)/5_repair.log 2>&1 \
		|| { tail -40 $(BUILD_DIR)/5_repair.log; rm -f $@; exit 1; }

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.sig $(BUILD_DIR)/5_repair.odb
	$(FLOW_ENV) $(PNR) -threads $(THREADS) -exit flow/scripts/finish.tcl > $(BUILD_DIR)/6_final.log 2>&1 \
		|| { tail -40 $(BUILD_DIR)/6_final.log; rm -f $@; exit 1; }

# The kit ships no layout for the fakeram and fakeregfile macros, so their
# cells stay empty in the GDS.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final_gds.sig $(BUILD_DIR)/6_final.odb
	$(KLAYOUT) -zz -r flow/scripts/merge_gds.py -rd def=$(BUILD_DIR)/6_final.def -rd out=$@ \
		-rd allow_empty='fakeram.*|fakeregfile.*' > $(BUILD_DIR)/6_final_gds.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/6_final_gds.log; rm -f $@; exit 1; }

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD_DIR)/$*.def LAYOUT_IMAGE=$@ \
		$(OPENROAD) -threads $(THREADS) -exit flow/scripts/picture.tcl > $(BUILD_DIR)/$*_picture.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/$*_picture.log; exit 1; }

# The final layout is checked too, where the spares must still stand as the
# floorplan fixed them.
check_floorplan: $(BUILD_DIR)/6_final.odb
	CHECK_DEF=$(BUILD_DIR)/2_floorplan.def $(OPENROAD) -threads $(THREADS) -exit -no_init flow/check_floorplan.tcl
	CHECK_DEF=$(BUILD_DIR)/3_place.def $(OPENROAD) -threads $(THREADS) -exit -no_init flow/check_floorplan.tcl
	CHECK_DEF=$(BUILD_DIR)/6_final.def $(OPENROAD) -threads $(THREADS) -exit -no_init flow/check_floorplan.tcl

# Revision field of the final layout. CASE=FILE edits the layout first
# (tests/cases/revision_*.tcl), which must fail.
.PHONY: check_revision
check_revision: $(BUILD_DIR)/6_final.odb
	CHECK_DEF=$(BUILD_DIR)/6_final.def $(if $(CASE),CHECK_CASE=$(CASE)) \
		$(OPENROAD) -threads $(THREADS) -exit -no_init flow/check_revision.tcl

# The drop analysis's feed points, printed as the [power] table of the
# sign-off configuration
feed_points: $(BUILD_DIR)/2_floorplan.odb flow/scripts/feed_points.tcl
	@$(FLOW_ENV) $(PNR) -threads 1 -exit flow/scripts/feed_points.tcl 2>&1 | sed -n '/^\[power\]/,$$p'

# Worst paths and hold cells of the final layout: setup at SS, then hold at
# FF with the hold cells by endpoint class, one session per corner. It reads
# the layout as built and never rebuilds it. CASE=FILE runs a bad input
# (tests/cases/closure_report_*.tcl), which must fail.
.PHONY: closure_report
closure_report:
	@mkdir -p $(BUILD_DIR)/reports; failed=0; for corner in ss ff; do \
	  report=$(BUILD_DIR)/reports/closure_$$corner$(if $(CASE),_case).txt; \
	  $(FLOW_ENV) REPORT_CORNER=$$corner REPORT_FILE=$$report $(if $(CASE),CHECK_CASE=$(CASE)) \
	    $(PNR) -threads $(THREADS) -exit flow/scripts/closure_report.tcl > $$report.log 2>&1 || failed=1; \
	  cat $$report; \
	  grep -q "^PASS closure report" $$report || failed=1; \
	done; exit $$failed

# Cell density of the floorplan's regions in one stage's layout
STAGE ?= 3_place
.PHONY: region_density
region_density:
	@$(FLOW_ENV) STAGE=$(STAGE) $(PNR) -threads 1 -exit flow/scripts/region_density.tcl 2>&1 | sed -n '/^region/,$$p'

# Setup budget of a final layout at the constraints' period, from the
# sign-off's SS parasitics: BUDGET_DIR=build folder of the layout,
# BUDGET_SPEF=its SS.spef, BUDGET_MARGIN=slack (ps) under which an endpoint
# is listed (flow/scripts/speed_budget.tcl).
BUDGET_MARGIN ?= 10
.PHONY: speed_budget
speed_budget:
	BUILD_DIR=$(BUDGET_DIR) SPEF=$(BUDGET_SPEF) MARGIN=$(BUDGET_MARGIN) THREADS=$(THREADS) REPORT_FILE=$(BUDGET_DIR)/reports/speed_budget.txt \
		$(PNR) -threads $(THREADS) -exit flow/scripts/speed_budget.tcl > $(BUDGET_DIR)/reports/speed_budget.log 2>&1 \
		|| { tail -20 $(BUDGET_DIR)/reports/speed_budget.log; exit 1; }
	@grep -q "^PASS speed budget" $(BUDGET_DIR)/reports/speed_budget.txt

# Functional D-pin checks of chosen synchronizer and scan flops under the
# scan_en case analysis, in both modes, setup at SS and hold at FF, from the
# sign-off's parasitics in CASE_SPEF_DIR (SS.spef, FF.spef). CASE=FILE runs
# a bad input (tests/cases/case_paths_*.tcl), which must fail.
.PHONY: case_paths
case_paths:
	@mkdir -p $(BUILD_DIR)/reports; failed=0; for mode in func shift; do for corner in ss ff; do \
	  report=$(BUILD_DIR)/reports/case_paths_$${mode}_$$corner$(if $(CASE),_case).txt; \
	  spef=$(CASE_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef; \
	  $(FLOW_ENV) REPORT_CORNER=$$corner REPORT_MODE=$$mode SPEF=$$spef REPORT_FILE=$$report \
	    $(if $(CASE),CHECK_CASE=$(CASE)) $(PNR) -threads $(THREADS) -exit flow/scripts/case_paths.tcl \
	    > $$report.log 2>&1 || failed=1; \
	  grep "^PASS\|^FAIL" $$report || { echo "FAIL no verdict in $$report"; failed=1; }; \
	done; done; exit $$failed
