# groyne_cdr: the top, from synthesis to the final layout

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_THREADS ?= 4

include flow/config.mk

export FLOW_HOME PLATFORM_DIR
export TMPDIR := /tmp

# at most 8 threads
TOP_THREADS := $(firstword $(filter $(NUM_THREADS),1 2 3 4 5 6 7 8) 8)

TOP_BUILD := $(BUILD)/groyne_cdr
TOP_RTL := rtl/cdr_pkg.sv $(filter-out rtl/cdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_SDC := flow/sdc/groyne_cdr.func.sdc
TOP_SHIFT_SDC := flow/sdc/groyne_cdr.shift.impl.sdc

# libraries for OpenROAD
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SITE TAP_CELL RC_TCL TRACKS_TCL DONT_USE
export SLOW_CELL_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS

# settings read by the stages
TOP_SCAN_CHAINS := 2
TOP_FIRST_CHAIN := 32
TOP_SCAN_LEGALIZE := 1
TOP_CTS_BUFFER := BUFx12_ASAP7_75t_L
# useful skew: the broadcast registers' clock lead, ps
TOP_BROADCAST_LEAD := 250
TOP_HOLD_MARGIN := 10
# The global-route estimate read hold at FF up to 22 ps better than extraction.
TOP_ROUTE_HOLD_MARGIN := 30
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_ROUTING_ADJUSTMENT := 0.25
TOP_FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# The router's markers go out after every iteration, and it stops after 20: stuck at
# 84 markers on M3, its stubborn-tiles passes grew to 22 GB.
TOP_DETAILED_ROUTE_ARGS := -drc_report_iter_step 1 -droute_end_iter 20
# ECO on the extracted layout: clock pin slew at SS that gets its own buffer (ps), and
# the repairs' margins (ps)
TOP_ECO_CLOCK_SLEW := 70
# far clock pins within this distance of each other share one buffer (um)
TOP_ECO_CLOCK_CLUSTER := 20
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_MARGIN := 10
# hold margin of the ECO and threshold stages on the partitions' sample pins (ps)
TOP_ECO_SAMPLE_HOLD_MARGIN := 0
# extra hold uncertainty on paths into the partitions, which the views read up to 4 ps
# above flat timing at FF (ps; 16 until the views carried derates)
TOP_ECO_PARTITION_HOLD := 5
# last hold repair on the extraction: margin at FF (ps), and its delay cells, each with
# its hold gain at FF and setup cost at SS (ps). BUFx2 RVT's are those of the samples'
# buffers in t42; the SLVT twin's are RVT's scaled by the two cells' Liberty delays at
# 10 ps and 1.6 fF.
TOP_LAST_HOLD_MARGIN := 2
TOP_LAST_HOLD_CELLS := BUFx2_ASAP7_75t_R 11.5 28.5 BUFx2_ASAP7_75t_SL 8.6 18.8
# clock buffer input slew at SS that gets a buffer halfway along its wire (ps)
TOP_ECO_CLOCK_INPUT_SLEW := 200
# setup slack at SS that the partitions' inputs reach by delay ahead of their clock
# pins (ps)
TOP_ECO_PARTITION_CLOCK_SETUP := 15
# the most a port register leaf may lie before the mean register arrival at SS: the
# specification's 44.4 ps less 14.4 ps for the routing of the ECO (ps)
TOP_ECO_PORT_SKEW_BAR := 30
# threshold swap rounds on the extracted layout after the ECO
TOP_VT_ROUNDS := 4
TOP_SETTINGS = $(foreach var,$(filter TOP_%,$(1)),$(patsubst TOP_%,%,$(var))='$($(var))')

# Content stamps: a stage's stamp is rewritten only when the content of its inputs
# or its settings change, so a stage never reruns for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# a tool run with its log, whose tail shows on failure
top_run = $(TOP_OPENROAD) $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

.PHONY: FORCE synth-groyne_cdr views-cdr_channel floorplan-groyne_cdr pdn-groyne_cdr place-groyne_cdr \
  image-groyne_cdr scan-groyne_cdr cts-groyne_cdr route-groyne_cdr eco-groyne_cdr hold-groyne_cdr final-groyne_cdr

# synthesis
# The partition stays a black box with the ports of its RTL, and the register copies
# that feed each partition are kept apart.
ABC_DELAY_TARGET := 650
# The loop's registers, whose logic maps first against a target of its own (ps). The
# registers are those that flow/top/cts.tcl hangs on the loop's leaf.
LOOP_REGISTERS := u_phase_detect.* u_loop_filter.* nco_step* nco_phase* nco_dev* loop_freq* loop_prop* freq_offset* \
  mean* cfg_kp* cfg_ki* lane_pos* lane_rise*
LOOP_DELAY_TARGET := 500

$(TOP_BUILD)/synth/inputs.md5: $(TOP_RTL) flow/synth.tcl flow/config.mk FORCE
	$(call stamp,'ABC_DELAY_TARGET=$(ABC_DELAY_TARGET) LOOP_REGISTERS=$(LOOP_REGISTERS) LOOP_DELAY_TARGET=$(LOOP_DELAY_TARGET)')

$(TOP_BUILD)/synth/netlist.v: $(TOP_BUILD)/synth/inputs.md5
	@echo "synthesis: groyne_cdr"
	@DESIGN=groyne_cdr OUT_DIR=$(@D) RTL_FILES='$(TOP_RTL)' RTL_INCLUDE=rtl BLACKBOXES=cdr_channel \
	CELL_LIBS='$(SLOW_CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' DFF_LIB='$(DFF_LIB)' DONT_USE='$(DONT_USE)' \
	TIE_HI='$(TIE_HI)' TIE_LO='$(TIE_LO)' MIN_BUFFER='$(MIN_BUFFER)' CLOCK_PERIOD_PS=888 ABC_DELAY_TARGET=$(ABC_DELAY_TARGET) \
	LOOP_REGISTERS='$(LOOP_REGISTERS)' LOOP_DELAY_TARGET=$(LOOP_DELAY_TARGET) \
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt

synth-groyne_cdr: $(TOP_BUILD)/synth/netlist.v

# partition views
# The partition flow writes its views from its final database into its own folder.
# Until it has, the top writes interim views from the partition's newest database,
# with its clock tree once there is one, into a folder of its own.
CHANNEL_CORNERS := slow fast typical
ifeq ($(shell grep -qs 'final/final.odb' $(BUILD)/cdr_channel/views/source.txt && echo final),final)
TOP_VIEWS := $(BUILD)/cdr_channel/views
else
TOP_VIEWS := $(TOP_BUILD)/channel
CHANNEL_DB ?= $(firstword $(wildcard $(BUILD)/cdr_channel/route/route.odb $(BUILD)/cdr_channel/cts/cts.odb \
  $(BUILD)/cdr_channel/place/place.odb))

$(TOP_VIEWS)/inputs.md5: $(CHANNEL_DB) flow/top/abstract.tcl flow/top/timing_view.tcl flow/sdc/cdr_channel.view.sdc FORCE
	@test -n "$(CHANNEL_DB)" || { echo "views: no placed cdr_channel database under $(BUILD)/cdr_channel" >&2; exit 1; }
	$(call stamp,'CHANNEL_DB=$(CHANNEL_DB)')

$(TOP_VIEWS)/cdr_channel.lef: $(TOP_VIEWS)/inputs.md5
	@echo "views: cdr_channel from $(CHANNEL_DB)"
	@CHANNEL_DB=$(CHANNEL_DB) LEF=$@ $(call top_run,$(@D)/lef.log,flow/top/abstract.tcl)
	@echo $(CHANNEL_DB) > $(@D)/source.txt

$(TOP_VIEWS)/cdr_channel_%.lib: $(TOP_VIEWS)/inputs.md5
	@CHANNEL_DB=$(CHANNEL_DB) CORNER=$* LIB=$@ SDC=flow/sdc/cdr_channel.view.sdc \
	$(call top_run,$(@D)/$*.log,flow/top/timing_view.tcl)
endif
TOP_LEF := $(TOP_VIEWS)/cdr_channel.lef
TOP_REAL_LIBS := $(foreach corner,slow fast,$(TOP_VIEWS)/cdr_channel_$(corner).lib)

# budget views
# The stages time the partition pins against the port budgets that the partition is
# signed off against, not against the partition's own timing, so that the top delivers
# within them: each budget view is the partition's view with its port arcs set to the
# budgets. They need the final partition; until then the stages use the interim views.
# An input group's credit is what the top's check reads beyond the budget check on the
# same path, from the clock arrivals that each counts from (Port budgets, section Budget
# views): on run t35, the least over the eight copies of the budget check's margin less
# the slack through the views, 3 ps less, at SS and at FF. The views measured had no
# credit but the samples' 60 ps at SS and 40 ps at FF, where the partition's own hold
# arcs bind the samples.
TOP_BUDGET_CREDIT_SLOW := samples:63 bc_phase:3 bc_freq:3 bc_dev:3 bc_delay:3 bc_restart:3 bist_cmd:5 \
  rst_core_sync_n:2 rst_ring_sync_n:23 ring_in:23
TOP_BUDGET_CREDIT_FAST := samples:40 bc_phase:2 bc_freq:2 bc_dev:2 bc_delay:2 bist_cmd:2 rst_ring_sync_n:11 ring_in:11
ifeq ($(TOP_VIEWS),$(BUILD)/cdr_channel/views)
TOP_BUDGET := $(TOP_BUILD)/budget
TOP_LIBS := $(foreach corner,slow fast,$(TOP_BUDGET)/cdr_channel_$(corner).lib)
CHANNEL_FINAL := $(BUILD)/cdr_channel/final

$(TOP_BUDGET)/inputs.md5: $(TOP_REAL_LIBS) $(CHANNEL_FINAL)/final.odb $(CHANNEL_FINAL)/final.spef flow/top/budgets.tcl \
  flow/top/budget_view.py scripts/budget_check.py signoff/cdr_channel.toml flow/sdc/cdr_channel.func.sdc FORCE
	$(call stamp,'$(call TOP_SETTINGS,TOP_BUDGET_CREDIT_SLOW TOP_BUDGET_CREDIT_FAST)')

# the partition's clock latencies, one corner a session
$(TOP_BUDGET)/partition.%.txt: $(TOP_BUDGET)/inputs.md5
	@LEVEL=partition CORNER=$* INPUT_DB=$(CHANNEL_FINAL)/final.odb SPEF=$(CHANNEL_FINAL)/final.spef \
	SDC=flow/sdc/cdr_channel.func.sdc REPORT=$@.next $(call top_run,$(@D)/partition.$*.log,flow/top/budgets.tcl)
	@mv $@.next $@

$(TOP_BUDGET)/cdr_channel_slow.lib: $(TOP_BUDGET)/partition.slow.txt
	@python3 flow/top/budget_view.py --view $(TOP_VIEWS)/cdr_channel_slow.lib --corner slow --partition $< \
	  --credit $(TOP_BUDGET_CREDIT_SLOW) --out $@ > $(@D)/slow.log
	@tail -n 1 $(@D)/slow.log

$(TOP_BUDGET)/cdr_channel_fast.lib: $(TOP_BUDGET)/partition.fast.txt
	@python3 flow/top/budget_view.py --view $(TOP_VIEWS)/cdr_channel_fast.lib --corner fast --partition $< \
	  --credit $(TOP_BUDGET_CREDIT_FAST) --out $@ > $(@D)/fast.log
	@tail -n 1 $(@D)/fast.log
else
TOP_LIBS := $(TOP_REAL_LIBS)
endif

views-cdr_channel: $(TOP_LEF) $(foreach corner,$(CHANNEL_CORNERS),$(TOP_VIEWS)/cdr_channel_$(corner).lib)

# floorplan
$(TOP_BUILD)/floorplan/inputs.md5: $(TOP_BUILD)/synth/netlist.v $(TOP_LEF) flow/top/floorplan.tcl flow/pins/groyne_cdr.pins \
  flow/pins/order.tcl FORCE
	$(call stamp,)

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_BUILD)/floorplan/inputs.md5
	@echo "floorplan: groyne_cdr"
	@NETLIST=$(TOP_BUILD)/synth/netlist.v CHANNEL_LEF=$(TOP_LEF) OUT_DIR=$(@D) \
	$(call top_run,$(@D)/floorplan.log,flow/top/floorplan.tcl)
	@grep '^floorplan:' $(@D)/floorplan.log

