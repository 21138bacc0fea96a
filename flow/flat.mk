include flow/common/kit.mk

BUILD ?= build
PYTHON ?= python3
FLAT_CHECKS := $(BUILD)/checks
FLAT_JOBS ?= 3
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --build $(BUILD) --out $(FLAT_CHECKS) \
  --work $(FLAT_CHECKS)/flat_timing --jobs $(FLAT_JOBS)

.PHONY: flat-timing flat-timing-case flat-timing-boundary-case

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

# The check must also fail on a flat SPEF that lacks the partition's network behind
# one port (nbr_credit_slots[14], so eight nets at the partition pins).
FLAT_CASE_BOUNDARY := $(FLAT_CHECKS)/case_flat_timing_boundary
FLAT_CASE_TOP_SPEF ?= $(BUILD)/signoff/alewife_lrx/parasitics/SS.spef
FLAT_CASE_PARTITION_SPEF ?= $(BUILD)/signoff/lrx_port/parasitics/SS.spef

flat-timing-boundary-case:
	@mkdir -p $(FLAT_CASE_BOUNDARY)
	awk -v port='nbr_credit_slots[14]' '/^\*D_NET/ {held = 1; block = ""; drop = 0} \
	  held {block = block $$0 "\n"; if ($$1 == "*P" && $$2 == port) drop = 1; \
	  if ($$1 == "*END") {if (!drop) printf "%s", block; held = 0}; next} {print}' \
	  $(FLAT_CASE_PARTITION_SPEF) > $(FLAT_CASE_BOUNDARY)/partition.spef
	test $$(grep -c '^\*D_NET' $(FLAT_CASE_PARTITION_SPEF)) -eq $$(( $$(grep -c '^\*D_NET' $(FLAT_CASE_BOUNDARY)/partition.spef) + 1 ))
	$(PYTHON) scripts/flat_spef.py --top $(FLAT_CASE_TOP_SPEF) --partition $(FLAT_CASE_BOUNDARY)/partition.spef \
	  --out $(FLAT_CASE_BOUNDARY)/flat.spef
	! $(FLAT_TIMING) --flat-spef $(FLAT_CASE_BOUNDARY)/flat.spef --modes rate_a --corners slow \
	  --prefix case_flat_timing_boundary > /dev/null
	tail -1 $(FLAT_CHECKS)/case_flat_timing_boundary_rate_a_slow.txt | grep "^FAIL:.*without both levels' parasitics"
