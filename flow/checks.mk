include flow/common/kit.mk
include tools/sim.mk

BUILD ?= build
CHECKS_DIR := $(BUILD)/checks

# routed partition, top and top RTL
CHECK_PORT_NETLIST ?= $(BUILD)/lrx_port/final.v
CHECK_PORT_CHAINS ?= $(BUILD)/lrx_port/scan_chains.txt
CHECK_PORT_DATABASE ?= $(BUILD)/lrx_port/final.odb
CHECK_PORT_PARASITICS ?= $(BUILD)/lrx_port/final.spef
CHECK_PORT_VIEW_SDC ?= constraints/lrx_port_views.sdc
CHECK_TOP_NETLIST ?= $(BUILD)/alewife_lrx/final.v
CHECK_TOP_DATABASE ?= $(BUILD)/alewife_lrx/finish.odb
CHECK_TOP_PARASITICS ?= $(BUILD)/alewife_lrx/final.spef
CHECK_TOP_SDC ?= constraints/alewife_lrx.sdc
CHECK_PORT_VIEWS ?= $(BUILD)/lrx_port/views
CHECK_TOP_CHAINS ?= $(BUILD)/alewife_lrx/scan_order_chains.txt
CHECK_TOP_RTL ?= rtl/alewife_lrx.f
CHECK_PORT_RTL ?= rtl/lrx_port.f
CHECK_SRAM_MODEL ?= tb/models/fakeregfile_128x64.sv

.PHONY: checks checks-port checks-top check-cases
.PHONY: check-scan-port check-scan-top check-reset-port check-reset-top-rtl check-reset-top
.PHONY: check-rate-switch-port check-rate-switch-port-timed check-rate-switch-top check-rate-switch-top-timed
.PHONY: check-mux-after-shift-port check-mux-after-shift-top

checks: checks-port checks-top
checks-port: check-scan-port check-reset-port check-reset-top-rtl check-rate-switch-port check-rate-switch-port-timed \
  check-mux-after-shift-port
checks-top: check-scan-top check-reset-top check-rate-switch-top check-rate-switch-top-timed check-mux-after-shift-top

# scan shift through every chain
SCAN_CHECK = $(PYTHON) scripts/check_scan_shift.py --bench tb/check_scan_shift.sv --simulator "$(NETLIST_SIM)"

check-scan-port:
	$(SCAN_CHECK) --netlist $(CHECK_PORT_NETLIST) --chains $(CHECK_PORT_CHAINS) \
	  --work $(CHECKS_DIR)/scan_shift_port --result $(CHECKS_DIR)/scan_shift_port.txt

check-scan-top:
	$(SCAN_CHECK) --netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) --top-level \
	  --partition-netlist $(CHECK_PORT_NETLIST) --partition-chains $(CHECK_PORT_CHAINS) --extra $(CHECK_SRAM_MODEL) \
	  --work $(CHECKS_DIR)/scan_shift_top --result $(CHECKS_DIR)/scan_shift_top.txt

# no control output unknown after reset, from an unknown start
RESET_CHECK = $(PYTHON) scripts/check_reset_unknown.py --simulator "$(NETLIST_SIM)"
RESET_PORT_BENCH = --level port --bench tb/check_known.sv tb/check_reset_port.sv --run rate_a --run rate_b:+rate_b
RESET_TOP_BENCH = --level top --bench tb/check_known.sv tb/check_reset_top.sv --run rate_a --run rate_b:+rate_b

check-reset-port:
	$(RESET_CHECK) $(RESET_PORT_BENCH) --sources $(CHECK_PORT_NETLIST) \
	  --work $(CHECKS_DIR)/reset_port --result $(CHECKS_DIR)/reset_port.txt

check-reset-top-rtl:
	$(RESET_CHECK) $(RESET_TOP_BENCH) --source-list $(CHECK_TOP_RTL) --sources $(CHECK_SRAM_MODEL) \
	  --work $(CHECKS_DIR)/reset_top_rtl --result $(CHECKS_DIR)/reset_top_rtl.txt

check-reset-top:
	$(RESET_CHECK) $(RESET_TOP_BENCH) --sources $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_SRAM_MODEL) \
	  --work $(CHECKS_DIR)/reset_top --result $(CHECKS_DIR)/reset_top.txt

