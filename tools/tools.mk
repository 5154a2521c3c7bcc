# ============================================================================
# tools.mk  Commands of the design tools, with pinned thread counts
# ============================================================================

# Synthesis and layout each run on 8 threads, one job at a time.
THREADS := 8

# Synthesis: gatesyn runs tools/synth.tcl on the level that the environment
# names (TOP, RTL, INCLUDE, SDC, OUT, THREADS and the optional lists).
SYNTH      = THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTH_LINT = gatesyn lint

# Layout: laypnr runs one stage script and exits.
PNR        = laypnr -threads $(THREADS) -no_splash -exit

# Simulation and equivalence
SIM        = poppy sim
EQUIV      = eqcheck