floorplan-groyne_cdr: $(TOP_BUILD)/floorplan/floorplan.odb

# power grid
$(TOP_BUILD)/pdn/inputs.md5: $(TOP_BUILD)/floorplan/floorplan.odb flow/top/pdn.tcl FORCE
	$(call stamp,)

$(TOP_BUILD)/pdn/pdn.odb: $(TOP_BUILD)/pdn/inputs.md5
	@echo "power grid: groyne_cdr"
	@INPUT_DB=$(TOP_BUILD)/floorplan/floorplan.odb OUT_DIR=$(@D) $(call top_run,$(@D)/pdn.log,flow/top/pdn.tcl)

pdn-groyne_cdr: $(TOP_BUILD)/pdn/pdn.odb

# placement, functional mode at the slow corner
# setup margin of the placement's repair (ps)
TOP_SETUP_MARGIN := 40

$(TOP_BUILD)/place/inputs.md5: $(TOP_BUILD)/pdn/pdn.odb $(firstword $(TOP_LIBS)) $(TOP_SDC) flow/top/place.tcl FORCE
	$(call stamp,'$(call TOP_SETTINGS,TOP_SETUP_MARGIN)')

$(TOP_BUILD)/place/place.odb: $(TOP_BUILD)/place/inputs.md5
	@echo "placement: groyne_cdr"
	@INPUT_DB=$(TOP_BUILD)/pdn/pdn.odb CHANNEL_LIB=$(firstword $(TOP_LIBS)) SDC=$(TOP_SDC) OUT_DIR=$(@D) \
	$(call TOP_SETTINGS,TOP_SETUP_MARGIN) \
	$(call top_run,$(@D)/place.log,flow/top/place.tcl)
	@cat $(@D)/summary.txt

