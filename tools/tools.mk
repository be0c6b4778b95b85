# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout, with the hooks that use the router's own commands
RUN_PNR = FLOW_HOOKS=$(CURDIR)/tools/hooks $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Simulation and equivalence
RUN_SIM = $(SIM_TOOL) sim
RUN_EQUIV = $(EQUIV_TOOL) --config

# Versions for the tool notes
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

include tools/equiv.mk

# Simulation from a generated file list, for the scripts run from Python
SIM = $(SIM_TOOL) sim --threads 4 -f {files} --top {top} --seed {seed}
SIM_NETLIST = $(SIM_TOOL) sim --threads 4 -nospecify -f {files} --top {top} --seed {seed}
# The activity start counts ticks of the finest time precision of the run
# (1 ps with the kit's models), not nanoseconds.
SIM_ACTIVITY = --activity {activity} --activity-scope {scope} --activity-from {start}
# Start the power runs with every cell register and every model memory word
# at 0, as sign-off's two-state run does, so that no net starts unknown.
SIM_START_STATE = -initreg 0 --x-initial 0
export SIM SIM_NETLIST SIM_ACTIVITY SIM_START_STATE

# Carry cell case in the router's timer and in OpenROAD's
.PHONY: router-timer-case
router-timer-case:
	mkdir -p build/router_timer/router build/router_timer/openroad
	CASE_OUT=$(CURDIR)/build/router_timer/router $(PNR_TOOL) -threads 1 -no_splash -exit tests/cases/router_timer/carry_pair.tcl
	CASE_OUT=$(CURDIR)/build/router_timer/openroad openroad -threads 1 -no_init -no_splash -exit tests/cases/router_timer/carry_pair.tcl
