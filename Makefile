# groyne-cdr physical flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
DESIGNS := cdr_channel

include flow/config.mk
include $(foreach design,$(DESIGNS),flow/$(design).mk)

SDC_MODES := func shift bist
RTL := rtl/cdr_pkg.sv $(filter-out rtl/cdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export FLOW_HOME PLATFORM_DIR NUM_THREADS TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export SLOW_CELL_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS SITE TAP_CELL RC_TCL TRACKS_TCL DONT_USE SLVT_LIMIT MIN_BUFFER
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

# the settings that each stage reads, for its stamp, so that a new setting for a
# late stage does not rerun the early ones
FLOORPLAN_SETTINGS := CORE_UTILIZATION ROUTED_CELL_RATIO MAX_ASPECT CORE_MARGIN MACROS_WEST MACROS_EAST \
  MACRO_KEEPOUT MACRO_GAP PINS_SOUTH PINS_NORTH PINS_WEST PINS_EAST PIN_BAND PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
PDN_SETTINGS := PDN_M5_PITCH PDN_M6_PITCH PDN_MACRO_M5_PITCH
GLOBAL_SETTINGS := $(FLOORPLAN_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
SCAN_SETTINGS := SCAN_CHAINS FIRST_CHAIN SCAN_LEGALIZE
DETAIL_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_BUFFER SRAM_LEAD SRAM_TAP_DELAY HOLD_MARGIN
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT HOLD_MARGIN FILL_CELLS DETAILED_ROUTE_ARGS
FINAL_SETTINGS := FILL_CELLS
stage_settings = $(foreach name,$($(2)_SETTINGS),$(name)='$($(1)_$(name))')

.PHONY: FORCE all clean ci-place
.PHONY: $(foreach design,$(DESIGNS),synth-$(design) floorplan-$(design) pdn-$(design) global-$(design) scan-$(design) \
  place-$(design) cts-$(design) route-$(design) final-$(design) views-$(design) check-$(design))

all: final-cdr_channel synth-groyne_cdr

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
$(BUILD)/%/floorplan/inputs.md5: $(BUILD)/%/synth/netlist.v flow/floorplan.tcl flow/pins.tcl flow/pins/%.pins \
  flow/pins/order.tcl flow/load.tcl flow/config.mk FORCE
	$(call stamp,'$(call stage_settings,$*,FLOORPLAN)')

$(BUILD)/%/floorplan/floorplan.odb: $(BUILD)/%/floorplan/inputs.md5
	@echo "floorplan: $*"
	@DESIGN=$* OUT_DIR=$(@D) NETLIST=$(BUILD)/$*/synth/netlist.v $(call settings,$*) \
	$(call run,$(@D)/floorplan.log,flow/floorplan.tcl)

$(BUILD)/%/pdn/inputs.md5: $(BUILD)/%/floorplan/floorplan.odb flow/pdn.tcl flow/load.tcl FORCE
	$(call stamp,'$(call stage_settings,$*,PDN)')

$(BUILD)/%/pdn/pdn.odb: $(BUILD)/%/pdn/inputs.md5
	@echo "power grid: $*"
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/floorplan/floorplan.odb $(call settings,$*) \
	$(call run,$(@D)/pdn.log,flow/pdn.tcl)

$(BUILD)/%/place/global.md5: $(BUILD)/%/pdn/pdn.odb flow/place.tcl flow/pins.tcl flow/load.tcl flow/sdc/%.impl.sdc flow/sdc/%.func.sdc FORCE
	$(call stamp,'$(call stage_settings,$*,GLOBAL)')

$(BUILD)/%/place/global.odb: $(BUILD)/%/place/global.md5
	@echo "global placement: $*"
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/pdn/pdn.odb SDC=flow/sdc/$*.impl.sdc PLACE_STEP=global \
	$(call settings,$*) $(call run,$(@D)/global.log,flow/place.tcl)

# scan chains stitched by location
$(BUILD)/%/scan/inputs.md5: $(BUILD)/%/place/global.odb flow/scan.tcl flow/scan_order.tcl flow/scan_swap.tcl FORCE
	$(call stamp,'$(call stage_settings,$*,SCAN)')

$(BUILD)/%/scan/scan.odb: $(BUILD)/%/scan/inputs.md5
	@echo "scan: $*"
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/place/global.odb CHAINS=$(@D)/chains.txt SCAN_ORDER=flow/scan_order.tcl \
	$(call settings,$*) $(call run,$(@D)/scan.log,flow/scan.tcl)
	@grep '^scan:' $(@D)/scan.log

$(BUILD)/%/place/detail.md5: $(BUILD)/%/scan/scan.odb flow/place.tcl flow/load.tcl flow/sdc/%.impl.sdc flow/sdc/%.func.sdc FORCE
	$(call stamp,'$(call stage_settings,$*,DETAIL)')

$(BUILD)/%/place/place.odb: $(BUILD)/%/place/detail.md5
	@echo "detailed placement: $*"
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/scan/scan.odb SDC=flow/sdc/$*.impl.sdc PLACE_STEP=detail \
	$(call settings,$*) $(call run,$(@D)/place.log,flow/place.tcl)
	@cat $(@D)/report.txt

# clock tree and repair at both corners
$(BUILD)/%/cts/inputs.md5: $(BUILD)/%/place/place.odb flow/cts.tcl flow/load.tcl flow/sdc/%.impl.sdc flow/sdc/%.func.sdc flow/sdc/%.shift.sdc FORCE
	$(call stamp,'$(call stage_settings,$*,CTS)')

$(BUILD)/%/cts/cts.odb: $(BUILD)/%/cts/inputs.md5
	@echo "clock tree: $*"
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/place/place.odb SDC=flow/sdc/$*.impl.sdc SHIFT_SDC=flow/sdc/$*.shift.sdc \
	$(call settings,$*) $(call run,$(@D)/cts.log,flow/cts.tcl)
	@cat $(@D)/report.txt

# routing
$(BUILD)/%/route/inputs.md5: $(BUILD)/%/cts/cts.odb flow/route.tcl flow/route_repair.tcl flow/load.tcl flow/sdc/%.impl.sdc flow/sdc/%.func.sdc flow/sdc/%.shift.sdc \
  flow/sdc/%.repair.sdc FORCE
	$(call stamp,'$(call stage_settings,$*,ROUTE)')

$(BUILD)/%/route/route.odb: $(BUILD)/%/route/inputs.md5
	@echo "routing: $*"
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/cts/cts.odb SDC=flow/sdc/$*.impl.sdc SHIFT_SDC=flow/sdc/$*.shift.sdc \
	REPAIR_SDC=flow/sdc/$*.repair.sdc LOAD_TCL=flow/load.tcl ROUTE_REPAIR=flow/route_repair.tcl $(call settings,$*) \
	$(call run,$(@D)/route.log,flow/route.tcl)
	@cat $(@D)/report.txt

# final database, netlist, parasitics, layout and views for the top
# Drivers of pins over their slew limit on the extraction take a faster twin first.
$(BUILD)/%/final/inputs.md5: $(BUILD)/%/route/route.odb flow/top/extract.tcl flow/slew.tcl flow/finish.tcl flow/load.tcl \
  flow/sdc/%.impl.sdc flow/sdc/%.func.sdc FORCE
	$(call stamp,'$(call stage_settings,$*,FINAL)')

$(BUILD)/%/final/final.odb: $(BUILD)/%/final/inputs.md5
	@echo "final: $*"
	@INPUT_DB=$(BUILD)/$*/route/route.odb SPEF=$(@D)/routed.spef $(call run,$(@D)/extract.log,flow/top/extract.tcl)
	@OUT_DIR=$(@D) INPUT_DB=$(BUILD)/$*/route/route.odb SPEF=$(@D)/routed.spef SDC=flow/sdc/$*.impl.sdc \
	$(call run,$(@D)/slew.log,flow/slew.tcl)
	@cat $(@D)/slew.txt
	@DESIGN=$* OUT_DIR=$(@D) INPUT_DB=$(@D)/swapped.odb SDC=flow/sdc/$*.impl.sdc \
	$(call settings,$*) $(call run,$(@D)/finish.log,flow/finish.tcl)
	@cat $(@D)/report.txt

$(BUILD)/%/final/final.gds: $(BUILD)/%/final/final.odb flow/stream.py
	@echo "layout: $*"
	@klayout -zz -r flow/stream.py -rd design=$* -rd def_file=$(BUILD)/$*/final/final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	  -rd gds_files='$(CELL_GDS)' -rd block_gds= > $(@D)/stream.log 2>&1 || { tail -n 30 $(@D)/stream.log; exit 1; }

$(BUILD)/%/final/layout.png: $(BUILD)/%/final/final.odb flow/image.tcl
	@INPUT_DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(call run,$(@D)/image.log,flow/image.tcl)

# views for the top, one corner a session, from the routed block
define views
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final/final.odb flow/top/abstract.tcl
	@mkdir -p $$(@D)
	@CHANNEL_DB=$$< LEF=$$@ $$(call run,$$(@D)/lef.log,flow/top/abstract.tcl)
	@echo $$< > $$(@D)/source.txt

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/final/final.odb flow/views.tcl flow/sdc/$(1).view.sdc
	@mkdir -p $$(@D)
	@DESIGN=$(1) INPUT_DB=$$< SPEF=$(BUILD)/$(1)/final/final.spef SDC=flow/sdc/$(1).view.sdc CORNER=$$* LIB=$$@ \
	$$(call run,$$(@D)/$$*.log,flow/views.tcl)
endef
$(foreach design,$(DESIGNS),$(eval $(call views,$(design))))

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
$(foreach design,$(DESIGNS),$(eval scan-$(design): $(BUILD)/$(design)/scan/scan.odb))
$(foreach design,$(DESIGNS),$(eval place-$(design): $(BUILD)/$(design)/place/place.odb))
$(foreach design,$(DESIGNS),$(eval cts-$(design): $(BUILD)/$(design)/cts/cts.odb))
$(foreach design,$(DESIGNS),$(eval route-$(design): $(BUILD)/$(design)/route/route.odb))
$(foreach design,$(DESIGNS),$(eval views-$(design): $(BUILD)/$(design)/views/$(design).lef \
  $(foreach corner,slow fast typical,$(BUILD)/$(design)/views/$(design)_$(corner).lib)))
$(foreach design,$(DESIGNS),$(eval final-$(design): $(BUILD)/$(design)/final/final.gds \
  $(BUILD)/$(design)/final/layout.png views-$(design)))

# top level
# The top has a make file of its own: the partitions stay black boxes there, and its
# stages from the floorplan on are scripts of their own.
TOP_TARGETS := synth-groyne_cdr floorplan-groyne_cdr pdn-groyne_cdr place-groyne_cdr \
  scan-groyne_cdr cts-groyne_cdr route-groyne_cdr hold-groyne_cdr final-groyne_cdr
.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	env -u SLOW_CELL_LIBS $(MAKE) -f flow/top.mk $@ BUILD=$(BUILD)

# the top's routing needs the routed partition and its views
final-groyne_cdr: final-cdr_channel

ci-place: check-cdr_channel

# project checks beside the sign-off tool
include flow/checks.mk

# every level to GDS, then sign-off and the project's own checks
# The partition's sign-off runs beside the top's flow (6 cores beside its 8 threads),
# the top's once the partition's has ended (its levels check reads it), and the
# project's checks beside each other once both have. Each step writes its exit status;
# a failing step stops nothing that does not read its results, and the target fails
# at the end if any step failed or did not run.
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_CHECKS := chains scan-shift flat-timing targets ir-spread budgets xcheck bist-status drc-full
SIGNOFF_STEPS := level-cdr_channel level-groyne_cdr $(SIGNOFF_CHECKS)
SIGNOFF_JOBS ?= 6

# $(1) step, $(2) command
define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	@status=0; $(2) || status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1)
endef

.PHONY: signoff signoff-steps $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps || true
	@failed=; for step in $(SIGNOFF_STEPS); do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null)" = 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed or not run:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-steps: $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff-level-cdr_channel: final-cdr_channel
	$(call signoff_step,level-cdr_channel,signoff run signoff/cdr_channel.toml -j 6)