place-groyne_cdr: $(TOP_BUILD)/place/place.odb

$(TOP_BUILD)/place/place.png: $(TOP_BUILD)/place/place.odb flow/top/image.tcl
	@INPUT_DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(call top_run,$(@D)/image.log,flow/top/image.tcl)

image-groyne_cdr: $(TOP_BUILD)/place/place.png

# scan chains of the top's own flops
SCAN_VARIABLES := TOP_SCAN_CHAINS TOP_FIRST_CHAIN TOP_SCAN_LEGALIZE

$(TOP_BUILD)/scan/inputs.md5: $(TOP_BUILD)/place/place.odb flow/scan.tcl flow/top/scan_order.tcl flow/scan_swap.tcl FORCE
	$(call stamp,'$(call TOP_SETTINGS,$(SCAN_VARIABLES))')

$(TOP_BUILD)/scan/scan.odb: $(TOP_BUILD)/scan/inputs.md5
	@echo "scan: groyne_cdr"
	@INPUT_DB=$(TOP_BUILD)/place/place.odb OUT_DIR=$(@D) CHAINS=$(@D)/chains.txt SCAN_ORDER=flow/top/scan_order.tcl \
	$(call TOP_SETTINGS,$(SCAN_VARIABLES)) $(call top_run,$(@D)/scan.log,flow/scan.tcl)
	@grep '^scan:' $(@D)/scan.log | tail -n 3

