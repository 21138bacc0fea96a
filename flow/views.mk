include flow/common/kit.mk
include tools/tools.mk
include tools/sim.mk

BUILD ?= build
PYTHON ?= python3

# The views are made from the routed levels under VIEWS_SOURCE, which may name the
# build folder of another checkout, and are written under VIEWS_DIR.
VIEWS_SOURCE ?= $(BUILD)
VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := rate_a rate_b scan_shift
VIEWS_MODEL_MODES := rate_a rate_b
VIEWS_LEVELS := lrx_port alewife_lrx

views_kit_libs = $(KIT_$(shell echo $(1) | tr a-z A-Z)_LIBS)

.PHONY: $(addprefix views-,$(VIEWS_LEVELS))

# files of level $(1) that every level hands off: layout stream, netlists with and
# without the physical-only cells, parasitics of each corner and constraints of
# each mode; $(2) is the level's Liberty at the slow corner, which its constraints
# need for the partitions it holds
define level_views
$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_SOURCE)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(VIEWS_SOURCE)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, so every corner's file holds the same
# extraction, the one the layout flow wrote.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef): $(VIEWS_DIR)/$(1)/$(1)_%.spef: $(VIEWS_SOURCE)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc): $(VIEWS_DIR)/$(1)/$(1)_%.sdc: \
  $(VIEWS_SOURCE)/$(1)/finish.odb $(VIEWS_DIR)/$(1)/$(1)_slow.spef constraints/$(1).sdc flow/views/sdc.tcl $(2)
	@mkdir -p $$(@D) $(VIEWS_DIR)/logs
	@echo "constraints of $(1) in $$*"
	@VIEWS_MODE=$$* VIEWS_LIBS="$$(KIT_SLOW_LIBS) $(2)" VIEWS_DATABASE=$(VIEWS_SOURCE)/$(1)/finish.odb \
	VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_slow.spef VIEWS_CONSTRAINTS=constraints/$(1).sdc VIEWS_OUT=$$@ \
	  $$(call layout_session,flow/views/sdc.tcl,$(VIEWS_DIR)/logs/$(1)_$$*_sdc.log)
	@test -s $$@
endef

# partition
# Its abstract and timing views are written by its own flow, which the top's
# layout reads, and are handed off as they are. They serve both rate modes.
PORT_VIEWS := $(VIEWS_DIR)/lrx_port
PORT_VIEW_FILES := $(addprefix $(PORT_VIEWS)/lrx_port,.gds .lef .v _physical.v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

$(eval $(call level_views,lrx_port,))

$(PORT_VIEWS)/lrx_port.lef: $(VIEWS_SOURCE)/lrx_port/views/lrx_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(VIEWS_CORNERS),$(PORT_VIEWS)/lrx_port_$(corner).lib): $(PORT_VIEWS)/lrx_port_%.lib: $(VIEWS_SOURCE)/lrx_port/views/lrx_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(PORT_VIEWS)/lrx_port_physical.v: $(VIEWS_SOURCE)/lrx_port/finish.odb flow/views/abstract.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	@echo "netlist of lrx_port with its physical cells"
	@VIEWS_DATABASE=$< VIEWS_LEF= VIEWS_NETLIST=$@ \
	  $(call layout_session,flow/views/abstract.tcl,$(VIEWS_DIR)/logs/lrx_port_abstract.log)
	@test -s $@

views-lrx_port: $(PORT_VIEW_FILES)

# top
# Its abstract is written here. Its timing models are written for each rate mode
# and corner, from the mode's handed-off constraints and the partition's views of
# the same corner.
TOP_VIEWS := $(VIEWS_DIR)/alewife_lrx
TOP_VIEW_MODELS := $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(TOP_VIEWS)/alewife_lrx_$(mode)_$(corner).lib))
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/alewife_lrx,.gds .lef .v _physical.v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc)) $(TOP_VIEW_MODELS)

$(eval $(call level_views,alewife_lrx,$(PORT_VIEWS)/lrx_port_slow.lib))

$(TOP_VIEWS)/alewife_lrx.lef $(TOP_VIEWS)/alewife_lrx_physical.v &: $(VIEWS_SOURCE)/alewife_lrx/finish.odb flow/views/abstract.tcl
	@mkdir -p $(TOP_VIEWS) $(VIEWS_DIR)/logs
	@echo "abstract and netlist with physical cells of alewife_lrx"
	@VIEWS_DATABASE=$< VIEWS_LEF=$(TOP_VIEWS)/alewife_lrx.lef VIEWS_NETLIST=$(TOP_VIEWS)/alewife_lrx_physical.v \
	  $(call layout_session,flow/views/abstract.tcl,$(VIEWS_DIR)/logs/alewife_lrx_abstract.log)
	@test -s $(TOP_VIEWS)/alewife_lrx.lef
	@test -s $(TOP_VIEWS)/alewife_lrx_physical.v

# timing model of the top in mode $(1) at corner $(2)
define top_model
$(TOP_VIEWS)/alewife_lrx_$(1)_$(2).lib: $(TOP_VIEWS)/alewife_lrx_$(1).sdc $(PORT_VIEWS)/lrx_port_$(2).lib \
  $(VIEWS_SOURCE)/alewife_lrx/finish.odb $(TOP_VIEWS)/alewife_lrx_$(2).spef flow/views/model.tcl
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	@echo "timing model of alewife_lrx in $(1) at the $(2) corner"
	@VIEWS_DESIGN=alewife_lrx VIEWS_LIBRARY=alewife_lrx_$(1)_$(2) \
	VIEWS_LIBS="$$(call views_kit_libs,$(2)) $(PORT_VIEWS)/lrx_port_$(2).lib" \
	VIEWS_DATABASE=$(VIEWS_SOURCE)/alewife_lrx/finish.odb VIEWS_SPEF=$(TOP_VIEWS)/alewife_lrx_$(2).spef \
	VIEWS_CONSTRAINTS=$(TOP_VIEWS)/alewife_lrx_$(1).sdc VIEWS_MODEL_CONSTRAINTS=$(VIEWS_DIR)/work/alewife_lrx_$(1)_$(2)_model.sdc \
	VIEWS_OUT=$$@ \
	  $$(call layout_session,flow/views/model.tcl,$(VIEWS_DIR)/logs/alewife_lrx_$(1)_$(2)_model.log)
	@test -s $$@
endef
$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call top_model,$(mode),$(corner)))))

views-alewife_lrx: $(TOP_VIEW_FILES)
