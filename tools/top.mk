OPENROAD ?= openroad
SDC_HELPERS ?= /opt/signoff
TOP_SCRIPTS := flow/$(TOP)
TOP_RTL = $(wildcard $(shell cat $(TOP_FILES)))

TOP_STAGE_ENV = TOP_RESULTS=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  TOP_MODE=$(TOP_MODE) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIBS="$(PARTITION_LIBS)" \
  KIT_DIR=$(KIT_DIR) KIT_DONT_USE="$(KIT_DONT_USE)"

define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "layout stage $(1) of $(TOP)"
	@start=$$(date +%s); \
	$(TOP_STAGE_ENV) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit \
	  -log $(TOP_BUILD)/logs/$(1).log $(TOP_SCRIPTS)/$(1).tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error" $(TOP_BUILD)/logs/$(1).log | tail -5; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s"
endef

# synthesis of the top, partitions as black boxes
$(TOP_BUILD)/synth.v: $(TOP_FILES) $(TOP_RTL) tools/synth_top.tcl $(TOP_SDC) $(TOP_SDC_DEPS)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/synth
	@echo "synthesis of $(TOP)"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_FILES=$(TOP_FILES) \
	SYNTH_PARTITIONS="$(TOP_PARTITIONS)" SYNTH_KEEP="$(TOP_KEEP_MODULES)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_HELPERS=$(SDC_HELPERS) \
	SYNTH_MODE=$(TOP_MODE) \
	SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" TOOL_THREADS=$(TOOL_THREADS) \
	  $(GATESYN) tools/synth_top.tcl > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(TOP_BUILD)/logs/synth.log || true
	cp $(TOP_BUILD)/synth/synth.v $@

# abstract of the partition from its latest database
$(TOP_BUILD)/lrx_port_abstract.lef: $(PARTITION_DB) $(TOP_SCRIPTS)/abstract.tcl
	@test -n "$(PARTITION_DB)" || { echo "no partition database under $(PARTITION_BUILD)"; exit 1; }
	@mkdir -p $(TOP_BUILD)/logs
	PARTITION_DB=$(PARTITION_DB) ABSTRACT_LEF=$@ \
	  $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit -log $(TOP_BUILD)/logs/abstract.log \
	  $(TOP_SCRIPTS)/abstract.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error" $(TOP_BUILD)/logs/abstract.log | tail -5; exit 1; }

# layout stages
$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(PARTITION_LEF) $(addprefix $(TOP_SCRIPTS)/, \
  settings.tcl floorplan.tcl macros.tcl pins.tcl taps.tcl pdn.tcl)
	$(call top_stage,floorplan)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb $(PARTITION_LIBS) $(TOP_SDC) $(TOP_SDC_DEPS) \
  $(addprefix $(TOP_SCRIPTS)/, settings.tcl place.tcl)
	$(call top_stage,place)

# pictures
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb $(TOP_SCRIPTS)/image.tcl
	$(TOP_STAGE_ENV) IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(TOP_SCRIPTS)/image.tcl > $(TOP_BUILD)/logs/image_$*.log 2>&1
