{
  "top": "fpe_top",
  "files": [
    "rtl/fpe_clock_gate.sv",
    "rtl/fpe_sram_port.sv",
    "rtl/fpe_sram_256x128.sv",
    "rtl/fpe_sram_128x64.sv",
    "rtl/fpe_sram_256x32.sv",
    "rtl/fpe_booth_encoder.sv",
    "rtl/fpe_booth_row.sv",
    "rtl/fpe_partial_products.sv",
    "rtl/fpe_compressor_4to2.sv",
    "rtl/fpe_compressor_array.sv",
    "rtl/fpe_carry_save_adder.sv",
    "rtl/fpe_carry_skip_adder.sv",
    "rtl/fpe_tree_front.sv",
    "rtl/fpe_tree_back.sv",
    "rtl/fpe_rotator.sv",
    "rtl/fpe_lane.sv",
    "rtl/fpe_lane_array.sv",
    "rtl/fpe_covariance_recursion.sv",
    "rtl/fpe_covariance.sv",
    "rtl/fpe_rsqrt_seed.sv",
    "rtl/fpe_rsqrt.sv",
    "rtl/fpe_subspace_mac.sv",
    "rtl/fpe_subspace_energy.sv",
    "rtl/fpe_subspace_gs.sv",
    "rtl/fpe_subspace_drain.sv",
    "rtl/fpe_subspace_product.sv",
    "rtl/fpe_subspace.sv",
    "rtl/fpe_spectrum_energy.sv",
    "rtl/fpe_spectrum_peaks.sv",
    "rtl/fpe_spectrum.sv",
    "rtl/fpe_report.sv",
    "rtl/fpe_stall.sv",
    "rtl/fpe_decoder.sv",
    "rtl/fpe_accumulator.sv",
    "rtl/fpe_sequencer.sv",
    "rtl/fpe_top.sv"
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
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=multipath +seed=1 +bubble=30 +bp=30",
      "+case=multipath +seed=7 +bubble=20 +bp_hold=400",
      "+case=corners +seed=2 +bp_toggle",
      "+case=corners +seed=8 +bubble=10 +bp_toggle +bp_hold=300",
      "+case=framing +seed=3 +bubble=50 +bp_hold=1 +sink_wait=2",
      "+case=framing +seed=9 +bubble=25 +bp=60",
      "+case=reset +seed=4 +bp_hold=300",
      "+case=reset +seed=10 +bubble=30 +bp=40",
      "+case=stall +sink_wait=4",
      "+case=handover +bp_sweep=300",
      "+case=threshold +seed=11 +bubble=30 +bp=30"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fpe_model.py",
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
