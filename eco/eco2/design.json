{
  "top": "fpe_top",
  "files": [
    "build/eco2/src/rtl/fpe_clock_gate.sv",
    "build/eco2/src/rtl/fpe_sram_port.sv",
    "build/eco2/src/rtl/fpe_sram_256x128.sv",
    "build/eco2/src/rtl/fpe_sram_128x64.sv",
    "build/eco2/src/rtl/fpe_sram_256x32.sv",
    "build/eco2/src/rtl/fpe_booth_encoder.sv",
    "build/eco2/src/rtl/fpe_booth_row.sv",
    "build/eco2/src/rtl/fpe_partial_products.sv",
    "build/eco2/src/rtl/fpe_compressor_4to2.sv",
    "build/eco2/src/rtl/fpe_compressor_array.sv",
    "build/eco2/src/rtl/fpe_carry_save_adder.sv",
    "build/eco2/src/rtl/fpe_carry_skip_adder.sv",
    "build/eco2/src/rtl/fpe_tree_front.sv",
    "build/eco2/src/rtl/fpe_tree_back.sv",
    "build/eco2/src/rtl/fpe_rotator.sv",
    "build/eco2/src/rtl/fpe_lane.sv",
    "build/eco2/src/rtl/fpe_lane_array.sv",
    "build/eco2/src/rtl/fpe_covariance_recursion.sv",
    "build/eco2/src/rtl/fpe_covariance.sv",
    "build/eco2/src/rtl/fpe_rsqrt_seed.sv",
    "build/eco2/src/rtl/fpe_rsqrt.sv",
    "build/eco2/src/rtl/fpe_subspace_mac.sv",
    "build/eco2/src/rtl/fpe_subspace_energy.sv",
    "build/eco2/src/rtl/fpe_subspace_gs.sv",
    "build/eco2/src/rtl/fpe_subspace_drain.sv",
    "build/eco2/src/rtl/fpe_subspace_product.sv",
    "build/eco2/src/rtl/fpe_subspace.sv",
    "build/eco2/src/rtl/fpe_spectrum_energy.sv",
    "build/eco2/src/rtl/fpe_spectrum_peaks.sv",
    "build/eco2/src/rtl/fpe_spectrum.sv",
    "build/eco2/src/rtl/fpe_report.sv",
    "build/eco2/src/rtl/fpe_stall.sv",
    "build/eco2/src/rtl/fpe_decoder.sv",
    "build/eco2/src/rtl/fpe_accumulator.sv",
    "build/eco2/src/rtl/fpe_sequencer.sv",
    "build/eco2/src/rtl/fpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpe_tb",
    "files": [
      "tb/fpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +case_dir=build/eco2/src/tests/cases",
      "+case=multipath +seed=1 +bubble=30 +bp=30 +case_dir=build/eco2/src/tests/cases",
      "+case=multipath +seed=7 +bubble=20 +bp_hold=400 +case_dir=build/eco2/src/tests/cases",
      "+case=corners +seed=2 +bp_toggle +case_dir=build/eco2/src/tests/cases",
      "+case=corners +seed=8 +bubble=10 +bp_toggle +bp_hold=300 +case_dir=build/eco2/src/tests/cases",
      "+case=framing +seed=3 +bubble=50 +bp_hold=1 +sink_wait=2 +case_dir=build/eco2/src/tests/cases",
      "+case=framing +seed=9 +bubble=25 +bp=60 +case_dir=build/eco2/src/tests/cases",
      "+case=reset +seed=4 +bp_hold=300 +case_dir=build/eco2/src/tests/cases",
      "+case=reset +seed=10 +bubble=30 +bp=40 +case_dir=build/eco2/src/tests/cases",
      "+case=stall +sink_wait=4 +case_dir=build/eco2/src/tests/cases",
      "+case=handover +bp_sweep=300 +case_dir=build/eco2/src/tests/cases",
      "+case=threshold +seed=11 +bubble=30 +bp=30 +case_dir=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/fpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
