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

# Equivalence of a level: tools/equiv.sh LEVEL NETLIST OUT_DIR, with the
# level's RTL, INCLUDE, CLOCKS, STAGES and BLOCK_LIBS in the environment. It
# runs on 4 threads, as in CI.
EQUIV_THREADS := 4
EQUIV_CHECK    = THREADS=$(EQUIV_THREADS) tools/equiv.sh