# clock mux switch-over, 50 switches each way on every port
SWITCH_CHECK = $(PYTHON) scripts/check_rate_switch.py --simulator "$(NETLIST_SIM)"
SWITCH_PORT_BENCH = --bench tb/check_pulses.sv tb/check_overlap.sv tb/check_rate_switch.sv
SWITCH_TOP_BENCH = --bench tb/check_pulses.sv tb/check_overlap.sv tb/check_rate_switch_top.sv

check-rate-switch-port:
	$(SWITCH_CHECK) $(SWITCH_PORT_BENCH) --netlist $(CHECK_PORT_NETLIST) \
	  --work $(CHECKS_DIR)/rate_switch_port --result $(CHECKS_DIR)/rate_switch_port.txt

check-rate-switch-port-timed: $(CHECKS_DIR)/sdf/lrx_port_slow.sdf $(CHECKS_DIR)/sdf/lrx_port_fast.sdf
	$(SWITCH_CHECK) $(SWITCH_PORT_BENCH) --netlist $(CHECK_PORT_NETLIST) --sdf $(CHECKS_DIR)/sdf/lrx_port_slow.sdf \
	  --work $(CHECKS_DIR)/rate_switch_port_slow --result $(CHECKS_DIR)/rate_switch_port_slow.txt
	$(SWITCH_CHECK) $(SWITCH_PORT_BENCH) --netlist $(CHECK_PORT_NETLIST) --sdf $(CHECKS_DIR)/sdf/lrx_port_fast.sdf \
	  --work $(CHECKS_DIR)/rate_switch_port_fast --result $(CHECKS_DIR)/rate_switch_port_fast.txt

check-rate-switch-top:
	$(SWITCH_CHECK) $(SWITCH_TOP_BENCH) --top-level --netlist $(CHECK_TOP_NETLIST) \
	  --partition-netlist $(CHECK_PORT_NETLIST) --extra $(CHECK_SRAM_MODEL) \
	  --work $(CHECKS_DIR)/rate_switch_top --result $(CHECKS_DIR)/rate_switch_top.txt

# the top with its own delays and every partition with the partition's
SWITCH_TOP_TIMED = $(SWITCH_CHECK) $(SWITCH_TOP_BENCH) --top-level --netlist $(CHECK_TOP_NETLIST) \
  --partition-netlist $(CHECK_PORT_NETLIST) --extra $(CHECK_SRAM_MODEL)

check-rate-switch-top-timed: $(foreach corner,slow fast,$(CHECKS_DIR)/sdf/lrx_port_$(corner).sdf $(CHECKS_DIR)/sdf/alewife_lrx_$(corner).sdf)
	$(SWITCH_TOP_TIMED) --top-sdf $(CHECKS_DIR)/sdf/alewife_lrx_slow.sdf --sdf $(CHECKS_DIR)/sdf/lrx_port_slow.sdf \
	  --work $(CHECKS_DIR)/rate_switch_top_slow --result $(CHECKS_DIR)/rate_switch_top_slow.txt
	$(SWITCH_TOP_TIMED) --top-sdf $(CHECKS_DIR)/sdf/alewife_lrx_fast.sdf --sdf $(CHECKS_DIR)/sdf/lrx_port_fast.sdf \
	  --work $(CHECKS_DIR)/rate_switch_top_fast --result $(CHECKS_DIR)/rate_switch_top_fast.txt

# clock mux from shifted states, through a 40 ns port reset: on the partition 20 seeds at
# each rate, on the top 20 seeds with four ports at each rate
MUX_SHIFT_CHECK = $(PYTHON) scripts/check_mux_after_shift.py --simulator "$(NETLIST_SIM)" --jobs $(CHECK_THREADS) \
  --bench tb/check_pulses.sv tb/check_overlap.sv tb/check_mux_after_shift.sv --chains $(CHECK_PORT_CHAINS)

check-mux-after-shift-port:
	$(call check_result,mux_after_shift_port,$(MUX_SHIFT_CHECK) --netlist $(CHECK_PORT_NETLIST) \
	  --work $(CHECKS_DIR)/mux_after_shift_port --result $(CHECKS_DIR)/mux_after_shift_port/result.txt)

MUX_SHIFT_TOP_CHECK = $(PYTHON) scripts/check_mux_after_shift.py --simulator "$(NETLIST_SIM)" --jobs $(CHECK_THREADS) \
  --bench tb/check_pulses.sv tb/check_overlap.sv tb/check_mux_after_shift_top.sv --top-level \
  --netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) --partition-netlist $(CHECK_PORT_NETLIST) \
  --partition-chains $(CHECK_PORT_CHAINS) --extra $(CHECK_SRAM_MODEL) --timeout 1200

