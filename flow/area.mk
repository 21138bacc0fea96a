# area by class of cell, from the routed layouts
# LAYOUT_BUILD names the build folder whose layouts are read; the tables go to this
# build's checks folder either way.
LAYOUT_BUILD ?= $(BUILD)
AREA_LEVELS := lrx_port alewife_lrx
AREA_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)
AREA_alewife_lrx_LEFS = $(firstword $(wildcard $(LAYOUT_BUILD)/lrx_port/views/lrx_port.lef) $(PARTITION_LEF))

# the top's area targets
AREA_alewife_lrx_BARS := hold=8000 placed=57000 ties=200 channel_fill=85

.PHONY: area $(addprefix area-,$(AREA_LEVELS))
area: $(addprefix area-,$(AREA_LEVELS))
# The table is made again on every call, so that a failing bar is never taken for a
# table that is up to date.
$(addprefix area-,$(AREA_LEVELS)): area-%: $(LAYOUT_BUILD)/%/final.def $(LAYOUT_BUILD)/%/synth.v flow/common/cell_area.py
	$(call check_result,area_$*,$(PYTHON) flow/common/cell_area.py --def $< --netlist $(LAYOUT_BUILD)/$*/synth.v --holds \
	  $(foreach lef,$(AREA_LEFS) $(AREA_$*_LEFS),--lef $(lef)) $(foreach bar,$(AREA_$*_BARS),--bar $(bar)))

# pictures of the routed partition and top
PORT_PICTURE := doc/images/lrx_port_routed.png
.PHONY: picture-port
picture: picture-port
picture-port: $(LAYOUT_BUILD)/lrx_port/final.def flow/lrx_port/image.tcl
	@mkdir -p $(BUILD)/logs $(dir $(PORT_PICTURE))
	IMAGE_DEF=$< IMAGE_RESOLUTION=0.15 IMAGE_OUT=$(PORT_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/lrx_port/image.tcl > $(BUILD)/logs/picture_lrx_port.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/picture_lrx_port.log; exit 1; }

# the area table must fail on a cell that fits no class, and on a figure over its bar
check-cases: area-case area-bar-case
.PHONY: area-case area-bar-case
area-bar-case:
	@mkdir -p $(BUILD)/checks
	@! $(PYTHON) flow/common/cell_area.py --def tests/cases/area_bar.def \
	  --netlist tests/cases/area_unknown_cell.v --bar hold=0 $(foreach lef,$(AREA_LEFS),--lef $(lef)) \
	  > $(BUILD)/checks/case_area_bar.txt \
	  && tail -1 $(BUILD)/checks/case_area_bar.txt | grep '^FAIL: hold and delay cells 1 over 0$$'

area-case:
	@mkdir -p $(BUILD)/checks
	@! $(PYTHON) flow/common/cell_area.py --def tests/cases/area_unknown_cell.def \
	  --netlist tests/cases/area_unknown_cell.v --holds $(foreach lef,$(AREA_LEFS),--lef $(lef)) \
	  > $(BUILD)/checks/case_area_unknown_cell.txt \
	  && tail -1 $(BUILD)/checks/case_area_unknown_cell.txt | grep '^FAIL:'
