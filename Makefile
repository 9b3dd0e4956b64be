# groyne-cdr physical flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
DESIGNS := cdr_channel

include flow/config.mk
include $(foreach design,$(DESIGNS),flow/$(design).mk)

SDC_MODES := func shift bist
RTL := rtl/cdr_pkg.sv $(filter-out rtl/cdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export FLOW_HOME PLATFORM_DIR NUM_THREADS TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export SLOW_CELL_LIBS FAST_CELL_LIBS SITE TAP_CELL RC_TCL TRACKS_TCL DONT_USE SLVT_LIMIT
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

# Content stamps: a stage's stamp is rewritten only when the content of its inputs
# or its settings change, so a stage never reruns for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# a tool run with its log, whose tail shows on failure
run = $(OPENROAD) $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# a design's own settings, NAME_X in flow/NAME.mk, as X in the environment
settings = $(foreach var,$(filter $(1)_%,$(.VARIABLES)),$(patsubst $(1)_%,%,$(var))='$($(var))')

.PHONY: FORCE all clean ci-place
.PHONY: $(foreach design,$(DESIGNS),synth-$(design) floorplan-$(design) pdn-$(design) global-$(design) place-$(design) check-$(design))

all: place-cdr_channel synth-groyne_cdr

# synthesis
$(BUILD)/%/synth/inputs.md5: $(RTL) flow/synth.tcl flow/config.mk FORCE
	$(call stamp,'TAPS=$(TAPS)' 'BLACKBOXES=$($*_BLACKBOXES)')

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.md5
	@echo "synthesis: $*"
	@DESIGN=$* OUT_DIR=$(@D) RTL_FILES='$(RTL)' RTL_INCLUDE=rtl BLACKBOXES='$($*_BLACKBOXES)' \
	CELL_LIBS='$(SLOW_CELL_LIBS)' DFF_LIB='$(DFF_LIB)' DONT_USE='$(DONT_USE)' \
	TIE_HI='$(TIE_HI)' TIE_LO='$(TIE_LO)' MIN_BUFFER='$(MIN_BUFFER)' CLOCK_PERIOD_PS=888 TAPS='$(TAPS)' \
	$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt

# floorplan, power grid and placement of a hardened block
$(BUILD)/%/floorplan/inputs.md5: $(BUILD)/%/synth/netlist.v flow/floorplan.tcl flow/load.tcl flow/config.mk flow/%.mk FORCE
	$(call stamp,'$(call settings,$*)')

$(BUILD)/%/floorplan/floorplan.odb: $(BUILD)/%/floorplan/inputs.md5
	@echo "floorplan: $*"
	@DESIGN=$* OUT_DIR=$(@D) NETLIST=$(BUILD)/$*/synth/netlist.v $(call settings,$*) \
	$(call run,$(@D)/floorplan.log,flow/floorplan.tcl)

$(BUILD)/%/pdn/inputs.md5: $(BUILD)/%/floorplan/floorplan.odb flow/pdn.tcl flow/load.tcl FORCE
	$(call stamp,'$(call settings,$*)')

$(BUILD)/%/pdn/pdn.odb: $(BUILD)/%/pdn/inputs.md5
	@echo "power grid: $*"
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/floorplan/floorplan.odb $(call settings,$*) \
	$(call run,$(@D)/pdn.log,flow/pdn.tcl)

$(BUILD)/%/place/global.md5: $(BUILD)/%/pdn/pdn.odb flow/place.tcl flow/load.tcl flow/sdc/%.func.sdc FORCE
	$(call stamp,'$(call settings,$*)')

$(BUILD)/%/place/global.odb: $(BUILD)/%/place/global.md5
	@echo "global placement: $*"
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/pdn/pdn.odb SDC=flow/sdc/$*.func.sdc PLACE_STEP=global \
	$(call settings,$*) $(call run,$(@D)/global.log,flow/place.tcl)

$(BUILD)/%/place/detail.md5: $(BUILD)/%/place/global.odb flow/place.tcl flow/load.tcl flow/sdc/%.func.sdc FORCE
	$(call stamp,'$(call settings,$*)')

$(BUILD)/%/place/place.odb: $(BUILD)/%/place/detail.md5
	@echo "detailed placement: $*"
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/place/global.odb SDC=flow/sdc/$*.func.sdc PLACE_STEP=detail \
	$(call settings,$*) $(call run,$(@D)/place.log,flow/place.tcl)
	@cat $(@D)/report.txt

# design checks after global placement, in every constraint mode, run every time
$(addprefix check-,$(DESIGNS)): check-%: $(BUILD)/%/place/global.odb
	@rm -f $(BUILD)/$*/place/check.txt
	@echo "design checks: $*"
	@status=0; for mode in $(SDC_MODES); do \
	  DESIGN=$* INPUT_DB=$< MODE=$$mode MODES='$(SDC_MODES)' SDC=flow/sdc/$*.$$mode.sdc \
	  REPORT=$(BUILD)/$*/place/check.txt $(OPENROAD) flow/check.tcl > $(BUILD)/$*/place/check.$$mode.log 2>&1 || status=1; \
	done; cat $(BUILD)/$*/place/check.txt; exit $$status

# targets
$(foreach design,$(DESIGNS),$(eval synth-$(design): $(BUILD)/$(design)/synth/netlist.v))
$(foreach design,$(DESIGNS),$(eval floorplan-$(design): $(BUILD)/$(design)/floorplan/floorplan.odb))
$(foreach design,$(DESIGNS),$(eval pdn-$(design): $(BUILD)/$(design)/pdn/pdn.odb))
$(foreach design,$(DESIGNS),$(eval global-$(design): $(BUILD)/$(design)/place/global.odb))
$(foreach design,$(DESIGNS),$(eval place-$(design): $(BUILD)/$(design)/place/place.odb))

# top level
# The top has a flow of its own: its synthesis keeps the register copies that feed
# each partition, which a flat run of flow/synth.tcl would merge into one.
TOP_TARGETS := synth-groyne_cdr views-cdr_channel floorplan-groyne_cdr pdn-groyne_cdr place-groyne_cdr
.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	env -u SLOW_CELL_LIBS $(MAKE) -f flow/top.mk $@ BUILD=$(BUILD)

ci-place: check-cdr_channel

clean:
	rm -rf $(foreach design,$(DESIGNS),$(BUILD)/$(design)) $(BUILD)/groyne_cdr
