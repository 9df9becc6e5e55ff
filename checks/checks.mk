# Checks of the final layout for the targets that the sign-off command does
# not measure. Included by the top Makefile after the tool settings.
#
# Bad inputs, each seen to fail its check:
#   gray_buses    tests/cases/checks_gray_buses.tcl   (one pointer bit heavily loaded)
#   clock_trees   tests/cases/checks_clock_trees.tcl  (one cfg leaf net heavily loaded)
#                 tests/cases/checks_clock_slew.tcl   (a 40 ps clock-path slew limit)
#                 tests/cases/checks_clock_limit.tcl  (no clock-path slew limit in the constraints)
#                 tests/cases/checks_clock_feed.tcl   (the shift clock's feed into a clock mux heavily loaded)
#   slvt_share    tests/cases/checks_slvt_share.v     (three of four cells SLVT)
#   idle_power    tests/cases/checks_idle_power.txt   (idle window inside the traffic)
#   idle_clocks   tests/cases/checks_idle_clocks_gate_open.sed (module 0's buffer read gate held open)
#   scan_shift    tests/cases/checks_scan_chains.txt  (chain 3 recorded as inverting)
#                 tests/cases/checks_scan_enable.sed  (a pointer second stage with scan enable low)
#   four_state    tests/cases/checks_four_state.v     (evt_valid from a flop without reset)
#   outline       tests/cases/checks_outline_setup.tcl (a square outline at 70%)
#                 flow/flm/setup.tcl with CONFIG=flm_compact, flow/flm_compact/setup.tcl
#                 on the grade (each layout against the other's outline)
# Run one with CASE=FILE, for example make check_scan_shift CASE=tests/cases/checks_scan_chains.txt.

CHECK_DIR := $(BUILD_DIR)/checks
CHECK_ENV = BUILD=$(BUILD_DIR) CHECK_DIR=$(CHECK_DIR) VERILATOR=$(VERILATOR) TIMER=$(PNR)
CHECKS := outline gray_buses clock_trees slvt_share idle_power idle_clocks scan_shift four_state
CLOCK_RUNS := func_ss func_tt func_ff shift_ss shift_tt shift_ff
KIT_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_$(vt)_TT_nldm_2*.lib*))

.PHONY: targets $(addprefix check_,$(CHECKS))

targets:
	@failed=""; for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory check_$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; echo "PASS every check"

$(CHECK_DIR):
	mkdir -p $@

# Parasitics and cell models shared by the checks
# Each has a signature, as the stages do, with the final stage's signature
# in place of the layout. That file is hashed but never made here, so that
# the checks keep the layout as built and never re-sign the flow at their
# own thread count. The extraction runs at 4 threads whatever THREADS is.
# A final stage that is signed but has not run yet leaves its signature
# newer than its database. The checks stop there, or they would sign the
# old layout with the new signature and keep it after the stage has run.
# The test runs under make -n too, as the signature does.
layout_current = +@[ ! $(BUILD_DIR)/6_final.sig -nt $(BUILD_DIR)/6_final.odb ] \
	|| { echo "FAIL $(BUILD_DIR)/6_final.odb is older than its signature: run make gds"; exit 1; }

$(CHECK_DIR)/6_final.spef.sig: $(FLOW_SETTINGS) flow/scripts/kit.tcl checks/load_layout.tcl checks/extract.tcl FORCE
	$(layout_current)
	$(call sign,,$(BUILD_DIR)/6_final.sig)

$(CHECK_DIR)/6_final.spef: $(CHECK_DIR)/6_final.spef.sig | $(CHECK_DIR)
	$(CHECK_ENV) $(PNR) -threads $(THREADS) -exit checks/extract.tcl > $(CHECK_DIR)/extract.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/extract.log; rm -f $@; exit 1; }

$(CHECK_DIR)/cells.v.sig: checks/cell_models.py FORCE
	$(layout_current)
	$(call sign,,$(BUILD_DIR)/6_final.sig)

$(CHECK_DIR)/cells.v: $(CHECK_DIR)/cells.v.sig | $(CHECK_DIR)
	python3 checks/cell_models.py $(BUILD_DIR)/6_final.v $@ $(KIT_LIBS) || { rm -f $@; exit 1; }

check_gray_buses: $(CHECK_DIR)/6_final.spef
	@status=0; $(CHECK_ENV) $(if $(CASE),CHECK_CASE=$(CASE)) $(PNR) -threads $(THREADS) -exit checks/gray_buses.tcl \
		> $(CHECK_DIR)/gray_buses.log 2>&1 || status=$$?; \
		grep -E "^(ss|tt|ff) |^(FIGURE|PASS|FAIL)" $(CHECK_DIR)/gray_buses.log; \
		grep -q "^PASS" $(CHECK_DIR)/gray_buses.log && [ $$status -eq 0 ]

