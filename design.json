{
  "top": "latina_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_clock_mux.sv",
    "rtl/lsu_data_ram.sv",
    "rtl/lsu_tag_ram.sv",
    "rtl/lsu_age_matrix.sv",
    "rtl/lsu_queue_escape.sv",
    "rtl/lsu_pair_queue.sv",
    "rtl/lsu_store_queue.sv",
    "rtl/lsu_load_queue.sv",
    "rtl/lsu_lock_table.sv",
    "rtl/lsu_event_counters.sv",
    "rtl/lsu_config.sv",
    "rtl/lsu_tag_ctrl.sv",
    "rtl/lsu_data_array.sv",
    "rtl/lsu_miss_unit.sv",
    "rtl/lsu_snoop.sv",
    "rtl/lsu_store_drain.sv",
    "rtl/lsu_load_pipe.sv",
    "rtl/latina_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "latina_lsu_tb",
    "files": ["model/lsu_ref_model.sv", "tb/latina_lsu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +fakeram7_64x256_fault0=400,17,8000000080000000800000008000000080000000800000008000000080000000,u_main_tag +verilator+rand+reset+2 +verilator+seed+11",
      "+test=atomics",
      "+test=snoops +verilator+rand+reset+2 +verilator+seed+13",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=workload",
      "+test=power_virus",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+17",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsu_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/latina_lsu/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
