# Hand-off views of the final layout: abstract, timing models of both modes
# and parasitics at each corner, netlist, plain constraints and GDS. Included
# by the top Makefile after flow/flow.mk.

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_MODELS := $(foreach run,$(VIEW_RUNS),$(VIEWS_DIR)/flm_$(run).lib)
VIEW_SDCS := $(foreach run,$(VIEW_RUNS),$(VIEWS_DIR)/flm_$(run).sdc)
VIEW_ENV = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_HOOK=$(VIEWS_HOOK)

.PHONY: views release_views check_views check_handoff_sdc check_models check_abstract

views: $(VIEWS_DIR)/flm.gds $(VIEW_MODELS) $(VIEW_SDCS)

# One session a corner and mode. The functional session also writes the
# corner's parasitics, and the one at SS the abstract and netlist.
# Each view has a signature, as the stages do, with the final stage's
# signature in place of the layout, which is an order-only prerequisite so
# that its date counts for nothing. The thread count is left out, because a
# session at 4 threads wrote the same files as one at 6.
define view_rules
$(VIEWS_DIR)/flm_$(1)_$(2).lib.sig: $(FLOW_SETTINGS) flow/scripts/kit.tcl flow/scripts/views.tcl $(VIEWS_HOOK) \
		$(MODE_SDC) FORCE | $(BUILD_DIR)/6_final.odb
	$$(call sign,VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEWS_HOOK=$(VIEWS_HOOK),$(BUILD_DIR)/6_final.sig)

$(VIEWS_DIR)/flm_$(1)_$(2).lib: $(VIEWS_DIR)/flm_$(1)_$(2).lib.sig
	mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(PNR) -threads $(THREADS) -exit flow/scripts/views.tcl \
		> $(VIEWS_DIR)/views_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1)_$(2).log; exit 1; }

# Plain constraints, timed in the sign-off timer on the corner's parasitics
$(VIEWS_DIR)/flm_$(1)_$(2).sdc.sig: $(VIEWS_DIR)/flm_func_$(2).lib.sig $(FLOW_SETTINGS) flow/scripts/kit.tcl \
		flow/scripts/handoff_sdc.tcl $(MODE_SDC) FORCE
	$$(call sign,VIEW_MODE=$(1) VIEW_CORNER=$(2))

$(VIEWS_DIR)/flm_$(1)_$(2).sdc: $(VIEWS_DIR)/flm_$(1)_$(2).sdc.sig | $(VIEWS_DIR)/flm_func_$(2).lib
	$(VIEW_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(OPENROAD) -threads $(THREADS) -no_init -exit flow/scripts/handoff_sdc.tcl \
		> $(VIEWS_DIR)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(mode),$(corner)))))

$(VIEWS_DIR)/flm.lef $(VIEWS_DIR)/flm.v: $(VIEWS_DIR)/flm_func_ss.lib

$(VIEWS_DIR)/flm.gds.sig: FORCE | $(BUILD_DIR)/6_final.gds
	$(call sign,,$(BUILD_DIR)/6_final_gds.sig)

$(VIEWS_DIR)/flm.gds: $(VIEWS_DIR)/flm.gds.sig
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.gds $@

# Checks of the views against the final layout, each on every mode and
# corner. They read the views and never rebuild them. With CASE, the named
# generator in tests/cases/ writes a bad copy of one view, and only that copy
# is checked, which must fail:
#   make check_handoff_sdc CASE=tests/cases/views_sdc_shifted_budget.py
#   make check_models CASE=tests/cases/views_model_shifted_arc.py
#   make check_abstract CASE=tests/cases/views_abstract_moved_pin.py
VIEW_CHECK_DIR := $(BUILD_DIR)/checks/views
VIEW_CHECK_RUNS = $(if $(CASE),func_ss,$(VIEW_RUNS))
VIEW_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEW_CHECK_DIR)

check_views:
	@failed=""; for check in handoff_sdc models abstract; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory check_$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL view checks:$$failed"; exit 1; fi; echo "PASS every view check"

check_handoff_sdc:
	@mkdir -p $(VIEW_CHECK_DIR); failed=0; \
	$(if $(CASE),python3 $(CASE) $(VIEWS_DIR)/flm_func_ss.sdc $(VIEW_CHECK_DIR)/bad_func_ss.sdc || exit 1;) \
	for run in $(VIEW_CHECK_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; log=$(VIEW_CHECK_DIR)/handoff_sdc_$$run.log; \
	  $(VIEW_CHECK_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(if $(CASE),CHECK_CASE=$(VIEW_CHECK_DIR)/bad_func_ss.sdc) \
	    $(STA) -threads $(THREADS) -no_init -exit checks/handoff_sdc.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(func|shift) .* OVER$$|^(PASS|FAIL)" $$log; \
	  grep -q "^PASS hand-off" $$log || failed=1; \
	done; exit $$failed

check_models:
	@mkdir -p $(VIEW_CHECK_DIR); failed=0; \
	$(if $(CASE),python3 $(CASE) $(VIEWS_DIR)/flm_func_ss.lib $(VIEW_CHECK_DIR)/bad_func_ss.lib || exit 1;) \
	for run in $(VIEW_CHECK_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; model=$(if $(CASE),$(VIEW_CHECK_DIR)/bad_func_ss.lib,$(VIEWS_DIR)/flm_$$run.lib); \
	  for role in block model; do \
	    $(VIEW_CHECK_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner CHECK_ROLE=$$role CHECK_CASE=$$model \
	      $(STA) -threads $(THREADS) -no_init -exit checks/model_check.tcl > $(VIEW_CHECK_DIR)/model_$${role}_$$run.log 2>&1 \
	      || { grep -E "^(FAIL|Error)" $(VIEW_CHECK_DIR)/model_$${role}_$$run.log; echo "FAIL model $$run: the $$role figures were not written"; failed=1; }; \
	  done; \
	  python3 checks/model_check.py $$mode $$corner $(VIEW_CHECK_DIR)/model_block_$$run.txt \
	    $(VIEW_CHECK_DIR)/model_model_$$run.txt $$model || failed=1; \
	done; exit $$failed

check_abstract:
	@mkdir -p $(VIEW_CHECK_DIR); \
	$(if $(CASE),python3 $(CASE) $(VIEWS_DIR)/flm.lef $(VIEW_CHECK_DIR)/bad.lef || exit 1;) \
	python3 checks/abstract_check.py $(if $(CASE),$(VIEW_CHECK_DIR)/bad.lef,$(VIEWS_DIR)/flm.lef) $(BUILD_DIR)/6_final.def $(PIN_TABLE)

# Released views
# The abstract, the six models and the six plain constraint files are
# committed in views/CONFIG, and the sign-off's rebuilt check compares them with
# the ones just built.
RELEASE_VIEWS_DIR ?= views/$(CONFIG)
release_views:
	@for file in flm.lef $(notdir $(VIEW_MODELS) $(VIEW_SDCS)); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "FAIL no $(VIEWS_DIR)/$$file: run make views"; exit 1; }; \
	done
	mkdir -p $(RELEASE_VIEWS_DIR)
	cp $(VIEWS_DIR)/flm.lef $(VIEW_MODELS) $(VIEW_SDCS) $(RELEASE_VIEWS_DIR)/