scan-groyne_cdr: $(TOP_BUILD)/scan/scan.odb

# clock tree and repair at both corners
CTS_VARIABLES := TOP_CTS_BUFFER TOP_BROADCAST_LEAD TOP_HOLD_MARGIN TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER

$(TOP_BUILD)/cts/inputs.md5: $(TOP_BUILD)/scan/scan.odb $(TOP_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/load.tcl \
  flow/top/cts.tcl FORCE
	$(call stamp,'$(call TOP_SETTINGS,$(CTS_VARIABLES))')

$(TOP_BUILD)/cts/cts.odb: $(TOP_BUILD)/cts/inputs.md5
	@echo "clock tree: groyne_cdr"
	@INPUT_DB=$(TOP_BUILD)/scan/scan.odb CHANNEL_LIBS='$(TOP_LIBS)' SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) OUT_DIR=$(@D) \
	$(call TOP_SETTINGS,$(CTS_VARIABLES)) $(call top_run,$(@D)/cts.log,flow/top/cts.tcl)
	@cat $(@D)/report.txt

cts-groyne_cdr: $(TOP_BUILD)/cts/cts.odb

# routing, antennas and fill
ROUTE_VARIABLES := TOP_ROUTE_HOLD_MARGIN TOP_ECO_SAMPLE_HOLD_MARGIN TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_ROUTING_ADJUSTMENT TOP_FILL_CELLS \
  TOP_DETAILED_ROUTE_ARGS

