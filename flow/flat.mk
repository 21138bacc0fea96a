include flow/common/kit.mk

BUILD ?= build
PYTHON ?= python3
FLAT_CHECKS := $(BUILD)/checks
FLAT_JOBS ?= 3
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --build $(BUILD) --out $(FLAT_CHECKS) \
  --work $(FLAT_CHECKS)/flat_timing --jobs $(FLAT_JOBS)

.PHONY: flat-timing flat-timing-case

# both levels' netlists and parasitics, every mode, setup at the slow corner and hold at the fast one
flat-timing:
	$(FLAT_TIMING)

# The check must fail on a copy of the constraints with the fclk period cut to 600 ps.
FLAT_CASE_SDC := $(FLAT_CHECKS)/case_flat_timing/alewife_lrx.sdc

flat-timing-case:
	@mkdir -p $(dir $(FLAT_CASE_SDC))
	sed 's/-name fclk -period 941.2 /-name fclk -period 600 /' constraints/alewife_lrx.sdc > $(FLAT_CASE_SDC)
	grep -q -- '-name fclk -period 600 ' $(FLAT_CASE_SDC)
	! $(FLAT_TIMING) --sdc $(FLAT_CASE_SDC) --modes rate_a --corners slow --prefix case_flat_timing_period > /dev/null
	tail -1 $(FLAT_CHECKS)/case_flat_timing_period_rate_a_slow.txt | grep '^FAIL:'
