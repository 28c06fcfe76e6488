{
  "top": "stb",
  "files": [
    "rtl/stb_clock_gate.v",
    "rtl/stb_sync.v",
    "rtl/stb_reset_sync.v",
    "rtl/stb_ecc_encode.v",
    "rtl/stb_ecc_decode.v",
    "rtl/stb_ram_32x46.v",
    "rtl/stb_bank.v",
    "rtl/stb_age_select.v",
    "rtl/stb_entry_array.v",
    "rtl/stb_lookup_pipe.v",
    "rtl/stb_check_pipe.v",
    "rtl/stb_queue_control.v",
    "rtl/stb_write_pipe.v",
    "rtl/stb_drain.v",
    "rtl/stb_ring_node.v",
    "rtl/stb_handshake.v",
    "rtl/stb.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "stb_tb",
    "files": [
      "tb/stb_ram_inject_pkg.sv",
      "tb/fakeregfile_32x46.sv",
      "tb/stb_tb_pkg.sv",
      "tb/stb_ref_model.sv",
      "tb/stb_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=alias",
      "+test=conflict",
      "+test=ecc",
      "+test=reset",
      "+test=ring",
      "+test=cases",
      "+test=flush",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/stb_ref_model.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/stb_func.sdc"]},
  "goal": {"figure": "bench_drains_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
