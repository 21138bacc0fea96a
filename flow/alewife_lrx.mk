.DEFAULT_GOAL := place-top
TOOL_THREADS := 6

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
PARTITION_CORNER_LIBS ?= $(wildcard $(PARTITION_VIEWS)/lrx_port_*.lib)
PARTITION_ARRIVALS ?= $(wildcard $(PARTITION_BUILD)/reports/final_arrivals_*.tsv)

# stages and the files that each one reads besides its script and the settings
TOP_floorplan_INPUTS = $(PARTITION_LEF) $(addprefix $(TOP_SCRIPTS)/,macros.tcl pins.tcl taps.tcl pdn.tcl)
TOP_scan_swap_INPUTS = flow/common/scan.tcl
TOP_place_INPUTS = $(PARTITION_LIBS) $(TOP_SDC) $(TOP_SDC_DEPS) flow/common/power.tcl
TOP_scan_stitch_INPUTS = $(PARTITION_LIBS) $(TOP_SDC) $(TOP_SDC_DEPS) flow/common/scan.tcl $(TOP_SCRIPTS)/clocks.tcl
TOP_cts_INPUTS = $(PARTITION_LIBS) $(PARTITION_ARRIVALS) $(TOP_SDC) $(TOP_SDC_DEPS) $(TOP_SCRIPTS)/clocks.tcl $(TOP_SCRIPTS)/modes.tcl
TOP_scan_order_INPUTS = $(PARTITION_LIBS) flow/common/scan.tcl $(TOP_SCRIPTS)/clocks.tcl
TOP_repair_INPUTS = $(PARTITION_CORNER_LIBS) $(TOP_SDC) $(TOP_SDC_DEPS) $(TOP_SCRIPTS)/clocks.tcl $(TOP_SCRIPTS)/modes.tcl $(TOP_SCRIPTS)/hold_ends.tcl
TOP_route_INPUTS = $(TOP_repair_INPUTS)
TOP_finish_INPUTS = $(TOP_repair_INPUTS) $(PARTITION_ARRIVALS)
TOP_timing_INPUTS = $(PARTITION_LIBS) $(PARTITION_CLOCKS) $(TOP_SDC) $(TOP_SDC_DEPS) $(TOP_SCRIPTS)/budgets.tcl

include tools/top.mk

$(eval $(call top_stage,floorplan,synth))
$(eval $(call top_stage,scan_swap,floorplan))
$(eval $(call top_stage,place,scan_swap))
$(eval $(call top_stage,scan_stitch,place))
$(eval $(call top_stage,cts,scan_stitch))
$(eval $(call top_stage,scan_order,cts))
$(eval $(call top_stage,repair,scan_order))
$(eval $(call top_stage,route,repair))
$(eval $(call top_stage,eco,route))
$(eval $(call top_stage,finish,eco))
$(eval $(call top_timing,place))
$(eval $(call top_timing,cts))
SIGNOFF ?= signoff

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top signoff-top-layout
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.png
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png $(TOP_BUILD)/reports/place_summary.txt
cts-top: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/reports/cts_summary.txt
route-top: $(TOP_BUILD)/route.odb
final-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

# final files, written by the last layout stage
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/finish.odb ;

# layout stream
# KLayout merges the kit's cell layouts and the partition's own layout into the
# routed top. The kit has no layout of the SRAM, whose cell stays empty.
TOP_CELL_GDS := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(call kit_vt_tag,$(vt))_220121a.gds)
TOP_PIN_DATATYPE := 251
PARTITION_GDS ?= $(firstword $(wildcard $(PARTITION_VIEWS)/lrx_port.gds $(PARTITION_BUILD)/final.gds))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def flow/common/merge_gds.py $(PARTITION_GDS)
	@echo "layout stream of $(TOP)"
	@$(PYTHON) flow/common/merge_gds.py --def $< --top $(TOP) --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(PARTITION_LEF),--lef $(lef)) \
	  $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block $(PARTITION_GDS) \
	  --allow-empty '$(TOP_SRAM_CELLS)' --pin-datatype $(TOP_PIN_DATATYPE) --out $@
TOP_SRAM_CELLS := fakeregfile_.*

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(TOP_SCRIPTS)/image.tcl
	@$(TOP_STAGE_ENV) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(TOP_SCRIPTS)/image.tcl > $(TOP_BUILD)/logs/image_final.log 2>&1

# own checks: clock targets and scan chains
TOP_FABRIC_SKEW_PS := 80
TOP_FABRIC_INSERTION_PS := 350
TOP_WRITE_OFFSET_PS := 100
.PHONY: check-clocks-top check-chains-top check-vt-top
check-clocks-top: $(TOP_BUILD)/finish.odb
	$(call check_result,clocks_top,$(PYTHON) scripts/top_clocks.py $(wildcard $(TOP_BUILD)/reports/final_clocks_*.txt) \
	  --fabric-skew $(TOP_FABRIC_SKEW_PS) --fabric-insertion $(TOP_FABRIC_INSERTION_PS) --write-offset $(TOP_WRITE_OFFSET_PS))