check-mux-after-shift-top:
	$(call check_result,mux_after_shift_top,$(MUX_SHIFT_TOP_CHECK) \
	  --work $(CHECKS_DIR)/mux_after_shift_top --result $(CHECKS_DIR)/mux_after_shift_top/result.txt)

# delays of the routed partition with its parasitics, one corner a session
# The scan input's checks that hold whatever SE is are dropped. The switch-over runs
# hold SE at 0, where SI is not sampled, and a chain may pass from one side of the
# clock mux to the other (enable_a into enable_b missed by 1.4 ps at FF on SI).
$(CHECKS_DIR)/sdf/lrx_port_%.sdf: $(CHECK_PORT_DATABASE) scripts/write_sdf.tcl flow/checks.mk
	@mkdir -p $(@D)
	SDF_DATABASE=$(CHECK_PORT_DATABASE) SDF_PARASITICS=$(CHECK_PORT_PARASITICS) SDF_CONSTRAINTS=$(CHECK_PORT_VIEW_SDC) \
	SDF_FILE=$@ CORNER_LIBS="$(KIT_$(shell echo $* | tr a-z A-Z)_LIBS)" \
	  $(call layout_session,scripts/write_sdf.tcl,$(@D)/write_sdf_$*.log)
	sed -i -E '/^ *\((SETUP|HOLD) \((pos|neg)edge SI\) /d' $@

# delays of the routed top, one corner a session
# The rate_a constraints hold test_mode, scan_en and scan_clk low as the bench does, so
# arcs from those pins are written as zero. The partitions take their own file and the
# SRAM model has no delays, so their cells are dropped from the top's file. The wires
# into partition pins are carried into the partition's wires, and those into SRAM pins
# are left out.
$(CHECKS_DIR)/sdf/alewife_lrx_%.sdf: $(CHECK_TOP_DATABASE) $(CHECK_TOP_PARASITICS) $(CHECKS_DIR)/sdf/lrx_port_%.sdf \
  $(CHECK_PORT_VIEWS)/lrx_port_%.lib scripts/write_sdf.tcl scripts/top_sdf.py flow/checks.mk
	@mkdir -p $(@D)
	SDF_DATABASE=$(CHECK_TOP_DATABASE) SDF_PARASITICS=$(CHECK_TOP_PARASITICS) SDF_CONSTRAINTS=$(CHECK_TOP_SDC) SIGNOFF_MODE=rate_a \
	SDF_BLOCK_LEFS=$(CHECK_PORT_VIEWS)/lrx_port.lef SDF_BLOCK_LIBS=$(CHECK_PORT_VIEWS)/lrx_port_$*.lib \
	SDF_FILE=$(@D)/alewife_lrx_$*_cells.sdf CORNER_LIBS="$(KIT_$(shell echo $* | tr a-z A-Z)_LIBS)" \
	  $(call layout_session,scripts/write_sdf.tcl,$(@D)/write_sdf_top_$*.log)
	$(PYTHON) scripts/top_sdf.py $(@D)/alewife_lrx_$*_cells.sdf $@ --partition-sdf $(CHECKS_DIR)/sdf/lrx_port_$*.sdf \
	  --partition-type lrx_port --drop-type fakeregfile_128x64

# rise and fall of every stage from the clock pins through the mux to qw_clk, in the
# partition with sign-off's parasitics, and the same with trial cells near the mux output
STA ?= sta
CLOCK_MUX_PARASITICS ?= $(BUILD)/signoff/lrx_port/parasitics
CLOCK_MUX_TRIALS := {u_clock_mux.u_test_out.u_cell AO22x1_ASAP7_75t_R} {u_clock_mux.u_test_out.u_cell AO22x2_ASAP7_75t_L} \
  {forwarded_clock_buffer BUFx4f_ASAP7_75t_R} {forwarded_clock_buffer BUFx12f_ASAP7_75t_R} \
  {forwarded_clock_buffer BUFx6f_ASAP7_75t_L} {u_clock_mux.u_or.u_cell OR2x4_ASAP7_75t_R} \
  {u_clock_mux.u_or.u_cell OR2x2_ASAP7_75t_L} {clkbuf_0_pclk_a BUFx12f_ASAP7_75t_L} \
  {u_clock_mux.u_or.u_cell OR2x2_ASAP7_75t_L u_clock_mux.u_test_out.u_cell AO22x1_ASAP7_75t_R}

