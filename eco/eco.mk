# Metal-only trial on a copy of the routed layout, with its sign-off run.
# Included by the top Makefile after the flow.

METAL_DIR ?= $(BUILD_DIR)_metal$(if $(CASE),_case)
METAL_SIGNOFF ?= build/signoff/metal_trial$(if $(CASE),_case)
METAL_CHECKS := frozen,routing
ifdef CASE
METAL_CHECKS := frozen
endif

.PHONY: metal_trial metal_trial_signoff metal_trial_revision

metal_trial: $(METAL_DIR)/6_final.gds

# CASE=FILE edits the copy once more before it is routed
# (tests/cases/metal_trial_*.tcl), and sign-off's frozen check must fail.
$(METAL_DIR)/6_final.odb: $(BUILD_DIR)/6_final.odb eco/routed_start.tcl eco/metal_trial.tcl $(CASE)
	mkdir -p $(METAL_DIR)
	$(FLOW_ENV) ECO_DIR=$(METAL_DIR) $(if $(CASE),ECO_CASE=$(CASE)) \
		$(PNR) -threads $(THREADS) -exit eco/metal_trial.tcl > $(METAL_DIR)/metal_trial.log 2>&1 \
		|| { tail -40 $(METAL_DIR)/metal_trial.log; rm -f $@; exit 1; }
	@cat $(METAL_DIR)/reports/metal_trial.txt

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.odb flow/scripts/merge_gds.py
	$(KLAYOUT) -zz -r flow/scripts/merge_gds.py -rd def=$(METAL_DIR)/6_final.def -rd out=$@ \
		-rd allow_empty='fakeram.*|fakeregfile.*' > $(METAL_DIR)/6_final_gds.log 2>&1 \
		|| { tail -20 $(METAL_DIR)/6_final_gds.log; rm -f $@; exit 1; }

# Sign-off of the trial: the frozen layers and the routing. A case is judged
# by the frozen check alone, which is the one it must fail.
metal_trial_signoff: $(METAL_DIR)/6_final.gds
	signoff run signoff/flm_metal_trial.toml --only $(METAL_CHECKS) \
		-j $(SIGNOFF_JOBS) --out $(METAL_SIGNOFF) -D build=$(BUILD_DIR) -D trial=$(METAL_DIR)

# The trial's RTL: the ECO's patch applied to a copy of the sources, and the
# revision field of the trial layout read against it
metal_trial_revision: $(METAL_DIR)/6_final.odb eco/revision_bit1.patch
	rm -rf $(METAL_DIR)/source
	mkdir -p $(METAL_DIR)/source
	cp -r rtl $(METAL_DIR)/source/rtl
	patch -d $(METAL_DIR)/source -p1 --no-backup-if-mismatch < eco/revision_bit1.patch
	ln -s $(CURDIR)/flow $(METAL_DIR)/source/flow
	cd $(METAL_DIR)/source && CHECK_DEF=$(abspath $(METAL_DIR))/6_final.def \
		$(OPENROAD) -threads $(THREADS) -exit -no_init flow/check_revision.tcl

# Revision 0x02
# The patches in eco/ apply to a copy of the sources, which the ECO's
# synthesis, bench and sign-off read. The ECO script edits a copy of the
# routed 1.1 layout with spare cells.
ECO_DIR ?= $(BUILD_DIR)_eco$(if $(ECO_CASE),_case)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/rev02_rtl.patch $(wildcard eco/rev02_bench.patch)
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SIGNOFF ?= build/signoff/flm_eco

# The router's result follows its thread count, so the ECO runs at one
# count wherever it is made.
ECO_THREADS := 6

.PHONY: eco eco_source eco_synth eco_equiv eco_signoff eco_revision

eco: $(ECO_DIR)/6_final.gds