check-chains-top: $(TOP_BUILD)/scan_order.odb
	$(call check_result,chains_top,$(PYTHON) scripts/top_chains.py $(TOP_BUILD)/scan_order_chains.txt --count 8 --partitions 8)

TOP_SLVT_PERCENT := 28
check-vt-top: $(TOP_BUILD)/final.v
	$(call check_result,vt_top,$(PYTHON) scripts/check_vt.py $< --limit $(TOP_SLVT_PERCENT))

# floorplan of the routed top: outline, channels, macros, pin sides and routing layers
# An outline of about 2:1 is taken as within 10% of 2:1.
TOP_CHANNEL_LIMIT_UM := 10
TOP_ASPECT := 2
TOP_ASPECT_TOLERANCE_PERCENT := 10
TOP_FLOORPLAN_CHECK = $(PYTHON) scripts/check_top_floorplan.py --settings $(TOP_SCRIPTS)/settings.tcl \
  --partition-settings flow/lrx_port/settings.tcl --tech-lef $(KIT_TECH_LEF) \
  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(PARTITION_LEF),--lef $(lef)) \
  --channel-limit $(TOP_CHANNEL_LIMIT_UM) --aspect $(TOP_ASPECT) --aspect-tolerance $(TOP_ASPECT_TOLERANCE_PERCENT)

.PHONY: check-floorplan-top case-floorplan-top
check-floorplan-top: $(TOP_BUILD)/final.def
	$(call check_result,floorplan_top,$(TOP_FLOORPLAN_CHECK) --def $< --reports $(TOP_BUILD)/reports)

# each case edits a copy of the routed DEF and must fail with its own fault
top_floorplan_case = ! $(TOP_FLOORPLAN_CHECK) --def $(TOP_BUILD)/final.def --edits tests/cases/$(1).edits \
  --work $(BUILD)/checks/case_$(1) > $(BUILD)/checks/case_$(1).txt && grep '$(2)' $(BUILD)/checks/case_$(1).txt \
  && tail -1 $(BUILD)/checks/case_$(1).txt | grep '^FAIL:'

case-floorplan-top: $(TOP_BUILD)/final.def
	@mkdir -p $(BUILD)/checks
	$(call top_floorplan_case,floorplan_channel_wide,^FAULT channel u_port2 to u_port3 is 10.542 um)
	$(call top_floorplan_case,floorplan_sram_unmirrored,^FAULT port 2: SRAM orientations west to east R0 R0 MY R0)
	$(call top_floorplan_case,floorplan_egress_pin_south,^FAULT pin eg_data\[300\] is on the south edge)

# sign-off of the layout, without the design rule and layout checks
TOP_LAYOUT_CHECKS := placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
signoff-top-layout: $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/$(TOP).toml --only $(TOP_LAYOUT_CHECKS) --out $(BUILD)/signoff/$(TOP)_layout

# hold endpoints by class on the database that hold repair starts from, with the worst
# and the median path of each class at both repair corners
HOLD_CAUSES_STAGE ?= scan_order
.PHONY: hold-causes-top
hold-causes-top: $(TOP_BUILD)/reports/hold_causes.txt
$(TOP_BUILD)/reports/hold_causes.txt: $(TOP_BUILD)/$(HOLD_CAUSES_STAGE).odb $(TOP_SCRIPTS)/hold_causes.tcl $(TOP_repair_INPUTS)
	@$(TOP_STAGE_ENV) CAUSES_STAGE=$(HOLD_CAUSES_STAGE) CAUSES_OUT=$@.new \
	  $(call layout_session,$(TOP_SCRIPTS)/hold_causes.tcl,$(TOP_BUILD)/logs/hold_causes.log)
	@mv $@.new $@
	@sed -n '1,/^$$/p;/^scene/,/^$$/p' $@

# hold slack of the routed top with the repair's placement estimate against sign-off's
# extraction, at each repair corner: sign-off's parasitics of the run in GAP_RUN, or the
# file named by GAP_SPEF
GAP_RUN ?= $(BUILD)/signoff/$(TOP)
GAP_SPEF ?= $(GAP_RUN)/parasitics
.PHONY: hold-gap-top
hold-gap-top: $(foreach corner,slow fast,$(TOP_BUILD)/reports/hold_gap_$(corner).txt)
$(TOP_BUILD)/reports/hold_gap_%.txt: $(TOP_BUILD)/finish.odb $(TOP_SCRIPTS)/hold_gap.tcl
	@$(TOP_STAGE_ENV) GAP_STAGE=finish GAP_SPEF_DIR=$(GAP_SPEF) GAP_CORNER=$* GAP_OUT=$@.new \
	  $(call layout_session,$(TOP_SCRIPTS)/hold_gap.tcl,$(TOP_BUILD)/logs/hold_gap_$*.log)
	@mv $@.new $@
	@cat $@
