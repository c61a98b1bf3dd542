# Pisces-RSB tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: the script takes the netlist, then the sources
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# place and route: one flow script a session, which exits at its end
PNR_CMD = $(LAYPNR) -exit

# simulation: compiles and runs in one call, file list and options follow
SIM_CMD = $(POPPY) sim

# equivalence: takes a job file
EQUIV_CMD = $(EQCHECK) --config

# gate-level simulation: the top, a file list and plusargs follow
GATE_SIM_CMD = env POPPY=$(POPPY) tools/gate_sim.sh

# equivalence of a netlist with the RTL: the netlist, a work folder and the
# RTL files follow
EQUIV_RUN_CMD = env GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh

# testbench build: takes Verilator's options, writes a binary into its -Mdir
VERILATE_CMD = $(POPPY) verilate