signoff-level-groyne_cdr: final-groyne_cdr signoff-level-cdr_channel
	$(call signoff_step,level-groyne_cdr,signoff run signoff/groyne_cdr.toml)

$(addprefix signoff-,chains scan-shift targets drc-full): final-cdr_channel final-groyne_cdr
$(addprefix signoff-,flat-timing ir-spread budgets): signoff-level-cdr_channel signoff-level-groyne_cdr
$(addprefix signoff-,$(filter-out xcheck bist-status,$(SIGNOFF_CHECKS))): signoff-%:
	$(call signoff_step,$*,$(MAKE) --no-print-directory $*)

signoff-xcheck:
	$(call signoff_step,xcheck,python3 scripts/xcheck.py)

signoff-bist-status:
	$(call signoff_step,bist-status,python3 scripts/bist_status.py)

clean:
	rm -rf $(foreach design,$(DESIGNS),$(BUILD)/$(design)) $(BUILD)/groyne_cdr

# hand-off views of both levels, from the final databases as they stand
# The stamps take the content of the flow's outputs in their recipes, so make never
# reruns a stage of the flow for the hand-off. The target stays out of CI.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical

# a content stamp over the prerequisites and the flow outputs in $(1)
define handoff_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) $(filter-out FORCE,$^); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

