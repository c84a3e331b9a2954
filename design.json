{
  "top": "grouse_crr",
  "files": [
    "rtl/crr_pkg.sv",
    "rtl/crr_clock_gate.sv",
    "rtl/crr_context_ram.sv",
    "rtl/crr_header_ram.sv",
    "rtl/crr_staging_ram.sv",
    "rtl/crr_fp64_add.sv",
    "rtl/crr_int64_alu.sv",
    "rtl/crr_lane.sv",
    "rtl/crr_array.sv",
    "rtl/crr_ingress.sv",
    "rtl/crr_match.sv",
    "rtl/crr_fetch_core.sv",
    "rtl/crr_fetch_host.sv",
    "rtl/crr_staging.sv",
    "rtl/crr_packetizer.sv",
    "rtl/grouse_crr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "host_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "host_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "grouse_crr_tb",
    "files": [
      "tb/grouse_crr_tb_pkg.sv",
      "tb/grouse_crr_tb_env_pkg.sv",
      "tb/grouse_crr_tb_board_pkg.sv",
      "tb/grouse_crr_tb_check_pkg.sv",
      "tb/grouse_crr_tb_seq_pkg.sv",
      "tb/grouse_crr_tb_traffic_pkg.sv",
      "tb/grouse_crr_tb_collision_pkg.sv",
      "tb/grouse_crr_tb_limit_pkg.sv",
      "tb/grouse_crr_tb_reset_pkg.sv",
      "tb/grouse_crr_tb_random_pkg.sv",
      "tb/grouse_crr_host_model.sv",
      "tb/grouse_crr_sender.sv",
      "tb/grouse_crr_receiver.sv",
      "tb/grouse_crr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collisions",
      "+test=ring_full",
      "+test=stalls",
      "+test=fast_host",
      "+test=mixed",
      "+test=errors",
      "+test=core_reset",
      "+test=host_reset",
      "+test=reset_random +seed=1",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crr_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/grouse_crr_func.sdc", "constraints/grouse_crr_shift.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
