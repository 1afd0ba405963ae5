# ==============================================================================
# views.mk   Hand-off views of the routed block
# ==============================================================================

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

VIEWS_DIR     ?= $(VIEWS_ROOT)/build/views
VIEWS_ODB     ?= $(LAYOUT_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(LAYOUT_RESULTS)/6_final.gds
VIEWS_MODES   ?= full reduced shift
VIEWS_CORNERS ?= slow fast
VIEWS_THREADS ?= 1

# In shift mode the test muxes hand clk_scan to the converter and APB domains,
# so clk_66 and clk_apb reach no register and their models have no arcs.
VIEWS_IDLE_PORTS = shift:clk_66 shift:clk_apb

VIEWS_SPEF    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bbrx_$(corner).spef)
VIEWS_SDC     = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/bbrx_$(mode).sdc)
VIEWS_LIBERTY = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bbrx_$(mode)_$(corner).lib))
VIEWS_ALL     = $(VIEWS_DIR)/bbrx.gds $(VIEWS_DIR)/bbrx.lef $(VIEWS_DIR)/bbrx.v $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)

# The signed-off database that the views must match, and the sign-off report
# whose inputs and slack it is held to
VIEWS_DEF     ?= $(LAYOUT_RESULTS)/6_final.def
VIEWS_SIGNOFF ?= $(VIEWS_ROOT)/build/signoff/bbrx/report.json

VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CASES     = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_TIMING    = $(foreach kind,own written readback block model,$(foreach case,$(VIEWS_CASES),$(VIEWS_CHECK_DIR)/$(kind)_$(case).tsv))

# Input checks at which the model is known to read less slack than the block
# as the check times it, each as PORT:setup|hold:BOUND_PS (views record,
# section on tolerances); release 1.0's views list none.
VIEWS_DEVIATIONS ?=

check_views = python3 $(VIEWS_ROOT)/flow/check_views.py $(VIEWS_DIR) \
                  --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --idle $(VIEWS_IDLE_PORTS) \
                  --def $(VIEWS_DEF) --signoff $(VIEWS_SIGNOFF) --noted $(VIEWS_NOTED_WARNINGS) \
                  --deviation $(foreach deviation,$(VIEWS_DEVIATIONS),'$(deviation)')

.PHONY: views views-check views-selftest clean-views clock-alignment

views: $(VIEWS_ALL) $(VIEWS_TIMING)
	$(check_views)

views-check:
	$(check_views)

# The check first shows that it still fails on broken views.
views-selftest:
	python3 $(VIEWS_ROOT)/tests/test_views.py $(VIEWS_DIR) VIEWS_DEF=$(VIEWS_DEF) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
	    VIEWS_ODB=$(VIEWS_ODB) LAYOUT_DIR=$(LAYOUT_DIR)

clean-views:
	rm -rf $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# Each view is written in a session of its own on the routed database. The
# layout flow gives the sessions the libraries and extraction rules of each
# corner, with its work folder moved under the views.
VIEWS_LOG_DIR   = $(VIEWS_DIR)/logs
VIEWS_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(VIEWS_DIR)/flow NUM_CORES=$(VIEWS_THREADS)

# $(1) script, $(2) log name, $(3) variables of the script
write_view = @mkdir -p $(VIEWS_LOG_DIR); \
             echo "writing $@"; \
             $(VIEWS_FLOW_MAKE) run RUN_SCRIPT=$(VIEWS_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2) \
                 VIEW_ODB=$(VIEWS_ODB) VIEW_OUT=$@ $(3) > $(VIEWS_LOG_DIR)/$(2).log 2>&1 \
             || { tail -20 $(VIEWS_LOG_DIR)/$(2).log; rm -f $@; false; }

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/bbrx.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/bbrx.lef: $(VIEWS_ODB) $(VIEWS_ROOT)/flow/view_lef.tcl
	$(call write_view,view_lef.tcl,lef)

$(VIEWS_DIR)/bbrx.v: $(VIEWS_ODB) $(VIEWS_ROOT)/flow/view_netlist.tcl
	$(call write_view,view_netlist.tcl,netlist)

