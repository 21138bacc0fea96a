include flow/common/kit.mk
include tools/tools.mk
include tools/sim.mk

# tag drop ECO on the routed layouts of release 1.1
# Everything of the ECO is built under build/eco, in the same folders as the release
# under build, so that the project's checks run there with BUILD=build/eco.
ECO_BUILD := $(BUILD)/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PORT := $(ECO_BUILD)/lrx_port
ECO_TOP := $(ECO_BUILD)/alewife_lrx
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_THREADS ?= 8

.PHONY: eco eco-sources eco-port eco-top eco-views eco-checks-port eco-checks-top eco-flat-timing
.PHONY: signoff-eco-port signoff-eco-top eco-ci eco-arcs eco-paths

# patched copy of the RTL, the benches and the reference model
$(ECO_SOURCES)/stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(sort $(wildcard rtl/* tb/*.sv tb/*.f tb/models/*)) model/lrx_model_pkg.sv $(ECO_PATCHES)

$(ECO_SOURCES)/rtl/lrx_port.f: $(ECO_SOURCES)/stamp
	@echo "ECO sources in $(ECO_SOURCES)"
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	@mkdir -p $(ECO_SOURCES)/model
	@cp -r rtl tb $(ECO_SOURCES)/
	@cp model/lrx_model_pkg.sv $(ECO_SOURCES)/model/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	@sed -i 's#^rtl/#$(ECO_SOURCES)/rtl/#' $(ECO_SOURCES)/rtl/lrx_port.f $(ECO_SOURCES)/rtl/alewife_lrx.f

eco-sources: $(ECO_SOURCES)/rtl/lrx_port.f

# The ECO's levels are built and checked by this makefile again, with its build
# folder moved to build/eco. The routed databases made here are kept from being
# made again there.
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) lrx_port_FILES=$(ECO_SOURCES)/rtl/lrx_port.f \
  CHECK_PORT_RTL=$(ECO_SOURCES)/rtl/lrx_port.f CHECK_TOP_RTL=$(ECO_SOURCES)/rtl/alewife_lrx.f \
  -o $(ECO_PORT)/finish.odb -o $(ECO_TOP)/eco.odb -o $(ECO_TOP)/scan_stitch.odb -o $(ECO_TOP)/scan_order.odb -o $(ECO_TOP)/synth.v

# patched RTL synthesized again, which the ECO netlist is proved equal to
$(ECO_PORT)/synth.v: $(ECO_SOURCES)/rtl/lrx_port.f FORCE
	@$(ECO_MAKE) $@

# partition: the change on the routed database, then the flow's own finishing stage
ECO_PORT_STAGE_ENV = DESIGN=lrx_port BUILD_DIR=$(ECO_PORT) SDC_FILE=$(lrx_port_SDC) \
  LAYOUT_HOOKS=$(lrx_port_LAYOUT_HOOKS) TOOL_THREADS=$(ECO_THREADS) CHECK_THREADS=$(ECO_THREADS)

$(ECO_PORT)/stamp/eco: $(PORT_BUILD)/stamp/finish FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(KIT_VTS)" $(PORT_BUILD)/stamp/finish flow/eco/lrx_port.tcl \
	  flow/lrx_port/settings.tcl flow/common/markers.tcl flow/common/supply.tcl $(lrx_port_LAYOUT_HOOKS)

$(ECO_PORT)/eco.odb: $(ECO_PORT)/stamp/eco | $(PORT_BUILD)/final.def
	@mkdir -p $(ECO_PORT)/logs $(ECO_PORT)/reports
	@echo "ECO of lrx_port"
	@$(ECO_PORT_STAGE_ENV) ECO_START=$(PORT_BUILD)/final.odb \
	  $(call layout_session,flow/eco/lrx_port.tcl,$(ECO_PORT)/logs/eco.log)
	@grep -E '^(tag register|reset net|fill taken out|rerouted|router violations|wiring faults)' $(ECO_PORT)/logs/eco.log

$(ECO_PORT)/stamp/finish: $(ECO_PORT)/stamp/eco FORCE
	@$(STAMP) $@ $(ECO_PORT)/stamp/eco flow/lrx_port/finish.tcl \
	  --sections flow/lrx_port/settings.tcl:modes,floorplan,clock,forwarded,repair,finish \
	  $(wildcard flow/common/*.tcl) $(lrx_port_SDC) $(lrx_port_SDC_DEPS)

$(ECO_PORT)/finish.odb: $(ECO_PORT)/stamp/finish | $(ECO_PORT)/eco.odb
	@echo "finishing stage of the ECO of lrx_port"
	@$(ECO_PORT_STAGE_ENV) STAGE=finish PREVIOUS=eco \
	  $(call layout_session,flow/lrx_port/finish.tcl,$(ECO_PORT)/logs/finish.log)

# The clock tree and the scan chains are the release's.
$(ECO_PORT)/scan_chains.txt: $(PORT_BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

eco-port: $(ECO_PORT)/finish.odb $(ECO_PORT)/synth.v $(ECO_PORT)/scan_chains.txt
	@$(ECO_MAKE) final-port views-port

# top: the routed database of the release, finished again with the ECO partition's views
$(ECO_TOP)/eco.odb: $(TOP_BUILD)/finish.odb
	@mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs
	cp $(TOP_BUILD)/eco.odb $(TOP_BUILD)/synth.v $(TOP_BUILD)/scan_chains.txt $(TOP_BUILD)/scan_order_chains.txt $(ECO_TOP)/
	cp $(TOP_BUILD)/reports/*.txt $(ECO_TOP)/reports/

eco-top: $(ECO_TOP)/eco.odb eco-port
	@$(ECO_MAKE) $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/final.png
	@cmp $(TOP_BUILD)/final.def $(ECO_TOP)/final.def && echo "ECO top DEF equals the release's"

# the partition's timing arcs that the ECO changed, for the integration notes
ECO_ARC_CORNERS := slow typical fast
eco-arcs: eco-port
	@mkdir -p $(ECO_BUILD)/reports
	@for corner in $(ECO_ARC_CORNERS); do \
	  $(PYTHON) scripts/liberty_changes.py $(PORT_BUILD)/views/lrx_port_$$corner.lib $(ECO_PORT)/views/lrx_port_$$corner.lib \
	    > $(ECO_BUILD)/reports/liberty_changes_$$corner.txt || exit 1; \
	  echo "$$corner: $$(head -1 $(ECO_BUILD)/reports/liberty_changes_$$corner.txt)"; done

# sign-off slack of the paths that the ECO changed, before and after, at both levels
ECO_PORT_ENDPOINTS := 'u_response_matcher.tag_valid*/D' nbr_credit_restart
ECO_TOP_ENDPOINTS := 'nbr_credit_restart*'
eco-paths:
	@mkdir -p $(ECO_BUILD)/reports
	$(PYTHON) scripts/endpoint_slacks.py --before $(BUILD)/signoff/lrx_port --after $(ECO_BUILD)/signoff/lrx_port \
	  $(foreach endpoint,$(ECO_PORT_ENDPOINTS),--endpoint $(endpoint)) > $(ECO_BUILD)/reports/endpoint_slacks_lrx_port.txt
	$(PYTHON) scripts/endpoint_slacks.py --before $(BUILD)/signoff/alewife_lrx --after $(ECO_BUILD)/signoff/alewife_lrx \
	  $(foreach endpoint,$(ECO_TOP_ENDPOINTS),--endpoint $(endpoint)) > $(ECO_BUILD)/reports/endpoint_slacks_alewife_lrx.txt
	@tail -1 $(ECO_BUILD)/reports/endpoint_slacks_lrx_port.txt
	@tail -1 $(ECO_BUILD)/reports/endpoint_slacks_alewife_lrx.txt

# sign-off of the ECO levels
signoff-eco-port: eco-port
	$(SIGNOFF) run signoff/lrx_port_eco.toml -j $(SIGNOFF_PORT_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff/lrx_port

signoff-eco-top: eco-top
	$(SIGNOFF) run signoff/alewife_lrx_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff/alewife_lrx

# the project's own checks on the ECO levels, kept under build/eco/checks
eco-checks-port: eco-port
	-@$(ECO_MAKE) -j3 checks-port check-clocks-port check-vt-port

eco-checks-top: eco-top
	-@$(ECO_MAKE) -o $(ECO_TOP)/finish.odb -j3 checks-top check-clocks-top check-chains-top check-vt-top \
	  check-floorplan-top area

eco-flat-timing eco-views eco-views-check: eco-%: eco-top
	-@$(ECO_MAKE) -o $(ECO_TOP)/finish.odb $*

# the views are checked once they are all written
eco-views-check: eco-views

# what continuous integration checks of the ECO: its sources, their bench and the lock
eco-ci: eco-sources
	$(SIGNOFF) run signoff/lrx_port_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_lrx_port_eco
	$(SIGNOFF) run signoff/alewife_lrx_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_alewife_lrx_eco
