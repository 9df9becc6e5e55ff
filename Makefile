# Mollymawk-FLM block build

BUILD := build/flm
MATCH_ENTRIES ?= 8

# Layout configurations
# One synthesized netlist in build/flm serves both. CONFIG picks the
# layout: flm_1600, the grade's outline, is laid out in build/flm from the
# settings in flow/flm, and flm_compact, the compact derivative, in
# build/flm_compact from flow/flm_compact. Every layout script reads the
# settings file named by FLOW_SETUP.
CONFIG ?= flm_1600
LAYOUT := $(if $(filter flm_compact,$(CONFIG)),flm_compact,flm)
BUILD_DIR ?= build/$(LAYOUT)
export FLOW_SETUP := flow/$(LAYOUT)/setup.tcl
PIN_TABLE := flow/$(LAYOUT)/pins.txt
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth model signoff clean

all: synth

$(BUILD):
	mkdir -p $@

# Stage signatures
# Every stage depends on a signature file that holds the settings that
# change its result and a hash of each file it reads, the signature of the
# stage before it included. The file is rewritten only when that content
# changes, so a stage reruns when the content of an input changes or when
# the stage before it reran, and touching a file reruns nothing. The line
# runs under make -n too, which then lists the stages that a change reruns.
sign = +@flow/signature.sh $@ "$(1)" $(filter-out FORCE,$^) $(2)

.PHONY: FORCE
FORCE:

# The constraints source the sign-off command's SDC helper where it is
# installed.
SDC_HELPER := /opt/signoff/sdc.tcl

# The kit and the tool binaries reach every stage through the synthesis
# signature, so a new kit or tool version reruns the whole flow.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
$(BUILD)/kit.sig: $(wildcard $(KIT_DIR)/lef/* $(KIT_DIR)/lib/NLDM/* $(KIT_DIR)/gds/*) $(KIT_DIR)/setRC.tcl \
		$(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/KLayout/asap7.lyt FORCE | $(BUILD)
	$(call sign,FLOW_HOME=$(FLOW_HOME),$(foreach tool,$(SYNTH) $(PNR) $(KLAYOUT),$(shell command -v $(tool))))

synth: $(BUILD)/synth.v

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include murphi/model.mk
include checks/checks.mk
-include tests/mutant17/mutant17.mk
-include eco/eco.mk
-include tests/formal/formal.mk

clean:
	rm -rf $(BUILD) build/flm_compact

.PHONY: ci signoff layout_doc
ci:
	tests/ci.sh

# The whole sign-off of both configurations: synthesis, then both layouts
# side by side from it to GDS and the views, then for each configuration in
# turn the sign-off command and beside it the project's own target and view
# checks, whose output follows. Each status waits in a file, so the checks
# run after a failure too. A line that names $(MAKE) runs under make -n as
# well, so these lines name plain make. SIGNOFF_FLAGS passes --release or
# --record. The two layouts take the synthesis as built (-o), so that they
# do not both re-sign it at once.
CONFIGS := flm_1600 flm_compact
SIGNOFF_JOBS ?= $(THREADS)
signoff: $(BUILD)/synth.v
	@pids=""; for config in $(CONFIGS); do \
	  make --no-print-directory CONFIG=$$config -o $(BUILD)/kit.sig -o $(BUILD)/synth.sig -o $(BUILD)/synth.v gds views \
	    > $(BUILD)/layout_$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(CONFIGS); do echo "== layout of $$config"; tail -4 $(BUILD)/layout_$$config.log; done; \
	for config in $(CONFIGS); do make --no-print-directory CONFIG=$$config signoff_config || failed=1; done; \
	exit $$failed

.PHONY: signoff_config
signoff_config: gds views
	( make --no-print-directory targets; echo $$? > $(BUILD_DIR)/targets.status; \
	  make --no-print-directory check_views; echo $$? > $(BUILD_DIR)/views.status ) > $(BUILD_DIR)/own_checks.log 2>&1 & \
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(BUILD_DIR)/signoff.status; wait
	@cat $(BUILD_DIR)/own_checks.log
	@exit $$(( $$(cat $(BUILD_DIR)/signoff.status) + $$(cat $(BUILD_DIR)/targets.status) + $$(cat $(BUILD_DIR)/views.status) ))

# The README's pictures, written from each final layout's picture
LAYOUT_DOC := doc/$(if $(filter flm_compact,$(CONFIG)),layout_compact,layout).png
layout_doc: $(BUILD_DIR)/6_final.png
	convert $< -resize 640x -colors 64 $(LAYOUT_DOC)
