# ==============================================================================
# Makefile   Build, checks and sign-off of bbrx
# ==============================================================================

.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include tb/bench.mk
-include model/model.mk
-include tb/units/units.mk
-include scripts/checks.mk
-include scripts/releases.mk

.PHONY: all synth equivalence equivalence-final early signoff test test-bench test-layout

comma := ,

all: synth equivalence early

# ------------------------------------------------------------------------------
# Sources and libraries
# ------------------------------------------------------------------------------

# design.json gives the RTL; the models of kit cells and macros are for
# simulation only.
RTL_FILES := $(filter-out rtl/models/%,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null))
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
endif

CONSTRAINT_FILES = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_MACROS = fakeram7_128x64 fakeram7_64x28 fakeram_256x64 fakeregfile_128x64
SLOW_LIBS   = $(foreach flavour,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib*))) \
              $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# $(1) stamp, $(2) input files, $(3) command. The command runs unless the stamp
# holds the hash of the inputs' names and contents, and a failure removes it.
define stamped
@mkdir -p $(dir $(1))
@hash=$$(sha256sum $(2) | sha256sum | cut -c1-16) || exit 1; \
if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
    echo "$(1) is up to date"; \
else \
    rm -f $(1); \
    { $(3); } && echo $$hash > $(1); \
fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bbrx.v
SYNTH_SDC     = constraints/bbrx_full.sdc

