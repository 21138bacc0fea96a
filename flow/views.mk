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

# Every level hands off its layout stream, netlists with and without the physical
# cells, parasitics of each corner and constraints of each mode. The constraints of
# level $(1) refer to the slow views $(2) of the partitions it holds.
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

# checks of the views
# The handed-off constraints of both levels are timed against their sources. The
# top's timing models are read by the open timer in a harness and compared port by
# port with flat timing of both netlists, and its abstract is read by the open
# router, which places a few cells at its pins and routes them.
VIEWS_CHECKS := $(BUILD)/checks
VIEWS_CHECK_JOBS ?= 2
STA ?= sta
OPENROAD ?= openroad
VIEWS_TIMING_CHECK = $(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --jobs $(VIEWS_CHECK_JOBS) --sta $(STA)

.PHONY: views-check views-check-sdc views-check-timing views-check-router views-check-case

views-check: views-check-sdc views-check-timing views-check-router

views-check-timing: $(TOP_VIEW_FILES) $(PORT_VIEW_FILES)
	$(VIEWS_TIMING_CHECK) --work $(VIEWS_CHECKS)/views_timing --result $(VIEWS_CHECKS)/views_timing.txt

# timing of level $(1) in mode $(2) with constraints $(4), named $(3), at the slow
# corner; $(5) is the Liberty of the partitions it holds
define views_sdc_timing
$(VIEWS_CHECKS)/views_sdc/$(1)_$(2)_$(3).txt: $(4) $(VIEWS_SOURCE)/$(1)/finish.odb $(VIEWS_DIR)/$(1)/$(1)_slow.spef \
  scripts/views_sdc_timing.tcl $(5)
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "timing of $(1) in $(2) with the $(3) constraints"
	@VIEWS_MODE=$(2) VIEWS_LIBS="$$(KIT_SLOW_LIBS) $(5)" VIEWS_DATABASE=$(VIEWS_SOURCE)/$(1)/finish.odb \
	VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_slow.spef VIEWS_CONSTRAINTS=$(4) VIEWS_OUT=$$@ \
	  $$(call layout_session,scripts/views_sdc_timing.tcl,$(VIEWS_CHECKS)/views_sdc/$(1)_$(2)_$(3).log)
endef
VIEWS_SDC_PAIRS := $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(level)_$(mode)))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),\
  $(eval $(call views_sdc_timing,$(level),$(mode),source,constraints/$(level).sdc,$(if $(filter alewife_lrx,$(level)),$(PORT_VIEWS)/lrx_port_slow.lib)))\
  $(eval $(call views_sdc_timing,$(level),$(mode),views,$(VIEWS_DIR)/$(level)/$(level)_$(mode).sdc,$(if $(filter alewife_lrx,$(level)),$(PORT_VIEWS)/lrx_port_slow.lib)))))

# Each level is timed in every mode once with its source constraints and once with
# the handed-off ones, and the two reports must be the same.
views-check-sdc: $(foreach pair,$(VIEWS_SDC_PAIRS),$(VIEWS_CHECKS)/views_sdc/$(pair)_source.txt $(VIEWS_CHECKS)/views_sdc/$(pair)_views.txt)
	@cd $(VIEWS_CHECKS)/views_sdc && differ=0 && \
	for pair in $(VIEWS_SDC_PAIRS); do \
	  if cmp -s $${pair}_source.txt $${pair}_views.txt; then \
	    echo "$$pair: the same timing, $$(head -2 $${pair}_views.txt | paste -sd ' ')"; \
	  else echo "$$pair: the timing differs"; differ=$$((differ + 1)); fi; \
	done > ../views_sdc.txt && \
	if [ $$differ -eq 0 ]; then echo PASS; else echo "FAIL: $$differ modes timed differently with the handed-off constraints"; fi >> ../views_sdc.txt
	@cat $(VIEWS_CHECKS)/views_sdc.txt
	@tail -1 $(VIEWS_CHECKS)/views_sdc.txt | grep -q '^PASS'

# router harness on abstract $(1), in folder $(2), verdict in $(3)
views_router_check = ROUTER_WORK=$(2) ROUTER_RESULT=$(3) ROUTER_BLOCK_LEF=$(1) \
  ROUTER_BLOCK_LIB=$(TOP_VIEWS)/alewife_lrx_rate_a_slow.lib ROUTER_HARNESS=tests/cases/views_router_harness.v \
  ROUTER_SITE=asap7sc7p5t $(OPENROAD) -threads 4 -no_splash -exit scripts/views_router.tcl > $(2)/router.log 2>&1

