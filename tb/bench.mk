# ============================================================================
# bench.mk   Top-level and FFT testbench targets
# ============================================================================

BENCH_VERILATOR ?= verilator
BENCH_JOBS      ?= 3
BENCH_DIR        = build/bench
BENCH_PERIOD     = 0.94697

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL comes from design.json once it exists. The kit cells and macros are
# simulated from the project's own models.
BENCH_RTL := $(filter-out rtl/models/%,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null))
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
endif
BENCH_MODELS = $(sort $(wildcard rtl/models/*.sv))

BENCH_FILES = \
  tb/bbrx_tb_pkg.sv \
  tb/bbrx_tb_source.sv \
  tb/bbrx_tb_sink.sv \
  tb/bbrx_tb_scoreboard.sv \
  tb/bbrx_tb.sv

BENCH_FLAGS = --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
              --timescale 1ns/1ps -O3

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

BENCH_RUNS = workload reduced spread stalls resets deadline cfo_max rate_change tfc_classes drift errors enable \
             late_peak drift_one_band

BENCH_ARGS_stalls = +seed=2

BENCH_BINARY = $(BENCH_DIR)/top/Vbbrx_tb

.PHONY: bench bench-build fft-test $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) $(BENCH_FLAGS) --top-module bbrx_tb -Mdir $(BENCH_DIR)/top \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/build.log | head -20; false; }

# A run passes when it exits cleanly, prints no BENCH FAIL, and its last line
# before the simulator's closing report is BENCH PASS.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }'); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log; then \
	  printf '%-12s pass  %6.2f s\n' $* $$seconds; \
	else \
	  printf '%-12s FAIL  %6.2f s  %s\n' $* $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$*.log)"; \
	  false; \
	fi

bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  if $(MAKE) --no-print-directory bench-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# FFT unit test
# ----------------------------------------------------------------------------

FFT_TEST_FILES = $(BENCH_MODELS) $(BENCH_RTL) tb/fft_tb.sv

fft-test: $(FFT_TEST_FILES)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) $(BENCH_FLAGS) --top-module fft_tb -Mdir $(BENCH_DIR)/fft \
	  $(FFT_TEST_FILES) > $(BENCH_DIR)/fft_build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/fft_build.log | head -20; false; }
	$(BENCH_DIR)/fft/Vfft_tb > $(BENCH_DIR)/fft.log 2>&1; status=$$?; \
	grep -E 'FAIL|PASS' $(BENCH_DIR)/fft.log | head -5; \
	[ $$status -eq 0 ] && grep -v '^- ' $(BENCH_DIR)/fft.log | tail -1 | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# Gain figures
# ----------------------------------------------------------------------------

# Clipped samples per packet section and soft values against the model's
# references, from a run that prints the decoder words (review row V1 on run
# rate_change; GAIN_RUN names another case).
GAIN_RUN ?= rate_change

.PHONY: gain-figures

gain-figures: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=$(GAIN_RUN) +print_words +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/gain_$(GAIN_RUN).log 2>&1; \
	python3 scripts/gain_figures.py $(BENCH_DIR)/gain_$(GAIN_RUN).log tests/cases/$(GAIN_RUN) --expect pass

# ----------------------------------------------------------------------------
# Burst packets of codes 3 and 4 whose first held pair is missed
# ----------------------------------------------------------------------------

# The open case of review row V19. The run must match the model bit for bit,
# or the target fails with status 1 of the figures script. A packet that
# still holds clipped samples from channel estimation on fails it with
# status 2, which is the listed miss of V19. The bench reads its case below
# the folder it runs in, so GAIN_V19_ROOT can name a copy of tests/cases.
GAIN_V19_RUN   = burst_pair_missed
GAIN_V19_ROOT ?= .

.PHONY: gain-v19

gain-v19: $(BENCH_BINARY)
	@log=$(abspath $(BENCH_DIR))/gain_v19.log; \
	start=$$(date +%s.%N); \
	(cd $(GAIN_V19_ROOT) && $(abspath $(BENCH_BINARY)) +test=$(GAIN_V19_RUN) +print_words \
	  +period_ns=$(BENCH_PERIOD)) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }'); \
	printf 'run %s on %s: status %d, %.2f s\n' $(GAIN_V19_RUN) $(GAIN_V19_ROOT) $$status $$seconds; \
	python3 scripts/gain_figures.py $$log $(GAIN_V19_ROOT)/tests/cases/$(GAIN_V19_RUN) --expect settled; \
	figures=$$?; \
	[ $$status -eq 0 ] || figures=1; \
	exit $$figures

# ----------------------------------------------------------------------------
# Registers of packets ended by a core reset
# ----------------------------------------------------------------------------

# A directed test beside the top-level bench, on cases core_reset (code 1)
# and core_reset_one_band (code 5). Each case runs like a bench run and
# passes only on BENCH PASS with a clean exit.
CORE_RESET_FILES = \
  tb/bbrx_tb_pkg.sv \
  tb/bbrx_tb_source.sv \
  tb/bbrx_tb_sink.sv \
  tb/bbrx_tb_scoreboard.sv \
  tb/directed/core_reset_tb.sv

CORE_RESET_BINARY = $(BENCH_DIR)/core_reset/Vcore_reset_tb
CORE_RESET_CASES  = core_reset core_reset_one_band

.PHONY: core-reset-report

$(CORE_RESET_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(CORE_RESET_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) $(BENCH_FLAGS) --top-module core_reset_tb -Mdir $(BENCH_DIR)/core_reset \
	  $(BENCH_MODELS) $(BENCH_RTL) $(CORE_RESET_FILES) > $(BENCH_DIR)/core_reset_build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/core_reset_build.log | head -20; false; }

# Runs of $(1), each a case name and its binary joined by a colon, with logs
# in folder $(2)
define run_cases
	@failed=0; \
	for run in $(1); do \
	  name=$${run%%:*}; \
	  binary=$${run#*:}; \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $$binary +test=$$name +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }'); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-19s pass  %6.2f s\n' $$name $$seconds; \
	  else \
	    printf '%-19s FAIL  %6.2f s  %s\n' $$name $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
endef

core-reset-report: $(CORE_RESET_BINARY)
	$(call run_cases,$(addsuffix :$(CORE_RESET_BINARY),$(CORE_RESET_CASES)),$(BENCH_DIR))

# ----------------------------------------------------------------------------
# Fault tests with eight correlators
# ----------------------------------------------------------------------------

# Verilator sets only the parameters of the top module, and neither testbench
# top passes one to bbrx, so this build compiles a copy of bbrx.sv whose
# CORRELATORS default is 8. A search with eight correlators can trigger on
# another lag, so the generator writes the cases afresh for eight into the
# build folder, and both binaries read them there.
BENCH8_DIR          = build/bench8
BENCH8_RTL          = $(filter-out rtl/bbrx.sv,$(BENCH_RTL)) $(BENCH8_DIR)/bbrx.sv
BENCH8_FLAGS        = $(BENCH_FLAGS) '+define+BBRX_CASES="$(BENCH8_DIR)/cases"'
BENCH8_BINARY       = $(BENCH8_DIR)/top/Vbbrx_tb
CORE_RESET8_BINARY  = $(BENCH8_DIR)/core_reset/Vcore_reset_tb
BENCH8_RUNS         = late_peak drift_one_band
BENCH8_CASES        = $(BENCH8_RUNS) $(CORE_RESET_CASES)
BENCH8_CASES_STAMP  = $(BENCH8_DIR)/cases/stamp

.PHONY: fault-tests-8

$(BENCH8_DIR)/bbrx.sv: rtl/bbrx.sv tb/bench.mk
	@mkdir -p $(BENCH8_DIR)
	sed 's/^  parameter int CORRELATORS = 4$$/  parameter int CORRELATORS = 8/' $< > $@
	@grep -q '^  parameter int CORRELATORS = 8$$' $@ || { echo "no CORRELATORS default of 4 in $<"; rm -f $@; false; }

$(BENCH8_CASES_STAMP): model/gen_cases.py model/bbrx_model.py
	rm -rf $(BENCH8_DIR)/cases
	python3 model/gen_cases.py --correlators 8 --out $(BENCH8_DIR)/cases \
	  $(addprefix --case ,$(BENCH8_CASES)) > $(BENCH8_DIR)/cases.log 2>&1 \
	  || { tail -5 $(BENCH8_DIR)/cases.log; false; }
	touch $@

$(BENCH8_BINARY): $(BENCH8_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	$(BENCH_VERILATOR) $(BENCH8_FLAGS) --top-module bbrx_tb -Mdir $(BENCH8_DIR)/top \
	  $(BENCH_MODELS) $(BENCH8_RTL) $(BENCH_FILES) > $(BENCH8_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH8_DIR)/build.log | head -20; false; }

$(CORE_RESET8_BINARY): $(BENCH8_RTL) $(BENCH_MODELS) $(CORE_RESET_FILES) tb/bench.mk
	$(BENCH_VERILATOR) $(BENCH8_FLAGS) --top-module core_reset_tb -Mdir $(BENCH8_DIR)/core_reset \
	  $(BENCH_MODELS) $(BENCH8_RTL) $(CORE_RESET_FILES) > $(BENCH8_DIR)/core_reset_build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH8_DIR)/core_reset_build.log | head -20; false; }

fault-tests-8: $(BENCH8_BINARY) $(CORE_RESET8_BINARY) $(BENCH8_CASES_STAMP)
	$(call run_cases,$(addsuffix :$(BENCH8_BINARY),$(BENCH8_RUNS)) \
	  $(addsuffix :$(CORE_RESET8_BINARY),$(CORE_RESET_CASES)),$(BENCH8_DIR))
