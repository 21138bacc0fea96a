OPENROAD ?= openroad
SDC_HELPERS ?= /opt/signoff
TOP_SCRIPTS := flow/$(TOP)
TOP_RTL = $(wildcard $(shell cat $(TOP_FILES)))

TOP_STAGE_ENV = TOP_RESULTS=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  TOP_MODE=$(TOP_MODE) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIBS="$(PARTITION_LIBS)" \
  PARTITION_CLOCKS="$(PARTITION_CLOCKS)" \
  KIT_DIR=$(KIT_DIR) KIT_DONT_USE="$(KIT_DONT_USE)" \
  CTS_SKEW_OPTION="$(TOP_CTS_SKEW_OPTION)" HOLD_OPTIONS="$(TOP_HOLD_OPTIONS)" \
  ROUTE_FINISH="$(TOP_ROUTE_FINISH)" WIRING_CHECK="$(TOP_WIRING_CHECK)" \
  ROUTE_REPAIR_SETTING="$(TOP_ROUTE_REPAIR_SETTING)"

# the layout tool's own commands and options that the top's stages use where given:
# the tree builder's skew limit, hold repair that ends at its buffer limit with a
# warning, the command that mends the router's last markers and returns the count
# left, the wiring check that returns the faults, and the setting that keeps the
# repair on global routes from buffering nets near blocks for sharper edges
TOP_CTS_SKEW_OPTION := -max_skew
TOP_HOLD_OPTIONS := -warn_on_max_buffer_count
TOP_ROUTE_FINISH := finish_route
TOP_WIRING_CHECK := check_wiring
TOP_ROUTE_REPAIR_SETTING := set_signoff_parts -noise_cures 0
TOP_TOOL_SETTINGS = $(TOP_CTS_SKEW_OPTION) $(TOP_HOLD_OPTIONS) $(TOP_ROUTE_FINISH) $(TOP_WIRING_CHECK) \
  $(TOP_ROUTE_REPAIR_SETTING)

# synthesis of the top, partitions as black boxes
# The stamp hashes the sources that this checkout has, so that a top-only checkout
# without the partition's own files still builds.
$(TOP_BUILD)/stamp/synth: FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(TOP_MODE) $(TOP_PARTITIONS) $(TOP_KEEP_MODULES) $(KIT_VTS) $(KIT_DONT_USE)" \
	  $(TOP_FILES) $(TOP_RTL) tools/synth_top.tcl $(TOP_SDC) $(TOP_SDC_DEPS)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamp/synth
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/synth
	@echo "synthesis of $(TOP)"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_FILES=$(TOP_FILES) \
	SYNTH_PARTITIONS="$(TOP_PARTITIONS)" SYNTH_KEEP="$(TOP_KEEP_MODULES)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_HELPERS=$(SDC_HELPERS) \
	SYNTH_MODE=$(TOP_MODE) \
	SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" TOOL_THREADS=$(TOOL_THREADS) \
	  $(GATESYN) tools/synth_top.tcl > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(TOP_BUILD)/logs/synth.log || true
	@cp $(TOP_BUILD)/synth/synth.v $@

# abstract of the partition from its latest database
$(TOP_BUILD)/stamp/abstract: FORCE
	@test -n "$(PARTITION_DB)" || { echo "no partition database under $(PARTITION_BUILD)"; exit 1; }
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" $(PARTITION_DB) $(TOP_SCRIPTS)/abstract.tcl

$(TOP_BUILD)/lrx_port_abstract.lef: $(TOP_BUILD)/stamp/abstract
	@mkdir -p $(TOP_BUILD)/logs
	@PARTITION_DB=$(PARTITION_DB) ABSTRACT_LEF=$@ \
	  $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit -log $(TOP_BUILD)/logs/abstract.log \
	  $(TOP_SCRIPTS)/abstract.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error" $(TOP_BUILD)/logs/abstract.log | tail -5; exit 1; }

