# ==============================================================================
# tools.mk   Tool commands of the bbrx build
# ==============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

GATESYN      ?= gatesyn
EQCHECK      ?= eqcheck
POPPY        ?= poppy
OPENROAD_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1) output folder, $(2) SDC, $(3) RTL files
synthesize = $(GATESYN) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
             || { tail -20 $(1)/synth.log; false; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(1) work folder, $(2) netlist, $(3) synthesis hints, $(4) Liberty files,
# $(5) RTL files
# Files of the equivalence step, for the stamps of the make targets.
EQUIVALENCE_FILES = $(TOOLS_DIR)/eqcheck.sh $(TOOLS_DIR)/drop_port.py

check_equivalence = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(TOOLS_DIR)/eqcheck.sh $(1) $(2) $(3) $(4) -- $(5) > $(1).log 2>&1 \
                    || { tail -20 $(1).log; false; }

# $(1) work folder, $(2) unit, $(3) input held low, $(4) clocks as a comma
# list, $(5) Liberty files, $(6) release sources, $(7) gated sources
prove_gate = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(TOOLS_DIR)/gate_proof.sh $(1) $(2) $(3) $(4) $(5) -- $(6) -- $(7) \
             > $(1).log 2>&1 || { tail -3 $(1).log; false; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The tree builder spends skew on setup slack unless a limit bounds it. The
# limit leaves half of the specification's 80 ps for routing and repair.
LAYOUT_CTS_OPTIONS ?= -max_skew 40

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Timer warnings that the view checks accept: a netlist linked from Liberty
# alone, with no LEF, is always reported so.
VIEWS_NOTED_WARNINGS ?= LPN-0068