$(VIEWS_DIR)/bbrx_%.spef: $(VIEWS_ODB) $(VIEWS_ROOT)/flow/view_spef.tcl
	$(call write_view,view_spef.tcl,spef_$*,VIEW_CORNER=$*)

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The views read a copy of the constraints without the port drivers. The
# drivers name a cell of the slow library, and the timing model would count the
# clock port's driver into every arc.
VIEWS_CONSTRAINTS = $(addprefix $(VIEWS_DIR)/constraints/,$(notdir $(LAYOUT_CONSTRAINTS)))

$(VIEWS_DIR)/constraints/%: $(VIEWS_ROOT)/constraints/%
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@

# The SDC of each mode is written at the slow corner, with the port budgets
# resolved to their reference registers.
$(VIEWS_DIR)/bbrx_%.sdc: $(VIEWS_DIR)/bbrx_slow.spef $(VIEWS_CONSTRAINTS) $(VIEWS_ROOT)/flow/view_timing.tcl
	$(call write_view,view_timing.tcl,sdc_$*,VIEW_KIND=sdc VIEW_MODE=$* VIEW_CORNER=slow \
	    VIEW_SPEF=$(VIEWS_DIR)/bbrx_slow.spef VIEW_SDC=$(VIEWS_DIR)/constraints/bbrx_$*.sdc)

# The stem is the mode and the corner, such as full_slow.
$(VIEWS_DIR)/bbrx_%.lib: $(VIEWS_SPEF) $(VIEWS_CONSTRAINTS) $(VIEWS_ROOT)/flow/view_timing.tcl
	$(call write_view,view_timing.tcl,liberty_$*,VIEW_KIND=liberty \
	    VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    VIEW_SPEF=$(VIEWS_DIR)/bbrx_$(word 2,$(subst _, ,$*)).spef \
	    VIEW_SDC=$(VIEWS_DIR)/constraints/bbrx_$(word 1,$(subst _, ,$*)).sdc)

# ------------------------------------------------------------------------------
# Timing checks of the views
# ------------------------------------------------------------------------------

# Each mode and corner is timed five ways in sessions of their own: the block
# with its own constraints and with the written SDC, the written netlist with
# its SPEF and the written SDC, and the block and its model with the same port
# budgets stated at the clock pins. The stem is the mode and the corner, such as full_slow.
view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

$(VIEWS_CHECK_DIR)/wrapper.v: $(VIEWS_DIR)/bbrx.v $(VIEWS_ROOT)/flow/view_probe.py
	@mkdir -p $(@D)
	python3 $(VIEWS_ROOT)/flow/view_probe.py --netlist $< --wrapper $@

$(VIEWS_CHECK_DIR)/%_block.sdc $(VIEWS_CHECK_DIR)/%_model.sdc: $(VIEWS_DIR)/bbrx_%.sdc $(VIEWS_ROOT)/flow/view_probe.py
	@mkdir -p $(@D)
	python3 $(VIEWS_ROOT)/flow/view_probe.py --sdc $< --block $(VIEWS_CHECK_DIR)/$*_block.sdc --model $(VIEWS_CHECK_DIR)/$*_model.sdc

VIEWS_CHECK_SCRIPT = $(VIEWS_ROOT)/flow/view_check.tcl

# $(1) kind, $(2) variables of the session
check_view = @mkdir -p $(VIEWS_LOG_DIR); \
             echo "timing $@"; \
             $(VIEWS_FLOW_MAKE) run RUN_SCRIPT=$(VIEWS_CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_$(notdir $(basename $@)) \
                 CHECK_KIND=$(1) CHECK_OUT=$@ VIEW_CORNER=$(view_corner) $(2) \
                 > $(VIEWS_LOG_DIR)/check_$(notdir $(basename $@)).log 2>&1 \
             || { tail -20 $(VIEWS_LOG_DIR)/check_$(notdir $(basename $@)).log; rm -f $@; false; }

$(VIEWS_CHECK_DIR)/own_%.tsv: $(VIEWS_DIR)/bbrx_slow.spef $(VIEWS_DIR)/bbrx_fast.spef $(VIEWS_CONSTRAINTS) $(VIEWS_CHECK_SCRIPT)
	$(call check_view,block,VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_DIR)/bbrx_$(view_corner).spef \
	    CHECK_SDC=$(VIEWS_DIR)/constraints/bbrx_$(view_mode).sdc)

$(VIEWS_CHECK_DIR)/written_%.tsv: $(VIEWS_SDC) $(VIEWS_DIR)/bbrx_slow.spef $(VIEWS_DIR)/bbrx_fast.spef $(VIEWS_CHECK_SCRIPT)
	$(call check_view,written,VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_DIR)/bbrx_$(view_corner).spef \
	    CHECK_SDC=$(VIEWS_DIR)/bbrx_$(view_mode).sdc)

