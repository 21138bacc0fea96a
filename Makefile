.DEFAULT_GOAL := test
PYTHON ?= python3
SIGNOFF ?= signoff

include flow/lrx_port.mk
include flow/alewife_lrx.mk
include flow/checks.mk

LEVELS := lrx_port alewife_lrx

.PHONY: test bench model signoff-ci early floorplan-checks port top clean

# continuous integration: sources, bench and mutants at both levels, the
# partition's flow through global placement with its checks and equivalence,
# the early sign-off of both levels
test: signoff-ci ci-port early

signoff-ci:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_$$level || exit 1; \
	done

early: $(PORT_BUILD)/checks.def $(TOP_BUILD)/synth.v
	$(SIGNOFF) run signoff/lrx_port.toml --early $(PORT_BUILD)/checks.def --out $(BUILD)/signoff/early_lrx_port
	$(SIGNOFF) run signoff/alewife_lrx.toml --early $(TOP_BUILD)/synth.v --out $(BUILD)/signoff/early_alewife_lrx

$(PORT_BUILD)/checks.def: $(PORT_BUILD)/checks.odb ;

# quick bench runs outside sign-off
bench:
	$(PYTHON) tools/run_bench.py

# protocol model checks, outside CI
model:
	bash model/run_models.sh

port: place-port
top: place-top

clean:
	rm -rf $(BUILD)/lrx_port $(BUILD)/alewife_lrx $(BUILD)/signoff
