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

check_views = python3 $(VIEWS_ROOT)/flow/check_views.py $(VIEWS_DIR) \
                  --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --idle $(VIEWS_IDLE_PORTS)

.PHONY: views views-check views-selftest clean-views

views: $(VIEWS_ALL)
	$(check_views)

views-check:
	$(check_views)

# The check first shows that it still fails on broken views.
views-selftest:
	python3 $(VIEWS_ROOT)/tests/test_views.py $(VIEWS_DIR)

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
