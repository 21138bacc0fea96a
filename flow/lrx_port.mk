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
lrx_port_LAYOUT_HOOKS := tools/layout_hooks.tcl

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
lrx_port_cts_SECTIONS := modes,clock,forwarded
lrx_port_repair_SECTIONS := modes,clock,forwarded,repair
lrx_port_route_SECTIONS := modes,clock,forwarded,repair,route
lrx_port_finish_SECTIONS := modes,floorplan,clock,forwarded,repair,finish
$(eval $(call synthesis_rule,lrx_port))
$(eval $(call layout_stage,lrx_port,floorplan,synth))
$(eval $(call layout_stage,lrx_port,pins,floorplan))
$(eval $(call layout_stage,lrx_port,pdn,pins))
$(eval $(call layout_stage,lrx_port,scan_swap,pdn))
$(eval $(call layout_stage,lrx_port,place_global,scan_swap))
$(eval $(call layout_stage,lrx_port,scan_stitch,place_global))
$(eval $(call layout_stage,lrx_port,place_detail,scan_stitch))
$(eval $(call layout_stage,lrx_port,checks,scan_stitch))
$(eval $(call layout_stage,lrx_port,cts,place_detail))
$(eval $(call layout_stage,lrx_port,repair,cts))
$(eval $(call layout_stage,lrx_port,route,repair))
$(eval $(call layout_stage,lrx_port,finish,route))
$(eval $(call equivalence_rule,lrx_port,$(PORT_BUILD)/checks.v,$(PORT_BUILD)/equiv))
$(foreach corner,slow typical fast,$(eval $(call view_rule,lrx_port,$(corner),finish)))

.PHONY: synth-port floorplan-port place-port ci-port check-floorplan-port views-port
.PHONY: cts-port route-port final-port check-clocks-port check-vt-port signoff-port
synth-port: $(PORT_BUILD)/synth.v
floorplan-port: $(PORT_BUILD)/pdn.odb
place-port: $(PORT_BUILD)/place_detail.odb check-floorplan-port
cts-port: $(PORT_BUILD)/repair.odb
route-port: $(PORT_BUILD)/route.odb
final-port: $(PORT_BUILD)/final.def $(PORT_BUILD)/final.gds

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/lrx_port/settings.tcl \
  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_SRAM_LEF),--lef $(lef)) --chains $(PORT_BUILD)/scan_chains.txt

# final files, written by the last layout stage
$(PORT_BUILD)/final.def $(PORT_BUILD)/final.v $(PORT_BUILD)/final.spef: $(PORT_BUILD)/finish.odb ;

# layout stream, the kit's cell layouts merged in
lrx_port_CELL_GDS := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(call kit_vt_tag,$(vt))_220121a.gds)
lrx_port_PIN_DATATYPE := 251

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.def flow/common/stream_gds.py
	@echo "layout stream of lrx_port"
	@$(PYTHON) flow/common/stream_gds.py --def $< --top lrx_port --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEFS),--lef $(lef)) $(foreach gds,$(lrx_port_CELL_GDS),--gds $(gds)) \
	  --pin-datatype $(lrx_port_PIN_DATATYPE) --out $@

# views for the top
LRX_PORT_VIEWS := $(foreach corner,slow typical fast,$(PORT_BUILD)/views/lrx_port_$(corner).lib) \
  $(PORT_BUILD)/views/lrx_port.lef $(PORT_BUILD)/views/lrx_port.gds
$(foreach corner,slow typical fast,$(PORT_BUILD)/views/lrx_port_$(corner).lib): $(PORT_BUILD)/final.spef
$(PORT_BUILD)/views/lrx_port.lef: $(PORT_BUILD)/views/lrx_port_slow.lib ;
$(PORT_BUILD)/views/lrx_port.gds: $(PORT_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

views-port: $(LRX_PORT_VIEWS)

# own checks: muxed port clock and threshold voltages
lrx_port_CLOCK_SKEW_PS := 80
lrx_port_CLOCK_INSERTION_PS := 595
# qw_clk must lead the registers by about the top's write-stage tree, so that the write
# stage is clocked with the partition's registers (flow/lrx_port/settings.tcl)
lrx_port_FORWARDED_LEAD_PS := 150 200
lrx_port_SLVT_PERCENT := 28
lrx_port_ARRIVALS := $(foreach mode,rate_a rate_b,$(foreach corner,slow typical fast,\
  $(PORT_BUILD)/reports/final_arrivals_$(mode)_$(corner).tsv))

check-clocks-port: $(PORT_BUILD)/finish.odb
	$(call check_result,clocks_port,$(PYTHON) scripts/check_clocks.py $(lrx_port_ARRIVALS) --clocks pclk_a pclk_b --forwarded qw_clk \
	  --skew $(lrx_port_CLOCK_SKEW_PS) --insertion $(lrx_port_CLOCK_INSERTION_PS) --lead $(lrx_port_FORWARDED_LEAD_PS) --lead-corner slow)

check-vt-port: $(PORT_BUILD)/final.v
	$(call check_result,vt_port,$(PYTHON) scripts/check_vt.py $< --limit $(lrx_port_SLVT_PERCENT))

# full sign-off of the partition; it empties its folder first
SIGNOFF ?= signoff
signoff-port: $(PORT_BUILD)/synth.v $(PORT_BUILD)/final.def $(PORT_BUILD)/final.gds
	$(SIGNOFF) run signoff/lrx_port.toml -j $(SIGNOFF_PORT_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lrx_port

check-floorplan-port: $(PORT_BUILD)/place_detail.odb
	$(FLOORPLAN_CHECK) --def $(PORT_BUILD)/place_detail.def

ci-port: $(PORT_BUILD)/checks.odb $(PORT_BUILD)/equiv/equiv.pass
	$(FLOORPLAN_CHECK) --def $(PORT_BUILD)/checks.def
$(PORT_BUILD)/checks.v: $(PORT_BUILD)/checks.odb ;
