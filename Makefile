.DEFAULT_GOAL := test
PYTHON ?= python3
SIGNOFF ?= signoff

include flow/lrx_port.mk
include flow/alewife_lrx.mk
include flow/checks.mk
include flow/flat.mk
include flow/area.mk
include flow/views.mk

LEVELS := lrx_port alewife_lrx

.PHONY: test bench bench-binds model signoff-ci early early-lrx_port early-alewife_lrx port top signoff signoff-top picture clean views
.PHONY: $(addprefix signoff-ci-,$(LEVELS))

# continuous integration: sources, bench, coverage and mutants at both levels,
# the partition's flow through global placement with its checks and equivalence,
# the early sign-off of both levels, and the bench's own crossing checks; the six
# parts run side by side
CI_JOBS ?= 6
test:
	$(MAKE) -j$(CI_JOBS) signoff-ci early ci-port bench-binds

signoff-ci: $(addprefix signoff-ci-,$(LEVELS))
$(addprefix signoff-ci-,$(LEVELS)): signoff-ci-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_$*

early: early-lrx_port early-alewife_lrx
early-lrx_port: $(PORT_BUILD)/checks.def
	$(SIGNOFF) run signoff/lrx_port.toml --early $< --out $(BUILD)/signoff/early_lrx_port
early-alewife_lrx: $(TOP_BUILD)/synth.v
	$(SIGNOFF) run signoff/alewife_lrx.toml --early $< --out $(BUILD)/signoff/early_alewife_lrx

$(PORT_BUILD)/checks.def: $(PORT_BUILD)/checks.odb ;

# quick bench runs outside sign-off
bench:
	$(PYTHON) tools/run_bench.py

# Three checks of the port's crossings to the ring are binds into RTL modules
# (tb/binds.f), which the sign-off bench may not hold, since they reach inside
# the design: the error counts' Gray code moves one bit a port cycle, the status
# toggles change at least 16 port cycles apart, and a model of the counts'
# crossing mixes the old and new code into any sample taken within 0.9 ns of a
# change of more than one bit, so that a read returning it fails. They run on the
# project's own benches of both levels, and each must catch its case.
bench-binds:
	$(PYTHON) tools/run_bench.py --only matcher,port_reset,ring_reset --jobs 3
	$(PYTHON) tools/run_bench.py --case tests/cases/count_gray_cleared_at_port_reset.patch --only matcher --jobs 3
	$(PYTHON) tools/run_bench.py --case tests/cases/toggle_holdoff_short.patch --only matcher --jobs 3
	$(PYTHON) tools/run_bench.py --bench port --jobs 5
	$(PYTHON) tools/run_bench.py --bench port --case tests/cases/count_read_unheld.patch --only count_clear --jobs 1

# protocol model checks, outside CI
model:
	bash model/run_models.sh

# every level from a clean checkout to GDS, the sign-off command on each, then
# the project's own checks and the hand-off views; a failing step does not stop
# the ones after it, and the target fails at the end if any step failed, any
# level is not SIGNOFF PASS or any expected check result failed or is missing
# The partition's sign-off runs while the top is laid out, and the top's own checks
# while the top is signed off. The top's run reads the partition's, so it waits for it.
# Flat timing needs both runs' parasitics, and the hand-off views come last.
SIGNOFF_FLAGS ?= --record
SIGNOFF_PORT_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_STEPS := $(BUILD)/signoff/failed_steps.txt
SIGNOFF_RESULTS := scan_shift_port reset_port reset_top_rtl rate_switch_port rate_switch_port_slow \
  rate_switch_port_fast mux_after_shift_port clocks_port vt_port scan_shift_top reset_top rate_switch_top \
  rate_switch_top_slow rate_switch_top_fast mux_after_shift_top clocks_top chains_top vt_top floorplan_top \
  area_lrx_port area_alewife_lrx flat_timing_summary $(foreach mode,rate_a rate_b scan_shift,$(foreach corner,slow fast,flat_timing_$(mode)_$(corner))) \
  views_timing views_sdc views_router
signoff_step = $(MAKE) -k $(1) || echo "$(1)" >> $(SIGNOFF_STEPS)
signoff:
	@mkdir -p $(dir $(SIGNOFF_STEPS)) && rm -f $(SIGNOFF_STEPS)
	$(call signoff_step,final-port views-port)
	$(call signoff_step,-j4 signoff-port final-top checks-port check-clocks-port check-vt-port)
	$(call signoff_step,-j5 signoff-top checks-top check-clocks-top check-chains-top check-vt-top check-floorplan-top area)
	$(call signoff_step,-j3 flat-timing views views-check)
	$(PYTHON) scripts/signoff_summary.py --levels $(BUILD)/signoff/lrx_port $(BUILD)/signoff/alewife_lrx \
	  --checks $(BUILD)/checks --results $(SIGNOFF_RESULTS) --steps $(SIGNOFF_STEPS)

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
