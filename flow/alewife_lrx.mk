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
TOP_SDC ?= constraints/$(TOP).sdc
TOP_SDC_DEPS ?= $(wildcard constraints/*.sdc constraints/*.tcl)
TOP_NETLIST ?= $(TOP_BUILD)/synth.v

# partition views
# The partition's own LEF and Liberty are used once its flow has written them.
# Until then the LEF is an abstract of the partition's latest database.
PARTITION_BUILD := $(BUILD)/lrx_port
PARTITION_VIEWS := $(PARTITION_BUILD)/views
PARTITION_DB ?= $(firstword $(shell ls -t $(PARTITION_BUILD)/*.odb 2>/dev/null))
PARTITION_LEF ?= $(firstword $(wildcard $(PARTITION_VIEWS)/lrx_port.lef) $(TOP_BUILD)/lrx_port_abstract.lef)
PARTITION_LIBS ?= $(wildcard $(PARTITION_VIEWS)/lrx_port_slow.lib)

include tools/top.mk

.PHONY: synth-top floorplan-top place-top
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.png
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png
