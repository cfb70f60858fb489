{
  "top": "pertuis_nuc",
  "files": [
    "rtl/nuc_clock_gate.sv",
    "rtl/nuc_sync_bit.sv",
    "rtl/nuc_reset_sync.sv",
    "rtl/nuc_sram_256x64.sv",
    "rtl/nuc_sram_256x128.sv",
    "rtl/nuc_sram_64x256.sv",
    "rtl/nuc_apb_bridge.sv",
    "rtl/nuc_control.sv",
    "rtl/nuc_pixel_path.sv",
    "rtl/nuc_offset_tables.sv",
    "rtl/nuc_stats.sv",
    "rtl/nuc_weight.sv",
    "rtl/nuc_lane.sv",
    "rtl/nuc_solver.sv",
    "rtl/nuc_blend.sv",
    "rtl/pertuis_nuc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pertuis_nuc_tb",
    "files": ["tb/pertuis_nuc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/*"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=smallest", "+test=gaps +seed=1", "+test=framing",
                 "+test=registers", "+test=stripes", "+test=sensors", "+test=extremes",
                 "+test=core_reset +seed=2", "+test=apb_reset +seed=3", "+test=reset_handshake +seed=4",
                 "+test=sizes"]
  },
  "spec": "doc/specification.rst",
  "model": "model/nuc_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/pertuis_nuc_func.sdc"]},
  "goal": {"figure": "bench_stream_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
