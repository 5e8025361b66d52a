# SYNTHESIS
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# LAYOUT
# The router takes OpenROAD's command line and scripts.
PNR = laypnr -exit -no_splash -threads $(NUM_THREADS)

# SIMULATION
SIM = poppy

# EQUIVALENCE
EQUIV = eqcheck
