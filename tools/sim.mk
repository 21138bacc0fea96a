ifndef SIM_MK
SIM_MK := 1

PYTHON ?= python3
LAYPNR ?= laypnr
CHECK_THREADS ?= 3

# netlist and RTL testbenches in four states with the kit's cell models
NETLIST_SIM ?= $(PYTHON) tools/run_netlist_sim.py

# one layout session: script $(1), log $(2)
layout_session = $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" $(2) | tail -5; exit 1; }

endif