handoff_check = test -s $(1) || { echo "handoff: $(1) is missing or empty" >&2; exit 1; }

# a flow output taken as it is, once it is no older than the final database
define handoff_copy
$(HANDOFF_DIR)/$(1)/work/$(2).md5: FORCE
	$$(call handoff_stamp,$(3))

$(HANDOFF_DIR)/$(1)/$(2): $(HANDOFF_DIR)/$(1)/work/$(2).md5
	@test ! $(3) -ot $(BUILD)/$(1)/final/final.odb || { echo "handoff: $(3) is older than the final database" >&2; exit 1; }
	@cp $(3) $$@
	@$$(call handoff_check,$$@)

endef

# The partition's LEF and Liberty views are the ones the top was built with.
define handoff
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .lef .pins .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(SDC_MODES),.$(mode).sdc))

$(call handoff_copy,$(1),$(1).gds,$(BUILD)/$(1)/final/final.gds)
$(call handoff_copy,$(1),$(1).v,$(BUILD)/$(1)/final/final.v)
$(call handoff_copy,$(1),$(1).lef,$(BUILD)/$(1)/views/$(1).lef)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(1),$(1)_$(corner).lib,$(BUILD)/$(1)/views/$(1)_$(corner).lib))

$(HANDOFF_DIR)/$(1)/work/final.md5: FORCE
	$$(call handoff_stamp,$(BUILD)/$(1)/final/final.odb)

