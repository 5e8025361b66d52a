# SYNTHESIS
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# LAYOUT
# The router takes OpenROAD's command line and scripts. Options of its own to OpenROAD's commands come from
# laypnr.tcl, which the layout scripts read through PNR_OPTIONS.
PNR = laypnr -exit -no_splash -threads $(NUM_THREADS)
PNR_OPTIONS = tools/laypnr.tcl
export PNR_OPTIONS

# SIMULATION
SIM = poppy

# EQUIVALENCE
EQUIV = eqcheck
