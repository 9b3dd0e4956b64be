# groyne_cdr: synthesis, partition abstract, floorplan, power grid and placement of the top

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
TOP_THREADS ?= 6

ifndef SLOW_CELL_LIBS
include flow/config.mk
endif

export FLOW_HOME PLATFORM_DIR
export TMPDIR := /tmp

TOP_BUILD := $(BUILD)/groyne_cdr
TOP_RTL := rtl/cdr_pkg.sv $(filter-out rtl/cdr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_VIEWS := $(BUILD)/cdr_channel/views

# libraries for OpenROAD
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SITE TAP_CELL RC_TCL TRACKS_TCL
export SLOW_CELL_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS

.PHONY: synth-groyne_cdr views-cdr_channel floorplan-groyne_cdr pdn-groyne_cdr place-groyne_cdr image-groyne_cdr

# synthesis
# The partition stays a black box with the ports of its RTL. flow/synth.tcl would merge the
# per-partition register copies into one, so the top has a script of its own.
$(TOP_BUILD)/synth/netlist.v: $(TOP_RTL) flow/top/synth.tcl flow/config.mk
	mkdir -p $(@D)
	DESIGN=groyne_cdr OUT_DIR=$(@D) RTL_FILES='$(TOP_RTL)' RTL_INCLUDE=rtl BLACKBOXES=cdr_channel \
	CELL_LIBS='$(SLOW_CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' DFF_LIB='$(DFF_LIB)' DONT_USE='$(DONT_USE)' \
	TIE_HI='$(TIE_HI)' TIE_LO='$(TIE_LO)' MIN_BUFFER='$(MIN_BUFFER)' CLOCK_PERIOD_PS=888 \
	yosys -q -l $(@D)/synth.log -c flow/top/synth.tcl
	@cat $(@D)/cells.txt

synth-groyne_cdr: $(TOP_BUILD)/synth/netlist.v

# partition abstract
# The latest partition database serves: placed, else with its power grid.
CHANNEL_DB ?= $(firstword $(wildcard $(BUILD)/cdr_channel/place/place.odb \
  $(BUILD)/cdr_channel/place/global.odb $(BUILD)/cdr_channel/pdn/pdn.odb))
CHANNEL_CORNERS := slow fast typical

$(TOP_VIEWS)/cdr_channel.lef: $(CHANNEL_DB) flow/top/abstract.tcl
	@test -n "$(CHANNEL_DB)" || { echo "views: no cdr_channel database under $(BUILD)/cdr_channel" >&2; exit 1; }
	mkdir -p $(@D)
	CHANNEL_DB=$(CHANNEL_DB) LEF=$@ $(TOP_OPENROAD) -log $(@D)/lef.log flow/top/abstract.tcl > /dev/null
	echo $(CHANNEL_DB) > $(@D)/source.txt

$(TOP_VIEWS)/cdr_channel_%.lib: $(CHANNEL_DB) flow/top/timing_view.tcl flow/top/timing_view.sdc
	@test -n "$(CHANNEL_DB)" || { echo "views: no cdr_channel database under $(BUILD)/cdr_channel" >&2; exit 1; }
	mkdir -p $(@D)
	CHANNEL_DB=$(CHANNEL_DB) CORNER=$* LIB=$@ $(TOP_OPENROAD) -log $(@D)/$*.log flow/top/timing_view.tcl > /dev/null

views-cdr_channel: $(TOP_VIEWS)/cdr_channel.lef $(foreach corner,$(CHANNEL_CORNERS),$(TOP_VIEWS)/cdr_channel_$(corner).lib)

# floorplan
$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_BUILD)/synth/netlist.v $(TOP_VIEWS)/cdr_channel.lef flow/top/floorplan.tcl
	mkdir -p $(@D)
	NETLIST=$< CHANNEL_LEF=$(TOP_VIEWS)/cdr_channel.lef OUT_DIR=$(@D) \
	$(TOP_OPENROAD) -log $(@D)/floorplan.log flow/top/floorplan.tcl > /dev/null

floorplan-groyne_cdr: $(TOP_BUILD)/floorplan/floorplan.odb

# power grid
$(TOP_BUILD)/pdn/pdn.odb: $(TOP_BUILD)/floorplan/floorplan.odb flow/top/pdn.tcl
	mkdir -p $(@D)
	INPUT_DB=$< OUT_DIR=$(@D) $(TOP_OPENROAD) -log $(@D)/pdn.log flow/top/pdn.tcl > /dev/null

pdn-groyne_cdr: $(TOP_BUILD)/pdn/pdn.odb

# placement
# functional mode at the slow corner
TOP_SDC ?= flow/sdc/groyne_cdr.func.sdc

$(TOP_BUILD)/place/place.odb: $(TOP_BUILD)/pdn/pdn.odb $(TOP_VIEWS)/cdr_channel_slow.lib $(TOP_SDC) flow/top/place.tcl
	mkdir -p $(@D)
	INPUT_DB=$< CHANNEL_LIB=$(TOP_VIEWS)/cdr_channel_slow.lib SDC=$(TOP_SDC) DONT_USE='$(DONT_USE)' OUT_DIR=$(@D) \
	$(TOP_OPENROAD) -log $(@D)/place.log flow/top/place.tcl > /dev/null
	@cat $(@D)/summary.txt

place-groyne_cdr: $(TOP_BUILD)/place/place.odb

# picture
$(TOP_BUILD)/place/place.png: $(TOP_BUILD)/place/place.odb flow/top/image.tcl
	INPUT_DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -log $(@D)/image.log flow/top/image.tcl > /dev/null

image-groyne_cdr: $(TOP_BUILD)/place/place.png
