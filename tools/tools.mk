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