$(VIEWS_CHECK_DIR)/readback_%.tsv: $(VIEWS_DIR)/bbrx.v $(VIEWS_SDC) $(VIEWS_DIR)/bbrx_slow.spef $(VIEWS_DIR)/bbrx_fast.spef $(VIEWS_CHECK_SCRIPT)
	$(call check_view,readback,CHECK_NETLIST=$(VIEWS_DIR)/bbrx.v VIEW_SPEF=$(VIEWS_DIR)/bbrx_$(view_corner).spef \
	    CHECK_SDC=$(VIEWS_DIR)/bbrx_$(view_mode).sdc)

# The input slews at which the model writer characterizes each input, from
# the model of the mode and corner; the block timing also writes each input's
# slack in that state, to block_MODE_CORNER.tsv.merged.
.PRECIOUS: $(VIEWS_CHECK_DIR)/%_slews.tcl

$(VIEWS_CHECK_DIR)/%_slews.tcl: $(VIEWS_DIR)/bbrx_%.lib $(VIEWS_ROOT)/flow/view_probe.py $(VIEWS_ROOT)/flow/check_views.py
	@mkdir -p $(@D)
	python3 $(VIEWS_ROOT)/flow/view_probe.py --liberty $< --slews $@

$(VIEWS_CHECK_DIR)/block_%.tsv: $(VIEWS_DIR)/bbrx_slow.spef $(VIEWS_DIR)/bbrx_fast.spef $(VIEWS_CHECK_DIR)/full_block.sdc \
                                $(VIEWS_CHECK_DIR)/reduced_block.sdc $(VIEWS_CHECK_DIR)/shift_block.sdc \
                                $(VIEWS_CHECK_DIR)/%_slews.tcl $(VIEWS_CHECK_SCRIPT)
	$(call check_view,block,VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_DIR)/bbrx_$(view_corner).spef \
	    CHECK_SDC=$(VIEWS_CHECK_DIR)/$(view_mode)_block.sdc CHECK_SLEWS=$(VIEWS_CHECK_DIR)/$*_slews.tcl)

$(VIEWS_CHECK_DIR)/model_%.tsv: $(VIEWS_LIBERTY) $(VIEWS_CHECK_DIR)/wrapper.v $(VIEWS_CHECK_DIR)/full_model.sdc \
                                $(VIEWS_CHECK_DIR)/reduced_model.sdc $(VIEWS_CHECK_DIR)/shift_model.sdc $(VIEWS_CHECK_SCRIPT)
	$(call check_view,model,CHECK_LIBERTY=$(VIEWS_DIR)/bbrx_$*.lib CHECK_WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v \
	    CHECK_SDC=$(VIEWS_CHECK_DIR)/$(view_mode)_model.sdc)

# ------------------------------------------------------------------------------
# Clock alignment
# ------------------------------------------------------------------------------

# Worst slack of the crossings between the synthesizer clocks, in both
# directions, in each functional mode and at each corner, on the views' own
# parasitics. It bounds how far the clock pins may stand apart.
ALIGNMENT_MODES ?= full reduced

clock-alignment: $(VIEWS_SPEF)
	@for mode in $(ALIGNMENT_MODES); do \
	    for corner in slow fast; do \
	        $(VIEWS_FLOW_MAKE) run RUN_SCRIPT=$(VIEWS_ROOT)/flow/clock_alignment.tcl RUN_LOG_NAME_STEM=alignment_$${mode}_$$corner \
	            ALIGN_ODB=$(VIEWS_ODB) ALIGN_MODE=$$mode ALIGN_CORNER=$$corner \
	            ALIGN_SPEF=$(VIEWS_DIR)/bbrx_$$corner.spef ALIGN_SDC=$(VIEWS_ROOT)/constraints/bbrx_$$mode.sdc \
	            > $(VIEWS_DIR)/logs/alignment_$${mode}_$$corner.log 2>&1 \
	        && grep "^alignment" $(VIEWS_DIR)/logs/alignment_$${mode}_$$corner.log \
	        || { echo "FAIL $$mode $$corner: see $(VIEWS_DIR)/logs/alignment_$${mode}_$$corner.log"; exit 1; }; \
	    done; \
	done
