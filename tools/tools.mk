ifndef TOOLS_MK
TOOLS_MK := 1

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8
PYTHON ?= python3

BUILD ?= build
STAMP := $(PYTHON) flow/common/stamp.py
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1) $(shell $(LAYPNR) -version 2>/dev/null | head -1)

.PHONY: FORCE
FORCE:

# synthesis of design $(1)
# Design variables: $(1)_FILES (source list), $(1)_SDC, $(1)_SDC_DEPS, $(1)_SDC_DIRS
# (folders that the constraints source from), $(1)_MODE, $(1)_PARAMETERS.
define synthesis_rule
$(BUILD)/$(1)/stamp/synth: FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS) $$($(1)_PARAMETERS) $$($(1)_MODE) $$(KIT_VTS) $$(KIT_DONT_USE)" \
	  --file-list $$($(1)_FILES) tools/synth.tcl $$($(1)_SDC) $$($(1)_SDC_DEPS)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamp/synth
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/synth
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_FILES=$$($(1)_FILES) \
	SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIRS="$$($(1)_SDC_DIRS)" SYNTH_MODE=$$($(1)_MODE) SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	SYNTH_LIBS="$$(KIT_SLOW_LIBS)" SYNTH_DONT_USE="$$(KIT_DONT_USE)" TOOL_THREADS=$$(TOOL_THREADS) \
	  $$(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(BUILD)/$(1)/logs/synth.log || true
	@cp $(BUILD)/$(1)/synth/synth.v $$@
	@mkdir -p $(BUILD)/$(1)/reports
	@$$(PYTHON) flow/common/cell_counts.py $$@ --plan $$($(1)_PLANNED_CELLS) | tee $(BUILD)/$(1)/reports/synth_cells.txt
endef

# one layout stage: design $(1), stage $(2), previous stage $(3)
# A stage reads $(3)'s database (the netlist after synthesis) and writes its own
# .odb and .def. Its stamp hashes its scripts, the sections of the settings named by
# $(1)_$(2)_SECTIONS (all of them if none are named) and the stamp of the stage before.
# $(1)_LAYOUT_HOOKS names the file of this tool's own commands that later stages source.
define layout_stage
$(BUILD)/$(1)/stamp/$(2): $(BUILD)/$(1)/stamp/$(3) FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS) $$(KIT_VTS) $$($(1)_LAYOUT_TEXT)" \
	  $(BUILD)/$(1)/stamp/$(3) flow/$(1)/$(2).tcl \
	  $$(if $$($(1)_$(2)_SECTIONS),--sections flow/$(1)/settings.tcl:$$($(1)_$(2)_SECTIONS),flow/$(1)/settings.tcl) \
	  $$(wildcard flow/common/*.tcl) $$($(1)_SDC) $$($(1)_SDC_DEPS) $$($(1)_LAYOUT_HOOKS)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamp/$(2) | $(BUILD)/$(1)/$(if $(filter synth,$(3)),synth.v,$(3).odb)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "layout stage $(2) of $(1)"
	@start=$$$$(date +%s); \
	DESIGN=$(1) STAGE=$(2) PREVIOUS=$(3) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) \
	TOOL_THREADS=$$(TOOL_THREADS) LAYOUT_HOOKS=$$($(1)_LAYOUT_HOOKS) \
	  $$(LAYPNR) -threads $$(TOOL_THREADS) -no_splash -exit -log $(BUILD)/$(1)/logs/$(2).log \
	  flow/$(1)/$(2).tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error" $(BUILD)/$(1)/logs/$(2).log | tail -5; exit 1; }; \
	echo "$(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# equivalence of design $(1)'s netlist $(2) with its RTL, in folder $(3)
define equivalence_rule
$(3)/equiv.pass: $(2) $(BUILD)/$(1)/stamp/synth tools/equiv/run.py tools/equiv/job.yaml.in
	@echo "equivalence of $(2) with the RTL"
	@$$(PYTHON) tools/equiv/run.py --top $(1) --files $$($(1)_FILES) --netlist $(2) --work $(3) \
	  --libs "$$(KIT_SLOW_LIBS)" --parameters "$$($(1)_PARAMETERS)" --clocks "$$($(1)_CLOCKS)" \
	  --constants "$$($(1)_EQUIV_CONSTANTS)" --remove-ports "$$($(1)_EQUIV_REMOVED)" \
	  --stages $(BUILD)/$(1)/synth/stages --threads $$(TOOL_THREADS)
	@touch $$@
endef

# timing view of design $(1) at corner $(2) (slow, typical, fast) from stage $(3)
# Each corner runs in a session of its own, with the constraints of $(1)_VIEW_SDC.
define view_rule
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/$(3).odb flow/$(1)/views.tcl $$($(1)_VIEW_SDC)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/views
	@echo "views of $(1) at the $(2) corner"
	@DESIGN=$(1) STAGE=views PREVIOUS=$(3) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_VIEW_SDC) \
	CORNER=$(2) CORNER_LIBS="$$(KIT_$(shell echo $(2) | tr a-z A-Z)_LIBS)" TOOL_THREADS=$$(TOOL_THREADS) \
	  $$(LAYPNR) -threads $$(TOOL_THREADS) -no_splash -exit -log $(BUILD)/$(1)/logs/views_$(2).log \
	  flow/$(1)/views.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error" $(BUILD)/$(1)/logs/views_$(2).log | tail -5; exit 1; }
endef

endif
