{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/demod_correlator_pkg.sv",
    "rtl/demod.sv",
    "rtl/demod_ahb_slave.sv",
    "rtl/demod_chip_matcher.sv",
    "rtl/demod_clock_gate.sv",
    "rtl/demod_config.sv",
    "rtl/demod_config_crossing.sv",
    "rtl/demod_context.sv",
    "rtl/demod_correlator.sv",
    "rtl/demod_correlator_argmax.sv",
    "rtl/demod_correlator_blocks.sv",
    "rtl/demod_correlator_dft.sv",
    "rtl/demod_correlator_patterns.sv",
    "rtl/demod_correlator_pick.sv",
    "rtl/demod_counters.sv",
    "rtl/demod_detector.sv",
    "rtl/demod_frame_assembler.sv",
    "rtl/demod_front_end.sv",
    "rtl/demod_ingress.sv",
    "rtl/demod_loops.sv",
    "rtl/demod_output_fifo.sv",
    "rtl/demod_ram_256x64.sv",
    "rtl/demod_regfile_128x64.sv",
    "rtl/demod_regfile_64x64.sv",
    "rtl/demod_registers.sv",
    "rtl/demod_status_crossing.sv",
    "rtl/demod_sync.sv",
    "rtl/demod_traceback.sv",
    "rtl/demod_traceback_walker.sv",
    "rtl/demod_viterbi_acs.sv",
    "rtl/demod_whitening_byte.sv",
    "rtl/demod_whitening_seed.sv",
    "rtl/demod_window_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/demod_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=le_coding", "+test=strong_weak", "+test=le_strong", "+test=le_addresses", "+test=zigbee", "+test=aligned", "+test=core_reset", "+test=fabric_reset", "+test=errors", "+test=backpressure", "+test=core_reset_causes"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/demod_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}