eco_source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/* model/*) eco/source_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/source_design.py design.json $(ECO_SOURCE) > $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence
eco_synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.v: $(ECO_SOURCE)/design.json tools/synth.tcl constraints/flm_func.sdc constraints/flm_common.sdc
	$(SYNTH) tools/synth.tcl $(ECO_DIR) $(MATCH_ENTRIES) $(THREADS) $(ECO_RTL_FILES) > $(ECO_DIR)/synth.log 2>&1 \
		|| { tail -40 $(ECO_DIR)/synth.log; rm -f $@; exit 1; }

# ECO_CASE=FILE edits the copy once more before it is routed, and the
# ECO's checks must fail on it.
# With the start database named by -o, as CI's side steps do, an ECO made on
# an older layout stays. CI starts from an empty build folder, so remove the
# ECO's folder after a new 1.1 layout elsewhere. A rule for the 1.1 DEF would
# let recursive makes, which take no -o, rebuild the flow at their own
# thread count.
$(ECO_DIR)/6_final.odb: $(BUILD_DIR)/6_final.odb eco/routed_start.tcl eco/rev02.tcl $(ECO_CASE)
	mkdir -p $(ECO_DIR)/reports
	$(FLOW_ENV) THREADS=$(ECO_THREADS) ECO_DIR=$(ECO_DIR) $(if $(ECO_CASE),ECO_CASE=$(ECO_CASE)) \
		$(PNR) -threads $(ECO_THREADS) -exit eco/rev02.tcl > $(ECO_DIR)/eco.log 2>&1 \
		|| { tail -40 $(ECO_DIR)/eco.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/reports/eco.txt

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/scripts/merge_gds.py
	$(KLAYOUT) -zz -r flow/scripts/merge_gds.py -rd def=$(ECO_DIR)/6_final.def -rd out=$@ \
		-rd allow_empty='fakeram.*|fakeregfile.*' > $(ECO_DIR)/6_final_gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/6_final_gds.log; rm -f $@; exit 1; }

# Fan-in cones of the changed registers, the synthesized patched RTL against
# the ECO netlist. CASE=FILE writes a bad ECO netlist, which must fail.
eco_cones: $(ECO_DIR)/synth.v $(ECO_DIR)/6_final.odb
	$(if $(CASE),python3 $(CASE) $(ECO_DIR)/6_final.v $(ECO_DIR)/reports/eco.txt $(ECO_DIR)/case_netlist.v)
	python3 eco/compare_cones.py $(ECO_DIR)/synth.v $(if $(CASE),$(ECO_DIR)/case_netlist.v,$(ECO_DIR)/6_final.v) \
		$(ECO_DIR)/reports/eco.txt

# Own equivalence run of the ECO netlist against the patched RTL. The spare
# flip-flops take the names of the registers that they stand for, in the
# checker's copy of the netlist. CASE=FILE writes a bad ECO netlist, as for
# the cones, which must fail. The checker took 15 minutes to give up on the
# crossed read gate (undecided, exit 2), so CI leaves that case out.
eco_equiv: $(ECO_DIR)/synth.v $(ECO_DIR)/6_final.odb
	$(if $(CASE),python3 $(CASE) $(ECO_DIR)/6_final.v $(ECO_DIR)/reports/eco.txt $(ECO_DIR)/case_netlist.v)
	EQUIV_RENAME="$$(python3 eco/register_map.py $(ECO_DIR)/reports/eco.txt $(ECO_DIR)/synth.v)" \
		tools/equiv.sh $(if $(CASE),$(ECO_DIR)/case_netlist.v,$(ECO_DIR)/6_final.v) $(ECO_DIR)/synth_stages \
		$(ECO_DIR)/equiv$(if $(CASE),_case) $(THREADS) $(ECO_RTL_FILES)

# Revision field of the ECO layout against the patched RTL's value
eco_revision: $(ECO_DIR)/6_final.odb $(ECO_SOURCE)/design.json
	ln -sfn $(CURDIR)/flow $(ECO_SOURCE)/flow
	cd $(ECO_SOURCE) && CHECK_DEF=$(abspath $(ECO_DIR))/6_final.def $(if $(CASE),CHECK_CASE=$(abspath $(CASE))) \
		$(OPENROAD) -threads $(THREADS) -exit -no_init flow/check_revision.tcl

# Spare groups after the ECO: the used cells, the rest still tied, none
# moved, and the reach of the groups that keep every kind free. CASE=FILE
# edits the layout first (tests/cases/eco_spare_half_used.tcl), which must fail.
eco_spares: $(ECO_DIR)/6_final.odb
	cp $(BUILD_DIR)/2_floorplan.def $(ECO_DIR)/2_floorplan.def
	CHECK_SPARES_USED=1 CHECK_DEF=$(ECO_DIR)/6_final.def $(if $(CASE),CHECK_CASE=$(CASE)) $(OPENROAD) -threads $(THREADS) -exit -no_init \
		flow/check_floorplan.tcl

# Views and the project's own checks of the ECO layout. The sub-make takes the
# ECO's layout as built (-o), and the checks that simulate read the patched
# bench. The scan chains are those of the 1.1 layout, which the ECO keeps.
ECO_BUILT = -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.def -o $(ECO_DIR)/6_final.v -o $(ECO_DIR)/6_final.gds

eco_views: $(ECO_DIR)/6_final.gds
	$(MAKE) --no-print-directory views BUILD_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views $(ECO_BUILT)

eco_release_views:
	$(MAKE) --no-print-directory release_views BUILD_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views RELEASE_VIEWS_DIR=views

eco_check_views:
	$(MAKE) --no-print-directory check_views BUILD_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views $(ECO_BUILT)

eco_targets: $(ECO_DIR)/6_final.gds $(ECO_SOURCE)/design.json
	cp $(BUILD_DIR)/2_floorplan.def $(ECO_DIR)/2_floorplan.def
	mkdir -p $(ECO_DIR)/reports
	cp $(BUILD_DIR)/reports/scan_chains.txt $(ECO_DIR)/reports/scan_chains.txt
	$(MAKE) --no-print-directory targets BUILD=$(ECO_DIR) BENCH_SOURCE=$(ECO_SOURCE) $(ECO_BUILT)

# Sign-off of the ECO. SIGNOFF_FLAGS passes --release or --record.
eco_signoff: $(ECO_DIR)/6_final.gds $(ECO_DIR)/synth.v
	signoff run signoff/flm_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

# Masks of the ECO against the 1.1 GDS, layer by layer; no base layer may differ
eco_masks: $(ECO_DIR)/6_final.gds $(BUILD_DIR)/6_final.gds
	$(KLAYOUT) -zz -r eco/compare_gds.py -rd start=$(BUILD_DIR)/6_final.gds -rd eco=$(ECO_DIR)/6_final.gds \
		-rd out=$(ECO_DIR)/reports/masks.txt

# Every own check of the ECO layout, each run whatever the others gave
ECO_CHECKS := eco_cones eco_equiv eco_revision eco_spares eco_masks eco_targets eco_compare_targets eco_check_views
eco_checks:
	@failed=""; for check in $(ECO_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL ECO checks:$$failed"; exit 1; fi; echo "PASS every ECO check"

# Clock trees and idle share of the ECO against the 1.1 layout's, from both
# layouts' target checks. CASE=FILE writes bad ECO logs, which must fail.
eco_compare_targets:
	$(if $(CASE),python3 $(CASE) $(ECO_DIR)/checks $(ECO_DIR)/case_checks)
	python3 eco/compare_targets.py $(BUILD_DIR)/checks $(if $(CASE),$(ECO_DIR)/case_checks,$(ECO_DIR)/checks)
