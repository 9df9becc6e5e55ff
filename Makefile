# Mollymawk-FLM block build

BUILD := build/flm
MATCH_ENTRIES ?= 8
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
	rm -rf $(BUILD)

.PHONY: ci signoff layout_doc
ci:
	tests/ci.sh

# The whole sign-off: every stage from a clean build to GDS and the views,
# the sign-off command, and beside it the project's own target and view
# checks, whose output follows. Each status waits in a file, so the checks
# run after a failure too. A line that names $(MAKE) runs under make -n as
# well, so these lines name plain make. SIGNOFF_FLAGS passes --release or
# --record.
SIGNOFF_JOBS ?= $(THREADS)
signoff: gds views
	( make --no-print-directory targets; echo $$? > $(BUILD)/targets.status; \
	  make --no-print-directory check_views; echo $$? > $(BUILD)/views.status ) > $(BUILD)/own_checks.log 2>&1 & \
	signoff run signoff/flm_1600.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(BUILD)/signoff.status; wait
	@cat $(BUILD)/own_checks.log
	@exit $$(( $$(cat $(BUILD)/signoff.status) + $$(cat $(BUILD)/targets.status) + $$(cat $(BUILD)/views.status) ))

# The README's picture, written from the final layout's picture
layout_doc: $(BUILD)/6_final.png
	convert $< -resize 640x -colors 64 doc/layout.png
