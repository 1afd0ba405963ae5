# ==============================================================================
# eco.mk   Patched source tree of the release 1.1 ECO
# ==============================================================================

# The ECO leaves the frozen sources of release 1.0 as they are. Its changes are
# the patches in eco/, applied in name order to a copy of the sources. The
# copy's design.json names the copied files from the project's root, so that
# the sign-off command reads the patched design.
ECO_DIR      = build/eco
ECO_TREE     = $(ECO_DIR)/tree
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_SOURCES  = $(shell git ls-files rtl tb model tests constraints design.json 2>/dev/null)
ECO_DESIGN   = $(ECO_DIR)/design.json

.PHONY: eco-tree

# The receiver cases of the ECO are not committed. The tree's own generator
# writes them once for each content of the tree's model, and every new tree
# gets a copy in place of the frozen cases of the same names.
ECO_CASE_DIR   = $(ECO_DIR)/cases
ECO_CASE_JOBS ?= 4
ECO_CASE_NAMES = workload reduced spread stalls resets deadline cfo_max rate_change tfc_classes drift errors enable
ECO_GENERATOR  = $(ECO_TREE)/model/gen_cases.py $(ECO_TREE)/model/bbrx_model.py

eco-tree:
	$(call stamped,$(ECO_DIR)/tree.stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk eco/tree_design.py, \
	    rm -rf $(ECO_TREE) \
	    && mkdir -p $(ECO_TREE) \
	    && tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_TREE) \
	    && for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done \
	    && python3 eco/tree_design.py $(ECO_TREE) > $(ECO_DESIGN) \
	    && rm -f $(ECO_DIR)/copied.stamp)
	$(call stamped,$(ECO_CASE_DIR)/cases.stamp,$(ECO_GENERATOR), \
	    rm -rf $(ECO_CASE_DIR)/out $(ECO_DIR)/copied.stamp \
	    && mkdir -p $(ECO_CASE_DIR)/out \
	    && start=$$(date +%s) \
	    && printf '%s\n' $(ECO_CASE_NAMES) | xargs -P $(ECO_CASE_JOBS) -I{} sh -c \
	       'python3 $(ECO_TREE)/model/gen_cases.py --out $(ECO_CASE_DIR)/out --case {} > $(ECO_CASE_DIR)/{}.log 2>&1 \
	        || { tail -3 $(ECO_CASE_DIR)/{}.log; exit 1; }' \
	    && echo "cases generated in $$(( $$(date +%s) - start )) s")
	@[ -f $(ECO_DIR)/copied.stamp ] || { \
	    for name in $(ECO_CASE_NAMES); do \
	      rm -rf $(ECO_TREE)/tests/cases/$$name && cp -r $(ECO_CASE_DIR)/out/$$name $(ECO_TREE)/tests/cases/ || exit 1; \
	    done && touch $(ECO_DIR)/copied.stamp; }

# ------------------------------------------------------------------------------
# Bench of the ECO tree
# ------------------------------------------------------------------------------

# The bench reads its cases from the tree, so that the frozen cases of
# release 1.0 stay in tests/cases. eco-v1-on-1.0 builds the same bench on the
# frozen RTL and expects the strong packets of run rate_change to fail there.
ECO_CASES        = $(ECO_TREE)/tests/cases
ECO_BENCH_DIR    = $(ECO_DIR)/bench
ECO_OLD_DIR      = $(ECO_DIR)/v1_on_1.0
ECO_BENCH_FILES  = $(addprefix $(ECO_TREE)/,$(BENCH_FILES))
ECO_BENCH_DEFINE = '-DBBRX_CASES="$(ECO_CASES)"'
ECO_RUN_LIST     = python3 -c 'import json; print(*(args.replace(" ", ",") for args in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]), sep="\n")'

.PHONY: eco-bench eco-bench-build eco-v1 eco-v1-on-1.0

# $(1) build folder, $(2) RTL files
eco_bench_build = mkdir -p $(1) \
    && $(BENCH_VERILATOR) $(BENCH_FLAGS) $(ECO_BENCH_DEFINE) --top-module bbrx_tb -Mdir $(1)/top \
       $(BENCH_MODELS) $(2) $(ECO_BENCH_FILES) > $(1)/build.log 2>&1 \
    || { grep -E '%Error' $(1)/build.log | head -20; false; }

eco-bench-build: eco-tree
	@$(call eco_bench_build,$(ECO_BENCH_DIR),$(filter-out $(ECO_TREE)/rtl/models/%,$(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')))

eco-bench: eco-bench-build
	@total=0; failed=0; \
	for run in $$($(ECO_RUN_LIST)); do \
	  name=$$(echo $$run | sed 's/+//g'); \
	  start=$$(date +%s.%N); \
	  $(ECO_BENCH_DIR)/top/Vbbrx_tb $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $(ECO_BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { print a + b }'); \
	  last=$$(grep -v '^- ' $(ECO_BENCH_DIR)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_BENCH_DIR)/$$name.log; then \
	    printf '%-22s pass  %6.2f s\n' $$name $$seconds; \
	  else \
	    printf '%-22s FAIL  %6.2f s  %s\n' $$name $$seconds "$$(grep -m1 'BENCH FAIL\|BENCH MISS' $(ECO_BENCH_DIR)/$$name.log | cut -c1-160)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	printf 'total %.1f s\n' $$total; \
	[ $$failed -eq 0 ]

eco-v1: eco-bench-build
	@$(ECO_BENCH_DIR)/top/Vbbrx_tb +test=rate_change +print_words +period_ns=$(BENCH_PERIOD) > $(ECO_BENCH_DIR)/v1.log 2>&1; \
	python3 eco/v1_figures.py $(ECO_BENCH_DIR)/v1.log $(ECO_CASES)/rate_change --expect pass

eco-v1-on-1.0: eco-tree
	@$(call eco_bench_build,$(ECO_OLD_DIR),$(BENCH_RTL))
	@$(ECO_OLD_DIR)/top/Vbbrx_tb +test=rate_change +record +print_words +period_ns=$(BENCH_PERIOD) > $(ECO_OLD_DIR)/v1.log 2>&1; \
	python3 eco/v1_figures.py $(ECO_OLD_DIR)/v1.log $(ECO_CASES)/rate_change --expect fail
