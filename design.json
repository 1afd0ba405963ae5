{
  "top": "bbrx",
  "files": [
    "rtl/bbrx_apb_regs.sv",
    "rtl/bbrx_cfo_estimator.sv",
    "rtl/bbrx_channel_estimator.sv",
    "rtl/bbrx_clock_gate.sv",
    "rtl/bbrx_clock_mux.sv",
    "rtl/bbrx_clock_or.sv",
    "rtl/bbrx_clock_test_mux.sv",
    "rtl/bbrx_combiner.sv",
    "rtl/bbrx_complex_mult.sv",
    "rtl/bbrx_config_port.sv",
    "rtl/bbrx_control.sv",
    "rtl/bbrx_cordic.sv",
    "rtl/bbrx_correlator.sv",
    "rtl/bbrx_deinterleaver.sv",
    "rtl/bbrx_demapper.sv",
    "rtl/bbrx_fft.sv",
    "rtl/bbrx_gearbox.sv",
    "rtl/bbrx_packet_sync.sv",
    "rtl/bbrx_pair_adder.sv",
    "rtl/bbrx_pilot_tracker.sv",
    "rtl/bbrx_radix2.sv",
    "rtl/bbrx_radix8.sv",
    "rtl/bbrx_raw_port.sv",
    "rtl/bbrx_regfile_128x64.sv",
    "rtl/bbrx_reset_sync.sv",
    "rtl/bbrx_rotator.sv",
    "rtl/bbrx_sincos.sv",
    "rtl/bbrx_sram_128x64.sv",
    "rtl/bbrx_sram_256x64.sv",
    "rtl/bbrx_sram_64x28.sv",
    "rtl/bbrx_sync_bit.sv",
    "rtl/bbrx_tone_power.sv",
    "rtl/bbrx_twiddle_rom.sv",
    "rtl/bbrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_1056",
      "period_ns": 0.94697,
      "target_ns": 0.94697
    },
    {
      "port": "clk_528",
      "period_ns": 1.89394,
      "target_ns": 1.89394
    },
    {
      "port": "clk_66",
      "period_ns": 15.15152,
      "target_ns": 15.15152
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_afe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbrx_tb",
    "files": [
      "tb/bbrx_tb_pkg.sv",
      "tb/bbrx_tb_source.sv",
      "tb/bbrx_tb_sink.sv",
      "tb/bbrx_tb_scoreboard.sv",
      "tb/bbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reduced",
      "+test=spread",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=deadline",
      "+test=cfo_max",
      "+test=rate_change",
      "+test=tfc_classes",
      "+test=drift",
      "+test=errors",
      "+test=enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bbrx_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bbrx_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ECMA-368, High Rate Ultra Wideband PHY and MAC Standard"
    ]
  }
}
