# ============================================================================
# units.mk   Unit testbench targets
# ============================================================================

UNITS_BUILD     ?= build/units
UNITS_VERILATOR ?= verilator

CLOCK_MUX_SOURCES = \
  rtl/models/ICGx2_ASAP7_75t_R.sv \
  rtl/models/OR3x2_ASAP7_75t_R.sv \
  rtl/bbrx_reset_sync.sv \
  rtl/bbrx_clock_gate.sv \
  rtl/bbrx_clock_or.sv \
  rtl/bbrx_clock_mux.sv \
  tb/units/clock_mux_tb.sv

.PHONY: clock-mux-sim

clock-mux-sim: $(CLOCK_MUX_SOURCES)
	$(UNITS_VERILATOR) --binary --timing --timescale 1fs/1fs -j 2 -Wno-fatal \
	  --top-module clock_mux_tb -Mdir $(UNITS_BUILD)/clock_mux \
	  $(CLOCK_MUX_SOURCES)
	$(UNITS_BUILD)/clock_mux/Vclock_mux_tb