# one layout stage of the top: stage $(1) after stage $(2), which is synth for the netlist
# The stage reads $(2)'s database and writes its own .odb and .def. Its stamp hashes the
# stamp of the stage before, the settings, its own script and the files named by
# TOP_$(1)_INPUTS, so a stage is redone when the content of one of them changes, and
# never for a date alone.
define top_stage
$(TOP_BUILD)/stamp/$(1): $(TOP_BUILD)/stamp/$(2) $$(TOP_$(1)_INPUTS) FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS) $$(KIT_VTS) $$(KIT_DONT_USE) $$(TOP_MODE) $$(TOP_TOOL_SETTINGS)" \
	  $(TOP_BUILD)/stamp/$(2) $(TOP_SCRIPTS)/settings.tcl $(TOP_SCRIPTS)/$(1).tcl $$(TOP_$(1)_INPUTS)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamp/$(1) | $(TOP_BUILD)/$(if $(filter synth,$(2)),synth.v,$(2).odb)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "layout stage $(1) of $(TOP)"
	@start=$$$$(date +%s); \
	$$(TOP_STAGE_ENV) $$(LAYPNR) -threads $$(TOOL_THREADS) -no_splash -exit \
	  -log $(TOP_BUILD)/logs/$(1).log $(TOP_SCRIPTS)/$(1).tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error" $(TOP_BUILD)/logs/$(1).log | tail -5; exit 1; }; \
	echo "$(1) took $$$$(( $$$$(date +%s) - start )) s"

$(TOP_BUILD)/$(1).def: $(TOP_BUILD)/$(1).odb ;
endef

# timing of stage $(1) in every rate mode, one session a mode, and its summary
define top_timing
$(TOP_BUILD)/stamp/$(1)_timing: $(TOP_BUILD)/stamp/$(1) FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS) $$(TOP_TIMING_MODES) $$(TOP_SLACK_LIMITS)" \
	  $(TOP_BUILD)/stamp/$(1) $(TOP_SCRIPTS)/settings.tcl $(TOP_SCRIPTS)/timing.tcl \
	  flow/common/timing_summary.py $$(TOP_timing_INPUTS)

$(TOP_BUILD)/reports/$(1)_summary.txt: $(TOP_BUILD)/stamp/$(1)_timing | $(TOP_BUILD)/$(1).odb
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@for mode in $$(TOP_TIMING_MODES); do \
	  echo "timing of $(TOP) after $(1) in $$$$mode"; \
	  $$(TOP_STAGE_ENV) TIMING_STAGE=$(1) TIMING_MODE=$$$$mode \
	    $$(LAYPNR) -threads $$(TOOL_THREADS) -no_splash -exit \
	    -log $(TOP_BUILD)/logs/$(1)_timing_$$$$mode.log $(TOP_SCRIPTS)/timing.tcl > /dev/null 2>&1 \
	    || { grep -E "ERROR|Error" $(TOP_BUILD)/logs/$(1)_timing_$$$$mode.log | tail -5; exit 1; }; \
	done
	@$$(PYTHON) flow/common/timing_summary.py $(TOP_BUILD)/reports/$(1) $$(TOP_TIMING_MODES) \
	  $$(foreach limit,$$(TOP_SLACK_LIMITS),--limit $$(limit)) --limit-modes "$$(TOP_TIMING_MODES)"
endef

# pictures
.PRECIOUS: $(TOP_BUILD)/stamp/%_image
$(TOP_BUILD)/stamp/%_image: $(TOP_BUILD)/stamp/% FORCE
	@$(STAMP) $@ $(TOP_BUILD)/stamp/$* $(TOP_SCRIPTS)/image.tcl

$(TOP_BUILD)/%.png: $(TOP_BUILD)/stamp/%_image | $(TOP_BUILD)/%.odb
	@$(TOP_STAGE_ENV) IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(TOP_SCRIPTS)/image.tcl > $(TOP_BUILD)/logs/image_$*.log 2>&1
