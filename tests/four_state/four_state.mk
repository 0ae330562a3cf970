# the RTL by default, or the netlists given in FOUR_STATE_NETLIST (top and partition)
FOUR_STATE_NETLIST ?=

.PHONY: four-state

four-state:
	python3 scripts/four_state_sim.py $(if $(strip $(FOUR_STATE_NETLIST)),--netlist $(FOUR_STATE_NETLIST) --out build/xsim/netlist,--rtl --out build/xsim/rtl)