$(TOP_BUILD)/route/inputs.md5: $(TOP_BUILD)/cts/cts.odb $(TOP_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/load.tcl \
  flow/route.tcl flow/top/route_repair.tcl flow/top/hold.tcl FORCE
	$(call stamp,'$(call TOP_SETTINGS,$(ROUTE_VARIABLES))')

$(TOP_BUILD)/route/route.odb: $(TOP_BUILD)/route/inputs.md5
	@echo "routing: groyne_cdr"
	@INPUT_DB=$(TOP_BUILD)/cts/cts.odb CHANNEL_LIBS='$(TOP_LIBS)' SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) OUT_DIR=$(@D) \
	LOAD_TCL=flow/top/load.tcl ROUTE_REPAIR=flow/top/route_repair.tcl $(call TOP_SETTINGS,$(ROUTE_VARIABLES)) \
	$(call top_run,$(@D)/route.log,flow/route.tcl)
	@cat $(@D)/report.txt

route-groyne_cdr: $(TOP_BUILD)/route/route.odb

# ECO on the routed layout
ECO_VARIABLES := TOP_ECO_CLOCK_SLEW TOP_ECO_CLOCK_CLUSTER TOP_ECO_CLOCK_INPUT_SLEW TOP_ECO_SETUP_MARGIN \
  TOP_ECO_HOLD_MARGIN TOP_ECO_SAMPLE_HOLD_MARGIN TOP_ECO_PARTITION_HOLD TOP_ECO_PARTITION_CLOCK_SETUP TOP_ECO_PORT_SKEW_BAR TOP_VT_ROUNDS TOP_CTS_BUFFER TOP_MIN_ROUTING_LAYER \
  TOP_MAX_ROUTING_LAYER TOP_FILL_CELLS

