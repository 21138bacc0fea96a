.DEFAULT_GOAL := place-top
TOOL_THREADS := 4

include flow/common/kit.mk
include tools/tools.mk

TOP := alewife_lrx
TOP_BUILD := $(BUILD)/$(TOP)
TOP_FILES := rtl/$(TOP).f
TOP_PARTITIONS := lrx_port
TOP_KEEP_MODULES := lrx_queue
TOP_MODE ?= rate_a
TOP_TIMING_MODES := rate_a rate_b
TOP_SDC ?= constraints/$(TOP).sdc
TOP_SDC_DEPS ?= $(filter-out $(TOP_SDC),$(wildcard constraints/$(TOP)*.sdc constraints/$(TOP)*.tcl)) /opt/signoff/sdc.tcl
TOP_NETLIST ?= $(TOP_BUILD)/synth.v

# worst setup slack allowed after placement, by clock group, in both rate modes
TOP_SLACK_LIMITS := fclk=-47 $(foreach k,0 1 2 3 4 5 6 7,pclk_a$(k)=-50)

# partition views
# The partition's own LEF and Liberty are used once its flow has written them.
# Until then the LEF is an abstract of the partition's latest database.
PARTITION_BUILD := $(BUILD)/lrx_port
PARTITION_VIEWS := $(PARTITION_BUILD)/views
PARTITION_DB ?= $(firstword $(shell ls -t $(PARTITION_BUILD)/*.odb 2>/dev/null))
PARTITION_LEF ?= $(firstword $(wildcard $(PARTITION_VIEWS)/lrx_port.lef) $(TOP_BUILD)/lrx_port_abstract.lef)
PARTITION_LIBS ?= $(wildcard $(PARTITION_VIEWS)/lrx_port_slow.lib)
PARTITION_CLOCKS ?= $(wildcard $(PARTITION_BUILD)/reports/cts_clocks.txt)

# stages and the files that each one reads besides its script and the settings
TOP_floorplan_INPUTS = $(PARTITION_LEF) $(addprefix $(TOP_SCRIPTS)/,macros.tcl pins.tcl taps.tcl pdn.tcl)
TOP_place_INPUTS = $(PARTITION_LIBS) $(TOP_SDC) $(TOP_SDC_DEPS) flow/common/power.tcl
TOP_cts_INPUTS = $(PARTITION_LIBS) $(TOP_SDC) $(TOP_SDC_DEPS)
TOP_timing_INPUTS = $(PARTITION_LIBS) $(PARTITION_CLOCKS) $(TOP_SDC) $(TOP_SDC_DEPS) $(TOP_SCRIPTS)/budgets.tcl

include tools/top.mk

$(eval $(call top_stage,floorplan,synth))
$(eval $(call top_stage,place,floorplan))
$(eval $(call top_stage,cts,place))
$(eval $(call top_timing,place))
$(eval $(call top_timing,cts))

.PHONY: synth-top floorplan-top place-top cts-top
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.png
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png $(TOP_BUILD)/reports/place_summary.txt
cts-top: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/reports/cts_summary.txt
