# ==============================================================================
# eco.mk   Functional ECO of release 1.1 on the routed release 1.0
# ==============================================================================

ECO_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ECO_SYNTH_DIR      = $(ECO_ROOT)/build/eco/synth
ECO_NETLIST        = $(ECO_SYNTH_DIR)/bbrx.v
ECO_SDC            = $(ECO_ROOT)/build/eco/tree/constraints/bbrx_full.sdc
ECO_CHANGES        = $(ECO_ROOT)/build/eco/changes.tcl
ECO_LAYOUT_DIR     = $(ECO_ROOT)/build/eco/layout
ECO_RESULTS        = $(ECO_LAYOUT_DIR)/results/asap7/bbrx/base
ECO_REPORTS        = $(ECO_LAYOUT_DIR)/reports/asap7/bbrx/base
ECO_STAMPS         = $(ECO_LAYOUT_DIR)/stamps
ECO_START_ODB      = $(ECO_ROOT)/build/layout/results/asap7/bbrx/base/5_route.odb
ECO_START_SCAN     = $(ECO_ROOT)/build/layout/reports/asap7/bbrx/base/scan_chains.txt

# Units that the change may reach. The difference fails on any other.
ECO_UNITS         ?= u_gearbox,u_packet_sync,u_apb_regs

# Input hold with ideal edges is timed on a copy of the constraints without
# the port drivers.
ECO_IDEAL_SDC_DIR  = $(ECO_ROOT)/build/eco/constraints_ideal

# The changed logic is repaired to the setup slack that the release signed
# off with at SS (+14.3 ps in the full mode, at the read enables), so that the
# ECO does not lower the block's worst slack. The other margins are the
# release's ECO settings in config.mk.
ECO_CHANGE_SETUP_MARGIN ?= 15

# New registers get clock leaf buffers of their own in groups of up to 16,
# and groups of up to two hang on the release's leaf nets. The groups are
# formed at the registers' first places and again at their placed centres,
# each within 40 um of width and height together. Groups of 64 left 15 clock
# pins at 89 ps of slew at TT against 60 ps.
ECO_CLOCK_CLUSTER       ?= 16
ECO_CLOCK_SPAN          ?= 40

# A leaf of at most 16 registers within 40 um needs less drive than the
# tree's own leaves (up to BUFx16f), and the smaller cell keeps the frozen
# core at the specification's 52%: with the tree's cells, 37 leaves took
# utilization to 52.003%.
ECO_CLOCK_LEAF_CELL     ?= BUFx6f_ASAP7_75t_SL
ECO_CLOCK_NET_SINKS     ?= 2

# Registers on one scan chain at most, as the release stitches them
ECO_CHAIN_LIMIT         ?= 600

# Target density of the new cells' global placement among the fixed ones
ECO_PLACE_DENSITY       ?= 0.7

.PHONY: eco-synth eco-diff eco-layout eco-picture eco-signoff

# ------------------------------------------------------------------------------
# Synthesis of the patched tree
# ------------------------------------------------------------------------------

eco_rtl_files = $$(python3 -c 'import json; print(*[f for f in json.load(open("build/eco/design.json"))["files"] if "/rtl/models/" not in f])')

eco-synth: eco-tree
	$(call stamped,$(ECO_SYNTH_DIR)/stamp,build/eco/tree.stamp tools/synth.tcl scripts/unit_cells.py, \
	    files=$(eco_rtl_files) && [ -n "$$files" ] \
	    && $(call synthesize,$(ECO_SYNTH_DIR),$(ECO_SDC),$$files) \
	    && python3 scripts/unit_cells.py $(ECO_NETLIST) $(addprefix --lib ,$(SLOW_LIBS)) > $(ECO_SYNTH_DIR)/units.txt \
	    && cat $(ECO_SYNTH_DIR)/units.txt)

# ------------------------------------------------------------------------------
# Netlist difference
# ------------------------------------------------------------------------------

