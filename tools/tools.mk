#------------------------------------------------------------------------------
# tools.mk  Tool commands for synthesis, layout and simulation
#------------------------------------------------------------------------------

# Thread counts are pinned so that runs repeat exactly
THREADS      ?= 4

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR          := laypnr -no_splash -threads $(THREADS) -exit
SIM          := poppy sim
EQUIV        := eqcheck