$(TOP_BUILD)/eco/inputs.md5: $(TOP_BUILD)/route/route.odb $(TOP_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/load.tcl \
  flow/top/extract.tcl flow/top/eco.tcl flow/top/clock_eco.tcl flow/top/extraction.tcl \
  flow/top/spef_except.py flow/top/hold.tcl flow/top/vt.tcl flow/top/reroute.tcl flow/top/swap.tcl FORCE
	$(call stamp,'$(call TOP_SETTINGS,$(ECO_VARIABLES))')

# extraction, repairs and routing of the changed nets, extraction again, threshold swaps
# and repairs, extraction of their routed result, and swaps alone on that extraction
$(TOP_BUILD)/eco/eco.odb: $(TOP_BUILD)/eco/inputs.md5
	@echo "eco: groyne_cdr"
	@INPUT_DB=$(TOP_BUILD)/route/route.odb SPEF=$(@D)/routed.spef $(call top_run,$(@D)/extract.log,flow/top/extract.tcl)
	@INPUT_DB=$(TOP_BUILD)/route/route.odb SPEF=$(@D)/routed.spef CHANNEL_LIBS='$(TOP_LIBS)' SDC=$(TOP_SDC) \
	SHIFT_SDC=$(TOP_SHIFT_SDC) OUT_DIR=$(@D) $(call TOP_SETTINGS,$(ECO_VARIABLES)) $(call top_run,$(@D)/eco.log,flow/top/eco.tcl)
	@cat $(@D)/report.txt
	@INPUT_DB=$(@D)/repaired.odb SPEF=$(@D)/repaired.spef $(call top_run,$(@D)/extract_repaired.log,flow/top/extract.tcl)
	@INPUT_DB=$(@D)/repaired.odb SPEF=$(@D)/repaired.spef CHANNEL_LIBS='$(TOP_LIBS)' SDC=$(TOP_SDC) \
	SHIFT_SDC=$(TOP_SHIFT_SDC) OUT_DIR=$(@D) \
	$(call TOP_SETTINGS,$(ECO_VARIABLES)) $(call top_run,$(@D)/vt.log,flow/top/vt.tcl)
	@cat $(@D)/vt.txt
	@INPUT_DB=$(@D)/vt.odb SPEF=$(@D)/vt.spef $(call top_run,$(@D)/extract_vt.log,flow/top/extract.tcl)
	@INPUT_DB=$(@D)/vt.odb SPEF=$(@D)/vt.spef CHANNEL_LIBS='$(TOP_LIBS)' SDC=$(TOP_SDC) \
	SHIFT_SDC=$(TOP_SHIFT_SDC) OUT_DIR=$(@D) \
	$(call TOP_SETTINGS,$(ECO_VARIABLES)) $(call top_run,$(@D)/swap.log,flow/top/swap.tcl)
	@cat $(@D)/swap.txt

eco-groyne_cdr: $(TOP_BUILD)/eco/eco.odb

# last hold repair on the extraction of the ECO's result
HOLD_VARIABLES := TOP_LAST_HOLD_MARGIN TOP_LAST_HOLD_CELLS TOP_ECO_SETUP_MARGIN TOP_ECO_PARTITION_HOLD \
  TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_FILL_CELLS

$(TOP_BUILD)/hold/inputs.md5: $(TOP_BUILD)/eco/eco.odb $(TOP_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/load.tcl \
  flow/top/extract.tcl flow/top/last_hold.tcl flow/top/reroute.tcl FORCE
	$(call stamp,'$(call TOP_SETTINGS,$(HOLD_VARIABLES))')

$(TOP_BUILD)/hold/hold.odb: $(TOP_BUILD)/hold/inputs.md5
	@echo "last hold: groyne_cdr"
	@INPUT_DB=$(TOP_BUILD)/eco/eco.odb SPEF=$(@D)/eco.spef $(call top_run,$(@D)/extract.log,flow/top/extract.tcl)
	@INPUT_DB=$(TOP_BUILD)/eco/eco.odb SPEF=$(@D)/eco.spef CHANNEL_LIBS='$(TOP_LIBS)' SDC=$(TOP_SDC) \
	SHIFT_SDC=$(TOP_SHIFT_SDC) OUT_DIR=$(@D) $(call TOP_SETTINGS,$(HOLD_VARIABLES)) \
	$(call top_run,$(@D)/last_hold.log,flow/top/last_hold.tcl)
	@cat $(@D)/last_hold.txt

hold-groyne_cdr: $(TOP_BUILD)/hold/hold.odb

# final database, netlist, parasitics, layout and picture
# The final report times the partitions by their own views, as sign-off does.
$(TOP_BUILD)/final/inputs.md5: $(TOP_BUILD)/hold/hold.odb $(TOP_REAL_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/top/load.tcl flow/top/finish.tcl FORCE
	$(call stamp,'$(call TOP_SETTINGS,TOP_FILL_CELLS)')

$(TOP_BUILD)/final/final.odb: $(TOP_BUILD)/final/inputs.md5
	@echo "final: groyne_cdr"
	@INPUT_DB=$(TOP_BUILD)/hold/hold.odb CHANNEL_LIBS='$(TOP_REAL_LIBS)' SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) OUT_DIR=$(@D) \
	$(call TOP_SETTINGS,TOP_FILL_CELLS) $(call top_run,$(@D)/finish.log,flow/top/finish.tcl)
	@cat $(@D)/report.txt

# The partition's own GDS fills its abstract.
CHANNEL_GDS := $(BUILD)/cdr_channel/final/final.gds

$(TOP_BUILD)/final/final.gds: $(TOP_BUILD)/final/final.odb $(CHANNEL_GDS) flow/stream.py
	@echo "layout: groyne_cdr"
	@klayout -zz -r flow/stream.py -rd design=groyne_cdr -rd def_file=$(TOP_BUILD)/final/final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(TOP_LEF)' \
	  -rd gds_files='$(CELL_GDS)' -rd block_gds=$(CHANNEL_GDS) > $(@D)/stream.log 2>&1 || { tail -n 30 $(@D)/stream.log; exit 1; }
	@tail -n 1 $(@D)/stream.log

$(TOP_BUILD)/final/layout.png: $(TOP_BUILD)/final/final.odb flow/top/image.tcl
	@INPUT_DB=$< IMAGE=$@ IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen $(call top_run,$(@D)/image.log,flow/top/image.tcl)

final-groyne_cdr: $(TOP_BUILD)/final/final.gds $(TOP_BUILD)/final/layout.png

# hand-off views, from the final database as it stands
# The stamps take the content of the flow's outputs in their recipes, so make never
# reruns a stage of the flow for the hand-off. The target stays out of CI.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
TOP_HANDOFF := $(HANDOFF_DIR)/groyne_cdr
TOP_FINAL_DB := $(TOP_BUILD)/final/final.odb
CHANNEL_VIEWS := $(BUILD)/cdr_channel/views
CHANNEL_VIEW_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_VIEWS)/cdr_channel_$(corner).lib)
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/groyne_cdr,.gds .v .lef .pins .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,func shift bist,.$(mode).sdc))