# The solver's budget is a count of its conflicts, so the change list is the
# same on every machine; the self-test first shows that the proof step reads
# an undecided proof as a change and stops on a crash or a time-out.
eco-diff: synth eco-synth
	$(call stamped,build/eco/changes.stamp,$(SYNTH_DIR)/stamp $(ECO_SYNTH_DIR)/stamp scripts/eco_diff.py scripts/netlist.py tests/test_eco_diff.py, \
	    python3 tests/test_eco_diff.py \
	    && python3 scripts/eco_diff.py $(SYNTH_NETLIST) $(ECO_NETLIST) $(addprefix --lib ,$(SLOW_LIBS)) \
	        --units $(ECO_UNITS) --output $(ECO_CHANGES) --summary build/eco/changes.txt)

.PHONY: eco-diff-selftest
eco-diff-selftest:
	python3 tests/test_eco_diff.py

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(ECO_LAYOUT_DIR) BBRX_LEF_DIR=$(LAYOUT_LEF_DIR) \
                BBRX_UNIT_AREAS=$(BBRX_UNIT_AREAS) \
                SYNTH_NETLIST_FILES=$(ECO_NETLIST) SDC_FILE=$(ECO_SDC) BBRX_SDC=$(ECO_SDC) \
                OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" NUM_CORES=8 \
                ECO_START_ODB=$(ECO_START_ODB) ECO_CHANGES=$(ECO_CHANGES) ECO_START_SCAN=$(ECO_START_SCAN) \
                ECO_IDEAL_SDC_DIR=$(ECO_IDEAL_SDC_DIR) ECO_CHANGE_SETUP_MARGIN=$(ECO_CHANGE_SETUP_MARGIN) \
                ECO_CLOCK_NET_SINKS=$(ECO_CLOCK_NET_SINKS) ECO_CLOCK_CLUSTER=$(ECO_CLOCK_CLUSTER) ECO_CLOCK_SPAN=$(ECO_CLOCK_SPAN) ECO_CLOCK_LEAF_CELL=$(ECO_CLOCK_LEAF_CELL) ECO_CHAIN_LIMIT=$(ECO_CHAIN_LIMIT) \
                ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY)