# The pin order is written afresh from the final database and must match the file
# that the floorplan read.
$(HANDOFF_DIR)/$(1)/work/pins.md5: $(HANDOFF_DIR)/$(1)/work/final.md5 flow/pins/$(1).pins flow/pins/write.tcl \
  flow/pins/order.tcl FORCE
	$$(call handoff_stamp,)

$(HANDOFF_DIR)/$(1)/$(1).pins: $(HANDOFF_DIR)/$(1)/work/pins.md5
	@INPUT_DB=$(BUILD)/$(1)/final/final.odb OUT=$$@ POSITIONS='north south west east' \
	$$(call run,$(HANDOFF_DIR)/$(1)/work/pins.log,flow/pins/write.tcl)
	@diff <(grep -v '^#' flow/pins/$(1).pins) <(grep -v '^#' $$@) > /dev/null || \
	  { echo "handoff: the pins of $(BUILD)/$(1)/final/final.odb differ from flow/pins/$(1).pins" >&2; rm $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/work/spef.md5: $(HANDOFF_DIR)/$(1)/work/final.md5 flow/handoff.tcl FORCE
	$$(call handoff_stamp,$(PLATFORM_DIR)/rcx_patterns.rules)

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DIR)/$(1)/work/spef.md5
	@echo "hand-off parasitics: $(1)"
	@STEP=spef INPUT_DB=$(BUILD)/$(1)/final/final.odb SPEF=$$@ \
	$$(call run,$(HANDOFF_DIR)/$(1)/work/spef.log,flow/handoff.tcl)
	@$$(call handoff_check,$$@)

$(HANDOFF_DIR)/$(1)/work/%.sdc.md5: $(HANDOFF_DIR)/$(1)/work/spef.md5 flow/handoff.tcl flow/sdc/$(1).%.sdc FORCE
	$$(call handoff_stamp,$(HANDOFF_DIR)/$(1)/$(1).spef $(MACRO_LIBS))

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_DIR)/$(1)/work/%.sdc.md5 $(HANDOFF_DIR)/$(1)/$(1).spef
	@echo "hand-off constraints: $(1), $$*"
	@STEP=sdc INPUT_DB=$(BUILD)/$(1)/final/final.odb SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=flow/sdc/$(1).$$*.sdc \
	OUT=$$@ SHARED_LIBS='$(MACRO_LIBS)' VIEWS= $$(call run,$(HANDOFF_DIR)/$(1)/work/$$*.sdc.log,flow/handoff.tcl)
	@$$(call handoff_check,$$@)

handoff-$(1): $$(HANDOFF_FILES_$(1))
	@for file in $$^; do $$(call handoff_check,$$$$file); done
	@ls -l $$^ | awk '{printf "%12d  %s\n", $$$$5, $$$$NF}'
endef
$(foreach design,$(DESIGNS),$(eval $(call handoff,$(design))))

.PHONY: handoff handoff-groyne_cdr $(addprefix handoff-,$(DESIGNS))
handoff: $(addprefix handoff-,$(DESIGNS)) handoff-groyne_cdr

handoff-groyne_cdr:
	env -u SLOW_CELL_LIBS $(MAKE) -f flow/top.mk $@ BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR)