.PHONY: handoff-groyne_cdr

# a content stamp over the prerequisites and the flow outputs in $(1)
define handoff_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) $(filter-out FORCE,$^); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

handoff_check = test -s $(1) || { echo "handoff: $(1) is missing or empty" >&2; exit 1; }

$(TOP_HANDOFF)/work/final.md5: FORCE
	$(call handoff_stamp,$(TOP_FINAL_DB))

# The partition's views must be those of its final database, which the top was routed with.
$(TOP_HANDOFF)/work/views.md5: FORCE
	@grep -qs 'final/final.odb' $(CHANNEL_VIEWS)/source.txt || \
	  { echo "handoff: $(CHANNEL_VIEWS) holds no views of the final partition" >&2; exit 1; }
	$(call handoff_stamp,$(CHANNEL_VIEW_LIBS))

# layout and netlist as the flow wrote them
$(TOP_HANDOFF)/work/%.md5: FORCE
	$(call handoff_stamp,$(TOP_BUILD)/final/final.$*)

$(TOP_HANDOFF)/groyne_cdr.gds $(TOP_HANDOFF)/groyne_cdr.v: $(TOP_HANDOFF)/groyne_cdr.%: $(TOP_HANDOFF)/work/%.md5
	@test ! $(TOP_BUILD)/final/final.$* -ot $(TOP_FINAL_DB) || \
	  { echo "handoff: $(TOP_BUILD)/final/final.$* is older than the final database" >&2; exit 1; }
	@test $* != gds || test ! $(TOP_BUILD)/final/final.gds -ot $(CHANNEL_GDS) || \
	  { echo "handoff: $(TOP_BUILD)/final/final.gds is older than the partition's $(CHANNEL_GDS)" >&2; exit 1; }
	@cp $(TOP_BUILD)/final/final.$* $@
	@$(call handoff_check,$@)

# The pin order is written afresh from the final database and must match the file
# that the floorplan read.
$(TOP_HANDOFF)/work/pins.md5: $(TOP_HANDOFF)/work/final.md5 flow/pins/groyne_cdr.pins flow/pins/write.tcl \
  flow/pins/order.tcl FORCE
	$(call handoff_stamp,)