# $(1) stage, $(2) stage before, $(3) files, $(4) flow targets, $(5) result
# that must exist. As in flow.mk, a stage reruns when the hash of its inputs,
# the stamp of the stage before among them, differs from its stamp. Files
# that the ECO writes itself, such as its constraints, are given as shell
# patterns, so that they are read when the stage runs and not when make
# starts: on a clean build they do not exist yet at that time, and a hash
# without them made the next call of the stage rebuild it.
define eco_stage
.PHONY: eco-stage-$(1)
eco-stage-$(1): $(if $(2),eco-stage-$(2),eco-inputs)
	@mkdir -p $(ECO_STAMPS)
	@hash=$$$$( { cat $(if $(2),$(ECO_STAMPS)/$(2)) $(3) /dev/null; $(call layout_config_section,ECO); } | sha256sum | cut -c1-16 ); \
	if [ "$$$$hash" = "$$$$(cat $(ECO_STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(ECO_RESULTS)/$(5) ]; then \
	    echo "ECO stage $(1) is up to date"; \
	else \
	    rm -f $(ECO_STAMPS)/$(1); \
	    mkdir -p $(ECO_RESULTS) && $(ECO_FLOW_MAKE) $(4) && echo $$$$hash > $(ECO_STAMPS)/$(1); \
	fi
endef

.PHONY: eco-inputs
eco-inputs: eco-diff route
	@mkdir -p $(ECO_IDEAL_SDC_DIR)
	@for file in build/eco/tree/constraints/*; do \
	    sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$file > $(ECO_IDEAL_SDC_DIR)/$$(basename $$file); \
	done

$(eval $(call eco_stage,eco_1_edit,,$(ECO_START_ODB) $(ECO_CHANGES) $(ECO_ROOT)/flow/eco_edit.tcl $(ECO_ROOT)/flow/eco.mk,run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_edit.tcl RUN_LOG_NAME_STEM=eco_1_edit,eco_1_edit.odb))
$(eval $(call eco_stage,eco_2_route,eco_1_edit,$(ECO_ROOT)/flow/eco_route.tcl,run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route,eco_2_route.odb))
$(eval $(call eco_stage,eco_3_repair,eco_2_route,$(ECO_ROOT)/flow/eco_repair.tcl $(ECO_ROOT)/flow/eco.mk $(ECO_START_SCAN) $(ECO_IDEAL_SDC_DIR)/* build/eco/tree/constraints/*,run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_3_repair,5_route.odb))
$(eval $(call eco_stage,eco_6_report,eco_3_repair,$(ECO_ROOT)/flow/sdc_refresh.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,6_final.odb))
$(eval $(call eco_stage,eco_6_gds,eco_6_report,,do-gds,6_final.gds))

eco-layout: eco-stage-eco_6_gds

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The region that the ECO changed, with its new and resized cells highlighted
ECO_PICTURE ?= $(ECO_ROOT)/runs/eco_region.png

eco-picture: eco-layout
	cd $(ECO_LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen DEF_IN=$(ECO_RESULTS)/6_final.def IMAGE_OUT=$(ECO_PICTURE) \
	    CELL_LISTS="$(ECO_RESULTS)/eco_1_edit.txt $(ECO_RESULTS)/eco_3_repair.txt" \
	    openroad -no_init -gui -exit $(ECO_ROOT)/flow/eco_picture.tcl

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG = signoff/bbrx_eco.toml

eco-signoff: eco-layout
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# The routed netlist against the patched RTL, proved in full from the reset
# with the hints of the ECO's synthesis
ECO_EQUIV_DIR = build/eco/equivalence_final

eco-equivalence-final: eco-layout
	$(call stamped,$(ECO_EQUIV_DIR)/stamp,$(ECO_RESULTS)/6_final.v $(ECO_SYNTH_DIR)/stamp $(EQUIVALENCE_FILES), \
	    files=$(eco_rtl_files) \
	    && $(call check_equivalence,$(ECO_EQUIV_DIR)/run,$(ECO_RESULTS)/6_final.v,$(ECO_SYNTH_DIR)/hints,$(SLOW_LIBS),$$files))

# The project's own checks of the release, pointed at the ECO layout by their
# make variables, with their results under build/eco. As in make signoff,
# each check runs and the failures are listed at the end.
ECO_CHECK_FAILURES = build/eco/check_failures.txt
ECO_CHECK_DESIGNS  = GATE_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
                     SLVT_DESIGN=$(ECO_RESULTS)/6_final.def UTILIZATION_DEF=$(ECO_RESULTS)/6_final.def \
                     SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt CHECKS_DIR=build/eco/checks \
                     LAYOUT_DIR=$(ECO_LAYOUT_DIR) CLOCK_ODB=6_final.odb
ECO_CHECKS         = mode-change-sim slvt-share xprop-sim scan-sim utilization clock-trees

# Hold at each input with an ideal edge and no port driver, at FF in every
# mode, on the release and on the ECO layout. It fails if any input of the
# ECO layout misses hold, and lists those under the limit.
INPUT_HOLD_DIR    = build/eco/input_hold
INPUT_HOLD_LIMIT ?= 10

eco-input-hold: eco-layout
	@mkdir -p $(INPUT_HOLD_DIR)/release_constraints
	@for file in constraints/*; do \
	    sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$file > $(INPUT_HOLD_DIR)/release_constraints/$$(basename $$file); \
	done
	@for layout in release eco; do \
	    if [ $$layout = release ]; then results=$(LAYOUT_RESULTS); sdc_dir=$(abspath $(INPUT_HOLD_DIR))/release_constraints; \
	    else results=$(ECO_RESULTS); sdc_dir=$(ECO_IDEAL_SDC_DIR); fi; \
	    for mode in full reduced shift; do \
	        $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/flow/input_hold.tcl RUN_LOG_NAME_STEM=input_hold_$${layout}_$$mode \
	            HOLD_ODB=$$results/6_final.odb HOLD_SPEF=$$results/6_final.spef HOLD_SDC=$$sdc_dir/bbrx_$$mode.sdc \
	            HOLD_CORNER=fast HOLD_LIMIT=$(INPUT_HOLD_LIMIT) HOLD_OUT=$(abspath $(INPUT_HOLD_DIR))/$${layout}_$$mode.txt \
	            > $(INPUT_HOLD_DIR)/$${layout}_$$mode.log 2>&1 \
	        || { tail -5 $(INPUT_HOLD_DIR)/$${layout}_$$mode.log; exit 1; }; \
	        echo "input hold, $$layout, $$mode, FF, ideal edges: $$(wc -l < $(INPUT_HOLD_DIR)/$${layout}_$$mode.txt) inputs under $(INPUT_HOLD_LIMIT) ps"; \
	        head -3 $(INPUT_HOLD_DIR)/$${layout}_$$mode.txt; \
	    done; \
	done
	@cat $(INPUT_HOLD_DIR)/eco_*.txt | awk '$$2 < 0 { print "FAIL input hold:", $$0; failed = 1 } END { exit failed }'
	@echo "eco-input-hold: PASS"

.PHONY: eco-equivalence-final eco-checks eco-input-hold
eco-checks: eco-layout
	@rm -f $(ECO_CHECK_FAILURES)
	@for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_DESIGNS) || echo $$check >> $(ECO_CHECK_FAILURES); \
	done
	$(MAKE) --no-print-directory eco-equivalence-final || echo eco-equivalence-final >> $(ECO_CHECK_FAILURES)
	$(MAKE) --no-print-directory eco-input-hold || echo eco-input-hold >> $(ECO_CHECK_FAILURES)
	@if [ -s $(ECO_CHECK_FAILURES) ]; then echo "eco-checks: FAIL"; sed 's/^/failed: /' $(ECO_CHECK_FAILURES); exit 1; fi
	@echo "eco-checks: no check failed"

# ------------------------------------------------------------------------------
# Views of the ECO layout
# ------------------------------------------------------------------------------

# The views of the ECO layout are written and checked as release 1.0's, in a
# folder of their own. The chip keeps release 1.0's LEF, so the ECO's LEF
# must equal it byte for byte.
# The model writer merges the early slews at the new register-readback and
# enable gates of u_apb_regs, where these two inputs meet register outputs,
# otherwise than the block timer does, and the model reads up to 2.17 ps
# less hold slack there (views record, section 3). The bound is that
# figure rounded up to the next half picosecond.
ECO_VIEWS_DEVIATIONS = apb_pwrite:hold:2.5 apb_pwdata[18]:hold:2.5
ECO_VIEWS_DIR = $(ECO_ROOT)/build/eco/views
ECO_VIEWS     = VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_RESULTS)/6_final.gds \
                VIEWS_DEF=$(ECO_RESULTS)/6_final.def VIEWS_SIGNOFF=$(ECO_ROOT)/build/signoff/bbrx_eco/report.json \
                VIEWS_DEVIATIONS='$(ECO_VIEWS_DEVIATIONS)'

compare_lef = diff -q $(1) $(2) > /dev/null \
              || { echo "LEF of the ECO differs from release 1.0's:"; diff $(1) $(2) | head -10; false; }

.PHONY: eco-views eco-lef-check eco-lef-selftest

eco-views: eco-layout
	$(MAKE) --no-print-directory -j4 views $(ECO_VIEWS)
	$(MAKE) --no-print-directory eco-lef-check

eco-lef-check:
	$(MAKE) --no-print-directory $(VIEWS_DIR)/bbrx.lef
	$(MAKE) --no-print-directory $(ECO_VIEWS_DIR)/bbrx.lef $(ECO_VIEWS)
	@$(call compare_lef,$(VIEWS_DIR)/bbrx.lef,$(ECO_VIEWS_DIR)/bbrx.lef)
	@echo "eco-lef-check: the ECO's LEF equals release 1.0's"

# The comparison first shows that it fails on a pin moved by one grid step.
eco-lef-selftest:
	$(MAKE) --no-print-directory $(VIEWS_DIR)/bbrx.lef
	@mkdir -p build/eco/lef_selftest
	sed '0,/RECT  0 3.984 0.084 4.008 ;/s//RECT  0 3.985 0.084 4.009 ;/' $(VIEWS_DIR)/bbrx.lef > build/eco/lef_selftest/moved.lef
	@if $(call compare_lef,$(VIEWS_DIR)/bbrx.lef,build/eco/lef_selftest/moved.lef); then \
	    echo "eco-lef-selftest: a moved pin passed"; exit 1; fi
	@echo "eco-lef-selftest: a moved pin fails as it must"

# ------------------------------------------------------------------------------
# Review of the ECO's logic on the layout
# ------------------------------------------------------------------------------

# The worst setup and hold path through the cells that the ECO added or
# resized, in each mode and corner on the ECO stage's own extraction, and the
# static drop at those cells in the voltage maps of the sign-off run on the
# ECO layout, for the run record. Each case is a session of one thread.
ECO_REVIEW_DIR    = $(ECO_ROOT)/build/eco/review
ECO_REVIEW_CASES  = $(foreach mode,full reduced shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
ECO_REVIEW_TABLES = $(foreach case,$(ECO_REVIEW_CASES),$(ECO_REVIEW_DIR)/$(case).tsv)
ECO_REVIEW_LISTS  = $(ECO_RESULTS)/eco_1_edit.txt $(ECO_RESULTS)/eco_3_repair.txt
ECO_REVIEW_IR     = $(ECO_ROOT)/build/signoff/bbrx_eco/ir
# The supply of the typical corner, at which the sign-off analyzes the drop
ECO_REVIEW_SUPPLY = 0.7

.PHONY: eco-review eco-review-tables

eco-review: eco-layout
	$(MAKE) --no-print-directory -j3 eco-review-tables
	python3 $(ECO_ROOT)/scripts/eco_review.py --tables $(ECO_REVIEW_TABLES) --lists $(ECO_REVIEW_LISTS) \
	    --voltages $(ECO_REVIEW_IR)/VDD.voltage.csv $(ECO_REVIEW_IR)/VSS.voltage.csv --supply $(ECO_REVIEW_SUPPLY) \
	    --out $(ECO_REVIEW_DIR)/review.txt

eco-review-tables: $(ECO_REVIEW_TABLES)

$(ECO_REVIEW_DIR)/%.tsv: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_ROOT)/flow/eco_review.tcl
	@mkdir -p $(@D)
	$(ECO_FLOW_MAKE) WORK_HOME=$(ECO_REVIEW_DIR)/flow NUM_CORES=1 run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_review.tcl \
	    RUN_LOG_NAME_STEM=review_$* REVIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    REVIEW_ODB=$(ECO_RESULTS)/6_final.odb REVIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	    REVIEW_SDC=$(ECO_ROOT)/build/eco/tree/constraints/bbrx_$(word 1,$(subst _, ,$*)).sdc \
	    REVIEW_CELL_LISTS="$(ECO_REVIEW_LISTS)" REVIEW_OUT=$@ > $(ECO_REVIEW_DIR)/$*.log 2>&1 \
	    || { tail -20 $(ECO_REVIEW_DIR)/$*.log; rm -f $@; false; }