views-check-router: $(TOP_VIEWS)/alewife_lrx.lef $(TOP_VIEWS)/alewife_lrx_rate_a_slow.lib
	@mkdir -p $(VIEWS_CHECKS)/views_router
	@rm -f $(VIEWS_CHECKS)/views_router.txt
	$(call views_router_check,$(TOP_VIEWS)/alewife_lrx.lef,$(VIEWS_CHECKS)/views_router,$(VIEWS_CHECKS)/views_router.txt) \
	  || { tail -5 $(VIEWS_CHECKS)/views_router/router.log; exit 1; }
	@cat $(VIEWS_CHECKS)/views_router.txt
	@tail -1 $(VIEWS_CHECKS)/views_router.txt | grep -q '^PASS'

# Each part must fail on a bad view: the constraints check on the top's rate_a
# constraints with 10 ps of setup uncertainty on fclk in place of 30, the timing
# check on models whose tables are scaled by 10%, reusing the flat timing of the last
# views-check-timing, and the router check on an abstract with ring_in_valid moved
# 20 um into the block.
VIEWS_BAD_SDC := $(VIEWS_CHECKS)/case_views_sdc
VIEWS_BURIED := $(VIEWS_CHECKS)/case_views_buried

views-check-case: $(TOP_VIEW_FILES) $(PORT_VIEW_FILES) $(VIEWS_CHECKS)/views_sdc/alewife_lrx_rate_a_source.txt
	@mkdir -p $(VIEWS_BAD_SDC)
	sed 's/^set_clock_uncertainty -setup 30.0000 fclk$$/set_clock_uncertainty -setup 10.0000 fclk/' \
	  $(TOP_VIEWS)/alewife_lrx_rate_a.sdc > $(VIEWS_BAD_SDC)/alewife_lrx_rate_a.sdc
	grep -q '^set_clock_uncertainty -setup 10.0000 fclk$$' $(VIEWS_BAD_SDC)/alewife_lrx_rate_a.sdc
	VIEWS_MODE=rate_a VIEWS_LIBS="$(KIT_SLOW_LIBS) $(PORT_VIEWS)/lrx_port_slow.lib" \
	VIEWS_DATABASE=$(VIEWS_SOURCE)/alewife_lrx/finish.odb VIEWS_SPEF=$(TOP_VIEWS)/alewife_lrx_slow.spef \
	VIEWS_CONSTRAINTS=$(VIEWS_BAD_SDC)/alewife_lrx_rate_a.sdc VIEWS_OUT=$(VIEWS_BAD_SDC)/timing.txt \
	  $(call layout_session,scripts/views_sdc_timing.tcl,$(VIEWS_BAD_SDC)/timing.log)
	! cmp $(VIEWS_CHECKS)/views_sdc/alewife_lrx_rate_a_source.txt $(VIEWS_BAD_SDC)/timing.txt
	! $(VIEWS_TIMING_CHECK) --work $(VIEWS_CHECKS)/views_timing --result $(VIEWS_CHECKS)/case_views_scaled.txt \
	  --edits tests/cases/views_scaled_arcs.edits > /dev/null
	tail -1 $(VIEWS_CHECKS)/case_views_scaled.txt | grep '^FAIL:'
	@mkdir -p $(VIEWS_BURIED)
	@rm -f $(VIEWS_BURIED).txt
	sed '/PIN ring_in_valid$$/,/END ring_in_valid/ s/RECT  0 \([0-9.]*\) 0.084 /RECT  20 \1 20.084 /' \
	  $(TOP_VIEWS)/alewife_lrx.lef > $(VIEWS_BURIED)/alewife_lrx.lef
	grep -q 'RECT  20 [0-9.]* 20.084 ' $(VIEWS_BURIED)/alewife_lrx.lef
	! $(call views_router_check,$(VIEWS_BURIED)/alewife_lrx.lef,$(VIEWS_BURIED),$(VIEWS_BURIED).txt)
	tail -1 $(VIEWS_BURIED).txt | grep '^FAIL:'
