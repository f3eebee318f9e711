{
  "top": "irbis_cfr",
  "files": [
    "rtl/cfr_level_irbis_cfr.sv",
    "rtl/cfr_pkg.sv",
    "rtl/cfr_tables_pkg.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sram_256x32.sv",
    "rtl/cfr_sram_256x64.sv",
    "rtl/cfr_sram_256x128.sv",
    "rtl/cfr_peak.sv",
    "rtl/cfr_alloc.sv",
    "rtl/cfr_pulse_gen.sv",
    "rtl/cfr_delay.sv",
    "rtl/cfr_combiner.sv",
    "rtl/cfr_capture.sv",
    "rtl/cfr_stage.sv",
    "rtl/cfr_channelizer.sv",
    "rtl/cfr_tracker.sv",
    "rtl/cfr_pulse_builder.sv",
    "rtl/cfr_regs.sv",
    "rtl/cfr_ring_cdc.sv",
    "rtl/cfr_ring_node.sv",
    "rtl/cfr_input.sv",
    "rtl/cfr_output.sv",
    "rtl/irbis_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.678168, "target_ns": 0.678168},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "irbis_cfr_tb",
    "files": ["tb/irbis_cfr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=budget",
                 "+test=gated_idle",
                 "+test=reset_both",
                 "+test=reset_core",
                 "+test=reset_ring",
                 "+test=ring_burst",
                 "+test=spacing",
                 "+test=stages_and_load",
                 "+test=strobes",
                 "+test=zero_threshold"]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/irbis_cfr.func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
