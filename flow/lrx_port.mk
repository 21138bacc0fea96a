include flow/common/kit.mk
include tools/tools.mk

PORT_BUILD := $(BUILD)/lrx_port

# sources and constraints
lrx_port_FILES ?= $(if $(wildcard rtl/lrx_port.f),rtl/lrx_port.f,$(PORT_BUILD)/sources.f)
lrx_port_SDC ?= $(if $(wildcard constraints/lrx_port.sdc),constraints/lrx_port.sdc,$(PORT_BUILD)/clocks.sdc)
lrx_port_SDC_DEPS := $(filter-out $(lrx_port_SDC),$(wildcard constraints/lrx_port*.sdc constraints/lrx_port*.tcl))
lrx_port_SDC_DIRS := /opt/signoff
lrx_port_VIEW_SDC ?= $(if $(wildcard constraints/lrx_port_views.sdc),constraints/lrx_port_views.sdc,$(lrx_port_SDC))
lrx_port_MODE := rate_a
lrx_port_PARAMETERS := $(if $(MATCH_ENTRIES),MATCH_ENTRIES=$(MATCH_ENTRIES))
lrx_port_PLANNED_CELLS := 26000
lrx_port_CLOCKS := pclk_a pclk_b rclk scan_clk
lrx_port_EQUIV_CONSTANTS := scan_en=0
lrx_port_EQUIV_REMOVED := scan_out

$(PORT_BUILD)/sources.f:
	@mkdir -p $(@D)
	printf '%s\n' rtl/lrx_pkg.sv rtl/lrx_port.sv > $@

# clock-only constraints until constraints/lrx_port.sdc is committed
$(PORT_BUILD)/clocks.sdc:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'create_clock -name pclk_a -period 1000 [get_ports pclk_a]' \
	  'create_clock -name pclk_b -period 2000 [get_ports pclk_b]' \
	  'create_clock -name rclk -period 10000 [get_ports rclk]' \
	  'create_clock -name scan_clk -period 10000 [get_ports scan_clk]' \
	  'set_clock_uncertainty -setup 30 [get_clocks pclk_a]' \
	  'set_clock_uncertainty -setup 60 [get_clocks pclk_b]' \
	  'set_clock_uncertainty -setup 300 [get_clocks {rclk scan_clk}]' \
	  'set_clock_uncertainty -hold 8 [all_clocks]' \
	  'set_clock_groups -logically_exclusive -group pclk_a -group pclk_b -group scan_clk' \
	  'set_clock_groups -asynchronous -group {pclk_a pclk_b scan_clk} -group rclk' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' > $@

$(BUILD)/lrx_port/stamp/synth: | $(lrx_port_FILES) $(lrx_port_SDC)

# stages and the sections of the settings that each one reads
lrx_port_floorplan_SECTIONS := modes,floorplan,routing,pins,scan
lrx_port_pins_SECTIONS := pins,scan
lrx_port_pdn_SECTIONS := power
lrx_port_scan_swap_SECTIONS := scan
lrx_port_place_global_SECTIONS := placement,timing
lrx_port_scan_stitch_SECTIONS := scan
lrx_port_place_detail_SECTIONS := placement,timing,power
lrx_port_checks_SECTIONS := placement,power,floorplan
$(eval $(call synthesis_rule,lrx_port))
$(eval $(call layout_stage,lrx_port,floorplan,synth))
$(eval $(call layout_stage,lrx_port,pins,floorplan))
$(eval $(call layout_stage,lrx_port,pdn,pins))
$(eval $(call layout_stage,lrx_port,scan_swap,pdn))
$(eval $(call layout_stage,lrx_port,place_global,scan_swap))
$(eval $(call layout_stage,lrx_port,scan_stitch,place_global))
$(eval $(call layout_stage,lrx_port,place_detail,scan_stitch))
$(eval $(call layout_stage,lrx_port,checks,scan_stitch))
$(eval $(call equivalence_rule,lrx_port,$(PORT_BUILD)/checks.v,$(PORT_BUILD)/equiv))
$(foreach corner,slow typical fast,$(eval $(call view_rule,lrx_port,$(corner),place_detail)))

.PHONY: synth-port floorplan-port place-port ci-port check-floorplan-port views-port
synth-port: $(PORT_BUILD)/synth.v
floorplan-port: $(PORT_BUILD)/pdn.odb
place-port: $(PORT_BUILD)/place_detail.odb check-floorplan-port

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/lrx_port/settings.tcl \
  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_SRAM_LEF),--lef $(lef)) --chains $(PORT_BUILD)/scan_chains.txt

views-port: $(foreach corner,slow typical fast,$(PORT_BUILD)/views/lrx_port_$(corner).lib)

check-floorplan-port: $(PORT_BUILD)/place_detail.odb
	$(FLOORPLAN_CHECK) --def $(PORT_BUILD)/place_detail.def

ci-port: $(PORT_BUILD)/checks.odb $(PORT_BUILD)/equiv/equiv.pass
	$(FLOORPLAN_CHECK) --def $(PORT_BUILD)/checks.def
$(PORT_BUILD)/checks.v: $(PORT_BUILD)/checks.odb ;
