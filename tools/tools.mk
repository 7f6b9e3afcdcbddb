# Tool commands of the flow. Every other make file and script refers to them only through these variables.

THREADS ?= 4

# Synthesis: runs a Tcl script, with the words after it in $argv
SYNTH = gatesyn

# Place and route: runs a Tcl script of OpenROAD commands in batch mode
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Timing analysis alone, for views and flat timing
STA = sta -no_init -no_splash -exit -threads $(THREADS)

# Simulator
SIM = poppy

# Equivalence checking: runs a job file
EQUIV = eqcheck
