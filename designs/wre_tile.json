{
  "top": "wre_tile",
  "files": [
    "rtl/wre_pkg.sv",
    "rtl/wre_clock_mux.sv",
    "rtl/wre_clock_gate.sv",
    "rtl/wre_window.sv",
    "rtl/wre_lane.sv",
    "rtl/wre_tile_decode.sv",
    "rtl/wre_tile_fetch.sv",
    "rtl/wre_tile_bank_write.sv",
    "rtl/wre_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wre_top_tb",
    "files": [
      "rtl/wre_isolate.sv",
      "rtl/wre_sync.sv",
      "rtl/wre_reset_sync.sv",
      "rtl/wre_core_gate.sv",
      "rtl/wre_cdc_request.sv",
      "rtl/wre_cdc.sv",
      "rtl/wre_ahb.sv",
      "rtl/wre_load.sv",
      "rtl/wre_readback.sv",
      "rtl/wre_sched_arbiter.sv",
      "rtl/wre_sched_tile.sv",
      "rtl/wre_sched.sv",
      "rtl/wre_xbar_half.sv",
      "rtl/wre_xbar.sv",
      "rtl/wre_vmem_bank.sv",
      "rtl/wre_vstore.sv",
      "rtl/wre_imem_bank.sv",
      "rtl/wre_mbist.sv",
      "rtl/wre_top.sv",
      "model/wre_model_pkg.sv",
      "tb/wre_tb_pkg.sv",
      "tb/wre_tb_ahb_master.sv",
      "tb/wre_tb_load_driver.sv",
      "tb/wre_tb_wave_monitor.sv",
      "tb/wre_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=shift",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_cross +seed=3",
      "+test=bist",
      "+test=fill",
      "+test=gating"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/wre_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/wre_tile/config.mk",
    "sdc": [
      "constraints/wre_tile_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_level_set_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
