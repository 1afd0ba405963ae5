# ==============================================================================
# simulation.mk   Simulator commands of the project's own checks
# ==============================================================================

POPPY ?= poppy

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

# $(1) log, $(2) file list, $(3) top, $(4) plusargs
# Registers and memories start unknown. Specify blocks are left out, because
# the checks look at logic and chain order, never at delays. Files without a
# timescale (netlists, macro models) get 1 ps with a 1 fs step.
simulate = $(POPPY) sim -f $(2) --top $(3) -nospecify --timescale 1ps/1fs \
               --seed 1 --threads 1 --build-threads 3 $(4) > $(1) 2>&1