check_clock_trees: $(CHECK_DIR)/6_final.spef
	@failed=0; for run in $(CLOCK_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; log=$(CHECK_DIR)/clock_trees_$$run.log; \
	  $(CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(if $(CASE),CHECK_CASE=$(CASE)) \
	    $(PNR) -threads $(THREADS) -exit checks/clock_trees.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(func|shift) |^(FIGURE|PASS|FAIL)|^clock slew" $$log; \
	  grep -q "^PASS clock trees" $$log || failed=1; \
	done; exit $$failed

check_slvt_share:
	@python3 checks/slvt_share.py $(or $(CASE),$(BUILD_DIR)/6_final.v)

# Workload bench on the final netlist. BENCH_SOURCE names a patched copy of
# the bench, for a layout after an ECO.
# The C++ is compiled without optimization, which halves the build and costs
# a minute of run time. Nets named with a leading underscore are traced too,
# or most of the synthesized nets would carry no activity.
POWER_BENCH := $(CHECK_DIR)/power/obj/Vidle_power_tb
BENCH_SOURCE ?= .
POWER_SOURCES := macros/fakeram_256x128.v macros/fakeregfile_64x64.v $(BUILD_DIR)/6_final.v \
  $(BENCH_SOURCE)/model/flm_model.sv $(BENCH_SOURCE)/tb/flm_bench.sv $(BENCH_SOURCE)/tb/flm_tb.sv checks/idle_power_tb.sv

# The netlist comes in with the cell models' signature. The simulator keeps
# a bench whose sources it finds unchanged, so the bench is touched to stand
# newer than its signature.
$(CHECK_DIR)/power_bench.sig: $(CHECK_DIR)/cells.v.sig $(filter-out $(BUILD_DIR)/6_final.v,$(POWER_SOURCES)) FORCE
	$(call sign)

# The workload bench of a netlist, built in folder $(1) from sources $(2)
netlist_bench = $(VERILATOR) --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --timescale 1ns/1ps -j $(THREADS) --build-jobs $(THREADS) -O1 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module idle_power_tb \
	-Mdir $(1)/obj $(CHECK_DIR)/cells.v $(2) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

$(POWER_BENCH): $(CHECK_DIR)/power_bench.sig | $(CHECK_DIR)/cells.v
	mkdir -p $(CHECK_DIR)/power
	$(call netlist_bench,$(CHECK_DIR)/power,$(POWER_SOURCES))
	touch $@

check_idle_power: $(POWER_BENCH) $(CHECK_DIR)/6_final.spef
	@$(CHECK_ENV) checks/idle_power.sh $(POWER_BENCH) $(CHECK_DIR) $(CASE)

# Macro clock edges in the window dumps of the idle power check. Its run is
# repeated here only where its log is older than the bench, so make targets
# runs the bench once. Where that run fails, the dumps it leaves are judged
# by their age and windows.
$(CHECK_DIR)/power/workload.log: $(POWER_BENCH) $(CHECK_DIR)/6_final.spef
	@$(CHECK_ENV) checks/idle_power.sh $(POWER_BENCH) $(CHECK_DIR) || echo "idle power check failed, its dumps are read as they are"

# A case is a sed script. The edited copy of the netlist gets a bench and a
# workload run of its own, so the idle power check's files stay as they are.
IDLE_CLOCKS_DIR := $(CHECK_DIR)/idle_clocks
IDLE_CLOCKS_BENCH := $(IDLE_CLOCKS_DIR)/obj/Vidle_power_tb

$(IDLE_CLOCKS_DIR)/netlist.v.sig: $(CASE) $(BUILD_DIR)/6_final.v FORCE
	$(call sign)

$(IDLE_CLOCKS_DIR)/netlist.v: $(IDLE_CLOCKS_DIR)/netlist.v.sig
	sed -f $(CASE) $(BUILD_DIR)/6_final.v > $@ || { rm -f $@; exit 1; }
	@! cmp -s $(BUILD_DIR)/6_final.v $@ || { echo "FAIL idle clocks: $(CASE) leaves the netlist unchanged"; rm -f $@; exit 1; }

$(IDLE_CLOCKS_BENCH): $(IDLE_CLOCKS_DIR)/netlist.v $(filter-out $(BUILD_DIR)/6_final.v,$(POWER_SOURCES)) | $(CHECK_DIR)/cells.v
	$(call netlist_bench,$(IDLE_CLOCKS_DIR),$(subst $(BUILD_DIR)/6_final.v,$<,$(POWER_SOURCES)))
	touch $@

check_idle_clocks: $(if $(CASE),$(IDLE_CLOCKS_BENCH),$(CHECK_DIR)/power/workload.log)
	@checks/idle_clocks.sh $(if $(CASE),$(IDLE_CLOCKS_DIR)/netlist.v $(IDLE_CLOCKS_DIR) $(IDLE_CLOCKS_BENCH),$(BUILD_DIR)/6_final.v $(CHECK_DIR)/power)

# A scan shift case is either a chains file or a sed script (.sed) that
# edits a copy of the netlist.
check_scan_shift: $(CHECK_DIR)/cells.v
	@tools/scan_shift.sh $(BUILD_DIR)/6_final.v $(CHECK_DIR)/cells.v \
		$(or $(filter-out %.sed,$(CASE)),$(BUILD_DIR)/reports/scan_chains.txt) $(CHECK_DIR)/scan_shift \
		$(filter %.sed,$(CASE))

check_four_state: $(CHECK_DIR)/cells.v
	@tools/four_state.sh $(or $(CASE),$(BUILD_DIR)/6_final.v) $(CHECK_DIR)/cells.v $(CHECK_DIR)/four_state

# The floorplan check judges utilization where no cell is placed yet, so it
# reads the floorplan database that the final layout grew from.
check_outline: | $(CHECK_DIR)
	@CHECK_DEF=$(BUILD_DIR)/2_floorplan.def $(if $(CASE),CHECK_SETUP=$(CASE)) $(OPENROAD) -threads $(THREADS) -exit -no_init flow/check_floorplan.tcl \
		> $(CHECK_DIR)/outline.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL) +(die|core|utilization)|^floorplan check" $(CHECK_DIR)/outline.log; \
		[ $$status -eq 0 ] && grep -q "^floorplan check: 0 failed" $(CHECK_DIR)/outline.log