.PHONY: clock-mux-delays
clock-mux-delays: $(CHECKS_DIR)/clock_mux_delays_slow.txt $(CHECKS_DIR)/clock_mux_delays_fast.txt

$(CHECKS_DIR)/clock_mux_delays_%.txt: $(CHECK_PORT_NETLIST) scripts/clock_mux_delays.tcl flow/checks.mk
	@mkdir -p $(@D)
	CORNER_LIBS="$(KIT_$(shell echo $* | tr a-z A-Z)_LIBS)" MUX_NETLIST=$(CHECK_PORT_NETLIST) \
	MUX_PARASITICS=$(CLOCK_MUX_PARASITICS)/$(if $(filter slow,$*),SS,FF).spef MUX_TRIALS="$(CLOCK_MUX_TRIALS)" \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_mux_delays.tcl > $@.log 2>&1 \
	  || { grep -E "Error" $@.log | tail -5; exit 1; }
	grep -E '^(layout|trial)[ :]' $@.log > $@
	test $$(grep -c '^trial: ' $@) -eq $(words $(filter {%,$(CLOCK_MUX_TRIALS)))

# each check must fail on its own test case
expect_failure = ! $(1) > /dev/null && tail -1 $(2) | grep '^FAIL:'

check-cases:
	@$(call expect_failure,$(SCAN_CHECK) --netlist $(CHECK_PORT_NETLIST) --chains $(CHECK_PORT_CHAINS) \
	  --edits tests/cases/scan_si_swapped.edits --work $(CHECKS_DIR)/case_scan_si_swapped \
	  --result $(CHECKS_DIR)/case_scan_si_swapped.txt,$(CHECKS_DIR)/case_scan_si_swapped.txt)
	@$(call expect_failure,$(RESET_CHECK) --level port --bench tb/check_known.sv tb/check_reset_port.sv --run rate_a \
	  --source-list $(CHECK_PORT_RTL) --patch tests/cases/reset_removed_port_state.patch \
	  --work $(CHECKS_DIR)/case_reset_removed --result $(CHECKS_DIR)/case_reset_removed.txt,$(CHECKS_DIR)/case_reset_removed.txt)
	@$(call expect_failure,$(SWITCH_CHECK) $(SWITCH_PORT_BENCH) --netlist $(CHECK_PORT_NETLIST) --edits tests/cases/clock_mux_gates_open.edits \
	  --work $(CHECKS_DIR)/case_gates_open --result $(CHECKS_DIR)/case_gates_open.txt,$(CHECKS_DIR)/case_gates_open.txt)
	@$(call expect_failure,$(MUX_SHIFT_CHECK) --netlist $(CHECK_PORT_NETLIST) --edits tests/cases/clock_mux_enable_a_holds.edits \
	  --work $(CHECKS_DIR)/case_enable_a_holds --result $(CHECKS_DIR)/case_enable_a_holds.txt,$(CHECKS_DIR)/case_enable_a_holds.txt)
	@$(call expect_failure,$(MUX_SHIFT_TOP_CHECK) --edits tests/cases/clock_mux_enable_a_holds.edits --seeds 2 \
	  --work $(CHECKS_DIR)/case_enable_a_holds_top --result $(CHECKS_DIR)/case_enable_a_holds_top.txt,$(CHECKS_DIR)/case_enable_a_holds_top.txt)

check-cases: case-floorplan-top

# The timed top must fail when side a opens its gate without waiting for side b to stop.
# Five switches each way at FF give runts on four ports and overlaps on all eight.
check-cases: case-rate-switch-top-timed
.PHONY: case-rate-switch-top-timed
case-rate-switch-top-timed: $(CHECKS_DIR)/sdf/lrx_port_fast.sdf $(CHECKS_DIR)/sdf/alewife_lrx_fast.sdf
	@$(call expect_failure,$(SWITCH_TOP_TIMED) --top-sdf $(CHECKS_DIR)/sdf/alewife_lrx_fast.sdf --sdf $(CHECKS_DIR)/sdf/lrx_port_fast.sdf \
	  --edits tests/cases/clock_mux_a_opens_early.edits --switches 5 --work $(CHECKS_DIR)/case_a_opens_early_top_timed \
	  --result $(CHECKS_DIR)/case_a_opens_early_top_timed.txt,$(CHECKS_DIR)/case_a_opens_early_top_timed.txt)