synth:
	$(call stamped,$(SYNTH_DIR)/stamp,$(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl scripts/unit_cells.py, \
	    $(call synthesize,$(SYNTH_DIR),$(SYNTH_SDC),$(RTL_FILES)) \
	    && python3 scripts/unit_cells.py $(SYNTH_NETLIST) $(addprefix --lib ,$(SLOW_LIBS)) > $(SYNTH_DIR)/units.txt \
	    && cat $(SYNTH_DIR)/units.txt)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------

# The last netlist of the CI flow: placed, with the scan chains stitched.
CI_ODB     ?= 3_3_place_gp.odb
CI_NETLIST ?= build/layout/bbrx_gp.v
CI_DEF     ?= build/layout/bbrx_gp.def
EQUIV_DIR   = build/equivalence

$(CI_NETLIST): stage-3_3_place_gp
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=3_3_netlist \
	    NETLIST_ODB=$(CI_ODB) NETLIST_OUT=$(abspath $@)

$(CI_DEF): stage-3_3_place_gp
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_3_def \
	    DEF_ODB=$(CI_ODB) DEF_OUT=$(abspath $@)

equivalence: synth $(CI_NETLIST)
	$(call stamped,$(EQUIV_DIR)/stamp,$(CI_NETLIST) $(RTL_FILES) $(SYNTH_DIR)/stamp $(EQUIVALENCE_FILES), \
	    $(call check_equivalence,$(EQUIV_DIR)/run,$(CI_NETLIST),$(SYNTH_DIR)/hints,$(SLOW_LIBS),$(RTL_FILES)))

# The routed netlist against the RTL, proved in full from the reset with the
# synthesis hints. The sign-off's rtl check compares the same netlist, but
# leaves points that its prover does not decide to random cycles.
FINAL_NETLIST   = $(LAYOUT_RESULTS)/6_final.v
FINAL_EQUIV_DIR = build/equivalence_final

equivalence-final: synth
	$(call stamped,$(FINAL_EQUIV_DIR)/stamp,$(FINAL_NETLIST) $(RTL_FILES) $(SYNTH_DIR)/stamp $(EQUIVALENCE_FILES), \
	    $(call check_equivalence,$(FINAL_EQUIV_DIR)/run,$(FINAL_NETLIST),$(SYNTH_DIR)/hints,$(SLOW_LIBS),$(RTL_FILES)))

# ------------------------------------------------------------------------------
# Equivalence of the macro clock gates
# ------------------------------------------------------------------------------

# The block-level check compares the macros at their pins, where a clock gate
# can not stand for an enable. Each gated wrapper, and the deinterleaver that
# forms the read clock enables of its register files, is therefore proved
# against release 1.1 on its own, with the macro's simulation model in place
# of the macro and every gate read as an enable. GATE_RTL can name a copy of
# rtl/ to try the proofs on.
GATE_BASELINE = 8a56245
GATE_RTL     ?= rtl
GATE_DIR      = build/gate_equivalence
GATE_LIBS     = $(filter-out $(foreach macro,$(SRAM_MACROS),%/$(macro).lib),$(SLOW_LIBS))
GATE_PROOFS   = sram_64x28 sram_128x64 sram_256x64 deinterleaver

GATE_UNIT_sram_64x28      = bbrx_sram_64x28
GATE_HELD_sram_64x28      = test_enable
GATE_CLOCKS_sram_64x28    = clk
GATE_FILES_sram_64x28     = bbrx_sram_64x28.sv models/fakeram7_64x28.sv

GATE_UNIT_sram_128x64     = bbrx_sram_128x64
GATE_HELD_sram_128x64     = test_enable
GATE_CLOCKS_sram_128x64   = clk
GATE_FILES_sram_128x64    = bbrx_sram_128x64.sv models/fakeram7_128x64.sv

GATE_UNIT_sram_256x64     = bbrx_sram_256x64
GATE_HELD_sram_256x64     = test_enable
GATE_CLOCKS_sram_256x64   = clk
GATE_FILES_sram_256x64    = bbrx_sram_256x64.sv models/fakeram_256x64.sv

GATE_UNIT_deinterleaver   = bbrx_deinterleaver
GATE_HELD_deinterleaver   = scan_en
GATE_CLOCKS_deinterleaver = clk_core$(comma)clk_read
GATE_FILES_deinterleaver  = bbrx_deinterleaver.sv bbrx_regfile_128x64.sv bbrx_sync_bit.sv models/fakeregfile_128x64.sv

.PHONY: gate-equivalence $(addprefix gate-proof-,$(GATE_PROOFS))

# Every proof runs, and the target fails when any of them ends without a
# proof, an undecided or crashed one included.
gate-equivalence:
	@proved=0; failed=0; \
	for proof in $(GATE_PROOFS); do \
	  if $(MAKE) --no-print-directory gate-proof-$$proof; then proved=$$((proved + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "gate-equivalence: $$proved proved, $$failed not proved"; \
	[ $$failed -eq 0 ]

$(addprefix gate-proof-,$(GATE_PROOFS)): gate-proof-%:
	@git cat-file -e $(GATE_BASELINE)^{commit} \
	    || { echo "$*: commit $(GATE_BASELINE) is not in this clone"; exit 1; }
	@rm -rf $(GATE_DIR)/release/$* && mkdir -p $(GATE_DIR)/release/$*
	@for file in $(GATE_FILES_$*); do \
	  git show $(GATE_BASELINE):rtl/$$file > $(GATE_DIR)/release/$*/$$(basename $$file) || exit 1; \
	done
	@start=$$(date +%s); \
	if $(call prove_gate,$(GATE_DIR)/$*,$(GATE_UNIT_$*),$(GATE_HELD_$*),$(GATE_CLOCKS_$*),$(GATE_LIBS), \
	        $(addprefix $(GATE_DIR)/release/$*/,$(notdir $(GATE_FILES_$*))), \
	        $(addprefix $(GATE_RTL)/,$(GATE_FILES_$*) bbrx_clock_gate.sv)); then \
	  printf '%-14s proved      %4d s\n' $* $$(( $$(date +%s) - start )); \
	else \
	  printf '%-14s NOT PROVED  %4d s  (log %s)\n' $* $$(( $$(date +%s) - start )) $(GATE_DIR)/$*.log; \
	  false; \
	fi

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/bbrx.toml

early: $(CI_DEF)
	$(call stamped,build/early/stamp,$(CI_DEF) $(CONSTRAINT_FILES) $(SIGNOFF_CONFIG) signoff/bbrx.limits.toml, \
	    signoff run $(SIGNOFF_CONFIG) --early $(CI_DEF))

# The whole build from synthesis to GDS, one run of the sign-off command, then
# the project's own checks on the routed netlist and DEF. A failed build step
# stops the run. The checks all run and each failure is listed at the end, so
# that one run shows every miss.
SIGNOFF_FAILURES = build/signoff_failures.txt
SIGNOFF_DESIGNS  = GATE_NETLIST=$(LAYOUT_RESULTS)/6_final.v SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v \
                   SLVT_DESIGN=$(LAYOUT_RESULTS)/6_final.def UTILIZATION_DEF=$(LAYOUT_RESULTS)/6_final.def \
                   CLOCK_ODB=6_final.odb

# A release build is make signoff SIGNOFF_FLAGS=--release, which fails on any
# open item.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory grt
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory gds
	@mkdir -p $(dir $(SIGNOFF_FAILURES)) && rm -f $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory power-sources-check || echo power-sources-check >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory bench-late_peak || echo bench-late_peak >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory bench-drift_one_band || echo bench-drift_one_band >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory core-reset-report || echo core-reset-report >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory power-reduced || echo power-reduced >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory power-tables || echo power-tables >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory equivalence-final || echo equivalence-final >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory mode-change-sim $(SIGNOFF_DESIGNS) || echo mode-change-sim >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory slvt-share $(SIGNOFF_DESIGNS) || echo slvt-share >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory xprop-sim $(SIGNOFF_DESIGNS) || echo xprop-sim >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory scan-sim $(SIGNOFF_DESIGNS) || echo scan-sim >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory utilization $(SIGNOFF_DESIGNS) || echo utilization >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory input-hold || echo input-hold >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory clock-trees $(SIGNOFF_DESIGNS) || echo clock-trees >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory gate-equivalence || echo gate-equivalence >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory -j3 gate-review || echo gate-review >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory -j4 views || echo views >> $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory lef-compare || echo lef-compare >> $(SIGNOFF_FAILURES)
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "signoff: FAIL"; sed 's/^/failed: /' $(SIGNOFF_FAILURES); exit 1; fi
	@echo "signoff: no step failed"

# One whole run of the sign-off command takes most of the machine's 47 GB at
# its peak, so it runs alone.
.PHONY: signoff-run power-reduced lef-compare lef-compare-selftest

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > build/signoff.log 2>&1 \
	    || echo "signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)" >> $(SIGNOFF_FAILURES); \
	tail -4 build/signoff.log

# The power, drop and goal checks at reduced rate, on the layout that the
# whole run judged (signoff/bbrx_reduced.toml). The goals of bbrx.toml come
# with the include, so the bench and placement checks run too, for the
# figures that those goals read. A failed item fails the step.
REDUCED_SIGNOFF_DIR = build/signoff/bbrx_reduced

power-reduced:
	@mkdir -p build
	signoff run signoff/bbrx_reduced.toml --only bench,placement,power,ir,goals -j 4 --out $(REDUCED_SIGNOFF_DIR) \
	    > build/signoff_reduced.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)|figures:' build/signoff_reduced.log | cut -c1-200; \
	[ $$status -eq 0 ] && ! grep -q '^FAIL' build/signoff_reduced.log

# Power by group, unit and macro at both rates, from the whole run and the
# reduced-rate run, into build/power_tables.txt
.PHONY: power-tables

power-tables:
	python3 scripts/unit_cells.py $(LAYOUT_RESULTS)/6_final.v $(addprefix --lib ,$(SLOW_LIBS)) \
	    --assignments build/power_assignments.tsv > /dev/null
	python3 scripts/power_table.py --run full=build/signoff/bbrx=build/power_assignments.tsv \
	    --run reduced=$(REDUCED_SIGNOFF_DIR)=build/power_assignments.tsv | tee build/power_tables.txt

# The chip keeps release 1.1's LEF: the written LEF must have its size, pin
# order and pin shapes. The reference is release 1.1's LEF as its views step
# wrote it.
LEF_REFERENCE = signoff/releases/bbrx_1.1.lef

lef-compare: $(VIEWS_DIR)/bbrx.lef
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(VIEWS_DIR)/bbrx.lef

# The comparison first shows that it fails on a pin moved by one grid step.
lef-compare-selftest:
	@mkdir -p build/lef_selftest
	sed '0,/RECT  0 3.984 0.084 4.008 ;/s//RECT  0 3.985 0.084 4.009 ;/' $(LEF_REFERENCE) > build/lef_selftest/moved.lef
	@cmp -s $(LEF_REFERENCE) build/lef_selftest/moved.lef && { echo "lef-compare-selftest: no pin was moved"; exit 1; } || true
	@if python3 scripts/lef_compare.py $(LEF_REFERENCE) build/lef_selftest/moved.lef; then \
	    echo "lef-compare-selftest: a moved pin passed"; exit 1; fi
	@echo "lef-compare-selftest: a moved pin fails as it must"

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The bench checks and the layout steps share no input, so they run side by
# side. Each step prints its time.
timed = start=$$(date +%s); $(1) || exit 1; echo "$(2): $$(( $$(date +%s) - start )) s"

test:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse test-bench test-layout

test-bench:
	@$(call timed,$(MAKE) --no-print-directory model-test,model tests)
	@$(call timed,$(MAKE) --no-print-directory bench-late_peak bench-drift_one_band core-reset-report,fault tests)
	@$(call timed,signoff run $(SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j 4,bench checks)

# The flow's own targets share files, so the layout steps run one job at a time.
test-layout:
	@$(call timed,$(MAKE) -j1 --no-print-directory synth,synthesis)
	@$(call timed,$(MAKE) -j1 --no-print-directory ci-place,placement)
	@$(call timed,$(MAKE) -j1 --no-print-directory equivalence,equivalence)
	@$(call timed,$(MAKE) -j1 --no-print-directory early,early sign-off)
	@$(call timed,$(MAKE) -j1 --no-print-directory layout-check,layout check)
	@$(call timed,$(MAKE) -j1 --no-print-directory lef-compare-selftest,LEF comparison self-test)
	@$(call timed,python3 tests/test_gate_review.py,gate review self-test)
	@$(call timed,$(MAKE) -j1 --no-print-directory docs-check,document check)