$(TOP_HANDOFF)/groyne_cdr.pins: $(TOP_HANDOFF)/work/pins.md5
	@INPUT_DB=$(TOP_FINAL_DB) OUT=$@ POSITIONS=west $(call top_run,$(TOP_HANDOFF)/work/pins.log,flow/pins/write.tcl)
	@diff <(grep -v '^#' flow/pins/groyne_cdr.pins) <(grep -v '^#' $@) > /dev/null || \
	  { echo "handoff: the pins of $(TOP_FINAL_DB) differ from flow/pins/groyne_cdr.pins" >&2; rm $@; exit 1; }

# abstract and parasitics
$(TOP_HANDOFF)/work/lef.md5: $(TOP_HANDOFF)/work/final.md5 flow/handoff.tcl FORCE
	$(call handoff_stamp,)

$(TOP_HANDOFF)/groyne_cdr.lef: $(TOP_HANDOFF)/work/lef.md5
	@echo "hand-off abstract: groyne_cdr"
	@STEP=lef INPUT_DB=$(TOP_FINAL_DB) LEF=$@ $(call top_run,$(TOP_HANDOFF)/work/lef.log,flow/handoff.tcl)
	@$(call handoff_check,$@)

$(TOP_HANDOFF)/work/spef.md5: $(TOP_HANDOFF)/work/final.md5 flow/handoff.tcl FORCE
	$(call handoff_stamp,$(PLATFORM_DIR)/rcx_patterns.rules)

$(TOP_HANDOFF)/groyne_cdr.spef: $(TOP_HANDOFF)/work/spef.md5
	@echo "hand-off parasitics: groyne_cdr"
	@STEP=spef INPUT_DB=$(TOP_FINAL_DB) SPEF=$@ \
	$(call top_run,$(TOP_HANDOFF)/work/spef.log,flow/handoff.tcl)
	@$(call handoff_check,$@)

# timing views, one corner a session, and the constraints of each mode
$(TOP_HANDOFF)/work/lib.md5: $(TOP_HANDOFF)/work/spef.md5 $(TOP_HANDOFF)/work/views.md5 flow/handoff.tcl \
  flow/sdc/groyne_cdr.view.sdc FORCE
	$(call handoff_stamp,$(TOP_HANDOFF)/groyne_cdr.spef)

$(TOP_HANDOFF)/groyne_cdr_%.lib: $(TOP_HANDOFF)/work/lib.md5 $(TOP_HANDOFF)/groyne_cdr.spef
	@echo "hand-off timing view: groyne_cdr, $*"
	@STEP=lib CORNER=$* INPUT_DB=$(TOP_FINAL_DB) SPEF=$(TOP_HANDOFF)/groyne_cdr.spef VIEW_SDC=flow/sdc/groyne_cdr.view.sdc \
	LIB=$@ SHARED_LIBS= VIEWS='$(CHANNEL_VIEW_LIBS)' $(call top_run,$(TOP_HANDOFF)/work/$*.lib.log,flow/handoff.tcl)
	@$(call handoff_check,$@)

$(TOP_HANDOFF)/work/%.sdc.md5: $(TOP_HANDOFF)/work/spef.md5 $(TOP_HANDOFF)/work/views.md5 flow/handoff.tcl \
  flow/sdc/groyne_cdr.%.sdc FORCE
	$(call handoff_stamp,$(TOP_HANDOFF)/groyne_cdr.spef)

$(TOP_HANDOFF)/groyne_cdr.%.sdc: $(TOP_HANDOFF)/work/%.sdc.md5 $(TOP_HANDOFF)/groyne_cdr.spef
	@echo "hand-off constraints: groyne_cdr, $*"
	@STEP=sdc INPUT_DB=$(TOP_FINAL_DB) SPEF=$(TOP_HANDOFF)/groyne_cdr.spef SDC=flow/sdc/groyne_cdr.$*.sdc OUT=$@ \
	SHARED_LIBS= VIEWS='$(CHANNEL_VIEW_LIBS)' $(call top_run,$(TOP_HANDOFF)/work/$*.sdc.log,flow/handoff.tcl)
	@$(call handoff_check,$@)

handoff-groyne_cdr: $(TOP_HANDOFF_FILES)
	@for file in $^; do $(call handoff_check,$$file); done
	@ls -l $^ | awk '{printf "%12d  %s\n", $$5, $$NF}'
