.DEFAULT_GOAL := test
PYTHON ?= python3
SIGNOFF ?= signoff

include flow/lrx_port.mk
include flow/alewife_lrx.mk
include flow/checks.mk
include flow/flat.mk
include flow/area.mk
include flow/views.mk
include flow/eco.mk

LEVELS := lrx_port alewife_lrx

.PHONY: test bench model signoff-ci early early-lrx_port early-alewife_lrx port top signoff signoff-top picture clean views
.PHONY: $(addprefix signoff-ci-,$(LEVELS))

# continuous integration: sources, bench and mutants at both levels, the
# partition's flow through global placement with its checks and equivalence,
# the early sign-off of both levels, and the ECO's sources and bench at both
# levels; the six parts run side by side
CI_JOBS ?= 6
test:
	$(MAKE) -j$(CI_JOBS) signoff-ci early ci-port eco-ci

signoff-ci: $(addprefix signoff-ci-,$(LEVELS))
$(addprefix signoff-ci-,$(LEVELS)): signoff-ci-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_$*

early: early-lrx_port early-alewife_lrx
early-lrx_port: $(PORT_BUILD)/checks.def
	$(SIGNOFF) run signoff/lrx_port.toml --early $< --out $(BUILD)/signoff/early_lrx_port
early-alewife_lrx: $(TOP_BUILD)/synth.v
	$(SIGNOFF) run signoff/alewife_lrx.toml --early $< --out $(BUILD)/signoff/early_alewife_lrx

$(PORT_BUILD)/checks.def: $(PORT_BUILD)/checks.odb ;

# quick bench runs outside sign-off
bench:
	$(PYTHON) tools/run_bench.py

# protocol model checks, outside CI
model:
	bash model/run_models.sh

# every level from a clean checkout to GDS, the sign-off command on each, then
# the project's own checks, and the same for the ECO on the routed release;
# a failing step does not stop the ones after it
# The partition's sign-off runs while the top is laid out, and the top's own checks
# while the top is signed off. The top's run reads the partition's, so it waits for it.
# Flat timing needs both runs' parasitics, and the hand-off views come last.
SIGNOFF_FLAGS ?= --record
SIGNOFF_PORT_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 12
signoff:
	-$(MAKE) final-port views-port
	-$(MAKE) -j4 signoff-port final-top checks-port check-clocks-port check-vt-port
	-$(MAKE) -j5 signoff-top checks-top check-clocks-top check-chains-top check-vt-top check-floorplan-top area eco-port
	-$(MAKE) -j5 flat-timing views views-check signoff-eco-port eco-top eco-checks-port eco-arcs
	-$(MAKE) -j4 signoff-eco-top eco-checks-top
	-$(MAKE) -j3 eco-flat-timing eco-views eco-views-check eco-paths
	@for result in $(BUILD)/checks/*.txt $(ECO_BUILD)/checks/*.txt; do echo "$$result: $$(tail -1 $$result)"; done
	@for run in signoff/lrx_port signoff/alewife_lrx eco/signoff/lrx_port eco/signoff/alewife_lrx; do \
	  $(PYTHON) -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	  $$run $(BUILD)/$$run/report.json || echo "$$run: no sign-off result"; done

signoff-top: $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/alewife_lrx.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/alewife_lrx

# the README's picture of the routed top
picture: $(TOP_BUILD)/final.def
	@mkdir -p doc/images
	$(TOP_STAGE_ENV) IMAGE_STAGE=final IMAGE_RESOLUTION=0.3 IMAGE_OUT=doc/images/alewife_lrx_routed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit $(TOP_SCRIPTS)/image.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# hand-off views of both levels, in build/views
views: $(addprefix views-,$(VIEWS_LEVELS))

port: place-port
top: place-top

clean:
	rm -rf $(BUILD)/lrx_port $(BUILD)/alewife_lrx $(BUILD)/signoff
