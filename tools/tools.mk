# Tool commands for the Makefile; the rest of the project names no tool.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# synthesis: script, kit set-up, file list, constraints, output folder, threads
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
# synthesis of one module: kit set-up, top, netlist, constraints or none, files
SYNTH_MODULE = $(SYNTH_TOOL) tools/synth_module.tcl
# a layout stage script, ending the session when it is done
PNR_RUN = $(PNR_TOOL) -exit
