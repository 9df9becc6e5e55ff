# Metal-only trial on a copy of the routed layout, with its sign-off run and
# its masks against the layout it started from.
# Included by the top Makefile after the flow.

METAL_DIR ?= $(BUILD_DIR)_metal$(if $(CASE),_case)
METAL_SIGNOFF ?= build/signoff/metal_trial$(if $(CASE),_case)
METAL_CHECKS := frozen,routing
ifdef CASE
METAL_CHECKS := frozen
endif

.PHONY: metal_trial metal_trial_signoff metal_trial_revision metal_trial_masks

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

# Masks of the trial against the routed layout, layer by layer; no base
# layer may differ
metal_trial_masks: $(METAL_DIR)/6_final.gds
	$(KLAYOUT) -zz -r eco/compare_gds.py -rd start=$(BUILD_DIR)/6_final.gds -rd eco=$(METAL_DIR)/6_final.gds \
		-rd out=$(METAL_DIR)/reports/masks.txt
