# ==============================================================================
# flow.mk   Layout of bbrx, restarted by stamps
# ==============================================================================

BBRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(BBRX_ROOT)/tools/tools.mk

LAYOUT_DIR         ?= $(BBRX_ROOT)/build/layout
LAYOUT_NETLIST     ?= $(BBRX_ROOT)/build/synth/bbrx.v
BBRX_UNIT_AREAS    ?= $(BBRX_ROOT)/build/synth/units.txt
LAYOUT_SDC         ?= $(BBRX_ROOT)/constraints/bbrx_full.sdc
LAYOUT_CONFIG       = $(BBRX_ROOT)/flow/config.mk
LAYOUT_RESULTS      = $(LAYOUT_DIR)/results/asap7/bbrx/base
LAYOUT_STAMPS       = $(LAYOUT_DIR)/stamps
LAYOUT_CONSTRAINTS  = $(wildcard $(BBRX_ROOT)/constraints/*.sdc $(BBRX_ROOT)/constraints/*.tcl)
LAYOUT_PLACED_DEF   = $(LAYOUT_DIR)/bbrx_placed.def

# The kit's list stops scan flops and clock gates, which the layout resizes.
# Flops without a scan twin stay out of repair. Of the kit's fractional
# cells, repair takes only the hold buffers HB1xp67 to HB4xp67, which give a
# hold path its delay in less area than the full buffers.
LAYOUT_DONT_USE     = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
                      O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*

LAYOUT_LEF_DIR      = $(LAYOUT_DIR)/lef
REGFILE_LEF         = $(LAYOUT_LEF_DIR)/fakeregfile_128x64.lef

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_DIR) BBRX_LEF_DIR=$(LAYOUT_LEF_DIR) \
            BBRX_UNIT_AREAS=$(BBRX_UNIT_AREAS) \
            SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
            OPENROAD_EXE=$(OPENROAD_EXE) LAYOUT_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" \
            DONT_USE_CELLS="$(LAYOUT_DONT_USE)" NUM_CORES=8

.PHONY: floorplan place cts grt route final gds ci-place place-report layout-check utilization picture picture-routed picture-floorplan clock-trees clock-trees-selftest power-sources power-sources-check exceptions flow-run clean-layout

floorplan: stage-2_4_floorplan_pdn
place: stage-3_5_place_dp
cts: stage-4_1_cts
grt: stage-5_1_grt
route: stage-5_4_eco
final: stage-6_report
gds: stage-6_gds

ci-place: stage-3_3_place_gp
	$(FLOW_MAKE) run RUN_SCRIPT=$(BBRX_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_checks \
	    CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(LAYOUT_SDC)

# ------------------------------------------------------------------------------
# Macro views
# ------------------------------------------------------------------------------

# The regfile copy differs from the kit's LEF in its M4 obstruction alone.
$(REGFILE_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	@mkdir -p $(dir $@)
	sed 's/^    RECT 0.1 0 8.260 33.600 ;$$/    RECT 0 0 8.360 33.600 ;/' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "the regfile LEF has no M4 obstruction to widen"; rm -f $@.tmp; exit 1; fi
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs differs from its stamp. The hash
# takes in the stamp of the stage before, so a change reruns every later stage.
# Inputs are the stage's scripts and its section of config.mk, and for the
# first stage the cells that repair may not use.
layout_config_section = awk '/^\# -+$$$$/ { rule = !rule; next } rule { title = $$$$0 } title ~ /$(1)/' $(LAYOUT_CONFIG)

# $(1) stage, $(2) stage before, $(3) files, $(4) config.mk section, $(5) flow
# targets, $(6) result that must exist, by default the stage's database
define layout_stage
.PHONY: stage-$(1)
stage-$(1): $(if $(2),stage-$(2)) $(filter %.lef,$(3))
	@mkdir -p $(LAYOUT_STAMPS)
	@hash=$$$$( { cat $(if $(2),$(LAYOUT_STAMPS)/$(2)) $(3) /dev/null; $(if $(4),$(call layout_config_section,$(4));) $(if $(2),,echo '$(LAYOUT_DONT_USE)';) } | sha256sum | cut -c1-16 ); \
	if [ "$$$$hash" = "$$$$(cat $(LAYOUT_STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(LAYOUT_RESULTS)/$(if $(6),$(6),$(1).odb) ]; then \
	    echo "$(1) is up to date"; \
	else \
	    rm -f $(LAYOUT_STAMPS)/$(1); \
	    $(if $(filter 1_synth,$(1)),mkdir -p $(LAYOUT_RESULTS) && cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v && echo "source $(LAYOUT_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc &&) \
	    $(FLOW_MAKE) $(5) && echo $$$$hash > $(LAYOUT_STAMPS)/$(1); \
	fi
endef

$(eval $(call layout_stage,1_synth,,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_CONSTRAINTS) $(REGFILE_LEF),Design,do-1_synth))
$(eval $(call layout_stage,2_1_floorplan,1_synth,$(BBRX_ROOT)/flow/scan_swap.tcl $(BBRX_ROOT)/flow/pins.tcl,Floorplan,do-2_1_floorplan))
$(eval $(call layout_stage,2_2_floorplan_macro,2_1_floorplan,$(BBRX_ROOT)/flow/floorplan.tcl $(BBRX_UNIT_AREAS),,do-2_2_floorplan_macro))
$(eval $(call layout_stage,2_3_floorplan_tapcell,2_2_floorplan_macro,,,do-2_3_floorplan_tapcell))
$(eval $(call layout_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,$(BBRX_ROOT)/flow/pdn.tcl,,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call layout_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,,Placement,do-3_1_place_gp_skip_io))
$(eval $(call layout_stage,3_2_place_iop,3_1_place_gp_skip_io,,,do-3_2_place_iop))
$(eval $(call layout_stage,3_3_place_gp,3_2_place_iop,$(BBRX_ROOT)/flow/clock_mux.tcl $(BBRX_ROOT)/flow/scan_stitch.tcl,,do-3_3_place_gp))
$(eval $(call layout_stage,3_4_place_resized,3_3_place_gp,,,do-3_4_place_resized))
$(eval $(call layout_stage,3_5_place_dp,3_4_place_resized,,,do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call layout_stage,4_1_cts,3_5_place_dp,$(BBRX_ROOT)/flow/cts_pre.tcl $(BBRX_ROOT)/flow/cts_post.tcl $(BBRX_ROOT)/flow/clock_balance.tcl $(BBRX_ROOT)/tools/tools.mk,Clock tree,do-4_1_cts do-4_cts))
$(eval $(call layout_stage,5_1_grt,4_1_cts,$(BBRX_ROOT)/flow/sdc_refresh.tcl,Routing,do-5_1_grt))
$(eval $(call layout_stage,5_2_route,5_1_grt,,,do-5_2_route))
$(eval $(call layout_stage,5_3_fillcell,5_2_route,,,do-5_3_fillcell))
$(eval $(call layout_stage,5_4_eco,5_3_fillcell,$(BBRX_ROOT)/flow/eco.tcl,ECO,run RUN_SCRIPT=$(BBRX_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco do-5_route.sdc))
$(eval $(call layout_stage,6_report,5_4_eco,$(BBRX_ROOT)/flow/sdc_refresh.tcl,Finishing,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,6_final.odb))
$(eval $(call layout_stage,6_gds,6_report,,Finishing,do-gds,6_final.gds))

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

$(LAYOUT_PLACED_DEF): stage-3_5_place_dp
	$(FLOW_MAKE) run RUN_SCRIPT=$(BBRX_ROOT)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_place_def \
	    DEF_ODB=3_place.odb DEF_OUT=$@

place-report: stage-3_5_place_dp
	$(FLOW_MAKE) run RUN_SCRIPT=$(BBRX_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# The check first shows that it still fails on broken layouts.
layout-check: $(LAYOUT_PLACED_DEF)
	python3 $(BBRX_ROOT)/tests/test_check_floorplan.py
	python3 $(BBRX_ROOT)/flow/check_floorplan.py --config $(LAYOUT_CONFIG) --def $(LAYOUT_PLACED_DEF) --units $(BBRX_UNIT_AREAS)

# Utilization of any placed or routed DEF, such as UTILIZATION_DEF=6_final.def
UTILIZATION_DEF ?= $(LAYOUT_PLACED_DEF)
utilization: $(UTILIZATION_DEF)
	python3 $(BBRX_ROOT)/flow/check_floorplan.py --config $(LAYOUT_CONFIG) --def $(UTILIZATION_DEF) --utilization-only

picture: $(LAYOUT_PLACED_DEF)
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen DEF_IN=$(LAYOUT_PLACED_DEF) IMAGE_OUT=$(LAYOUT_DIR)/bbrx_placed.png \
	    openroad -no_init -gui -exit $(BBRX_ROOT)/flow/picture.tcl

# Macros, the cells of each unit and the M7 supply straps of the routed block,
# with a legend, for the README
FLOORPLAN_PICTURE ?= $(BBRX_ROOT)/runs/bbrx_floorplan.png
PICTURE_PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

picture-floorplan: $(LAYOUT_RESULTS)/6_final.def
	$(PICTURE_PYTHON) $(BBRX_ROOT)/flow/floorplan_picture.py $(LAYOUT_RESULTS)/6_final.def \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --output $(FLOORPLAN_PICTURE)

picture-routed: stage-6_report
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen DEF_IN=$(LAYOUT_RESULTS)/6_final.def IMAGE_OUT=$(LAYOUT_DIR)/bbrx_routed.png \
	    PICTURE_SCALE=1.2 openroad -no_init -gui -exit $(BBRX_ROOT)/flow/picture.tcl

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Insertion delay and skew of every tree, in each mode and at each corner, from
# the mode's own SDC with the clocks propagated
CLOCK_ODB             ?= 6_final.odb
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT      ?= 80
CLOCK_MODES           ?= full reduced shift

clock-trees:
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in slow fast; do \
	        $(FLOW_MAKE) run RUN_SCRIPT=$(BBRX_ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${mode}_$$corner \
	            CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	            CLOCK_SDC=$(BBRX_ROOT)/constraints/bbrx_$$mode.sdc \
	            CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	            > $(LAYOUT_DIR)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep -E "^(mode|$$mode |FAIL|clock-trees)" $(LAYOUT_DIR)/clock_$${mode}_$$corner.log \
	            || { echo "FAIL $$mode $$corner: no report, see $(LAYOUT_DIR)/clock_$${mode}_$$corner.log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# The check first shows that it still fails on broken trees.
clock-trees-selftest:
	python3 $(BBRX_ROOT)/tests/test_clock_trees.py

# ------------------------------------------------------------------------------
# Drop sources
# ------------------------------------------------------------------------------

# The sign-off's drop sources at the chip's M8 crossings of the M7 supply pins,
# generated from the routed DEF into a committed include of the configuration.
# The check first shows that it still fails on broken inputs, then holds the
# committed file to the routed DEF.
POWER_SOURCES     = $(BBRX_ROOT)/signoff/bbrx_sources.toml
POWER_SOURCES_DEF ?= $(LAYOUT_RESULTS)/6_final.def

power-sources:
	python3 $(BBRX_ROOT)/flow/power_sources.py $(POWER_SOURCES_DEF) --output $(POWER_SOURCES)

power-sources-check:
	python3 $(BBRX_ROOT)/tests/test_power_sources.py
	python3 $(BBRX_ROOT)/flow/power_sources.py $(POWER_SOURCES_DEF) --check $(POWER_SOURCES)

# Endpoints under each timing exception, by mode, on the routed database
EXCEPTIONS_DIR = $(LAYOUT_DIR)/exceptions

exceptions: stage-6_report
	@mkdir -p $(EXCEPTIONS_DIR)
	@for mode in full reduced shift; do \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(BBRX_ROOT)/flow/exception_endpoints.tcl RUN_LOG_NAME_STEM=exceptions_$$mode \
	        EXCEPTION_ODB=$(LAYOUT_RESULTS)/6_final.odb EXCEPTION_SDC=$(BBRX_ROOT)/constraints/bbrx_$$mode.sdc \
	        EXCEPTION_MODE=$$mode EXCEPTION_OUT=$(EXCEPTIONS_DIR)/$$mode.tsv > $(EXCEPTIONS_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(EXCEPTIONS_DIR)/$$mode.log; exit 1; }; \
	done
	python3 $(BBRX_ROOT)/scripts/exception_summary.py $(EXCEPTIONS_DIR)/full.tsv $(EXCEPTIONS_DIR)/reduced.tsv \
	    $(EXCEPTIONS_DIR)/shift.tsv | tee $(EXCEPTIONS_DIR)/summary.txt

# Any script on the saved stages, as the flow's own steps run them
flow-run:
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_RUN_SCRIPT) RUN_LOG_NAME_STEM=$(notdir $(basename $(FLOW_RUN_SCRIPT)))

clean-layout:
	rm -rf $(LAYOUT_DIR)

# Placed setup timing of the functional modes, after the flow's own placement
# stage and after a timing repair on the placed database.
place-modes: stage-3_5_place_dp
	$(FLOW_MAKE) do-3_6_place_repair_timing
	for odb in 3_5_place_dp.odb 3_6_place_repair_timing.odb; do \
	    for mode in full reduced; do \
	        $(FLOW_MAKE) run RUN_SCRIPT=$(BBRX_ROOT)/flow/report_place_modes.tcl RUN_LOG_NAME_STEM=place_$${mode}_$${odb%.odb} \
	            MODE_ODB=$$odb MODE_NAME=$${mode}_$${odb%.odb} MODE_SDC=$(BBRX_ROOT)/constraints/bbrx_$$mode.sdc || exit 1; \
	    done; \
	done; \
	cat $(LAYOUT_DIR)/reports/asap7/bbrx/base/place_*.txt

# ------------------------------------------------------------------------------
# Clock gate review
# ------------------------------------------------------------------------------

# The worst setup and hold slack at the enable of every clock gate, in each
# mode at each corner, on the routed database and its extraction. Each case
# is a session of one thread.
GATE_REVIEW_DIR   = $(LAYOUT_DIR)/gate_review
GATE_REVIEW_CASES = $(foreach mode,full reduced shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))

.PHONY: gate-review

gate-review: $(foreach case,$(GATE_REVIEW_CASES),$(GATE_REVIEW_DIR)/$(case).tsv)
	@python3 $(BBRX_ROOT)/scripts/gate_review.py $^ | tee $(GATE_REVIEW_DIR)/summary.txt

$(GATE_REVIEW_DIR)/%.tsv: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.spef $(BBRX_ROOT)/flow/gate_review.tcl
	@mkdir -p $(@D)
	$(FLOW_MAKE) WORK_HOME=$(GATE_REVIEW_DIR)/flow NUM_CORES=1 run RUN_SCRIPT=$(BBRX_ROOT)/flow/gate_review.tcl \
	    RUN_LOG_NAME_STEM=review_$* REVIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    REVIEW_ODB=$(LAYOUT_RESULTS)/6_final.odb REVIEW_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	    REVIEW_SDC=$(BBRX_ROOT)/constraints/bbrx_$(word 1,$(subst _, ,$*)).sdc \
	    REVIEW_OUT=$@ > $(GATE_REVIEW_DIR)/$*.log 2>&1 \
	    || { tail -20 $(GATE_REVIEW_DIR)/$*.log; rm -f $@; false; }

# ------------------------------------------------------------------------------
# Input hold with ideal edges
# ------------------------------------------------------------------------------

# Hold at each input at FF in every mode with an ideal edge, on a copy of the
# constraints without the port drivers. The specification's drivers are
# what the sign-off times; this lists the inputs under the limit and fails
# on any negative slack.
INPUT_HOLD_DIR    = $(LAYOUT_DIR)/input_hold
INPUT_HOLD_LIMIT ?= 10

.PHONY: input-hold

input-hold:
	@mkdir -p $(INPUT_HOLD_DIR)/constraints
	@for file in $(BBRX_ROOT)/constraints/*; do \
	    sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$file > $(INPUT_HOLD_DIR)/constraints/$$(basename $$file); \
	done
	@for mode in full reduced shift; do \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(BBRX_ROOT)/flow/input_hold.tcl RUN_LOG_NAME_STEM=input_hold_$$mode \
	        HOLD_ODB=$(LAYOUT_RESULTS)/6_final.odb HOLD_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	        HOLD_SDC=$(INPUT_HOLD_DIR)/constraints/bbrx_$$mode.sdc HOLD_CORNER=fast HOLD_LIMIT=$(INPUT_HOLD_LIMIT) \
	        HOLD_OUT=$(INPUT_HOLD_DIR)/$$mode.txt > $(INPUT_HOLD_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(INPUT_HOLD_DIR)/$$mode.log; exit 1; }; \
	    echo "input hold, $$mode, FF, ideal edges: $$(wc -l < $(INPUT_HOLD_DIR)/$$mode.txt) inputs under $(INPUT_HOLD_LIMIT) ps"; \
	    head -3 $(INPUT_HOLD_DIR)/$$mode.txt; \
	done
	@cat $(INPUT_HOLD_DIR)/full.txt $(INPUT_HOLD_DIR)/reduced.txt $(INPUT_HOLD_DIR)/shift.txt \
	    | awk '$$2 < 0 { print "FAIL input hold:", $$0; failed = 1 } END { exit failed }'
	@echo "input-hold: PASS"
