{
  "top": "plu_slice",
  "files": [
    "rtl/plu_pkg.sv",
    "rtl/plu_bank.sv",
    "rtl/plu_slice.sv",
    "rtl/plu_slice_queue.sv",
    "rtl/plu_slice_wake.sv",
    "rtl/plu_sram_256x128.sv",
    "rtl/plu_sram_256x34.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "yuma_plu_tb",
    "files": [
      "rtl/plu_axi.sv",
      "rtl/plu_clock_gate.sv",
      "rtl/plu_clock_reset.sv",
      "rtl/plu_port.sv",
      "rtl/plu_req_xbar.sv",
      "rtl/plu_sync.sv",
      "rtl/plu_wake_xbar.sv",
      "rtl/yuma_plu.sv",
      "tb/macros/DFFASRHQNx1_ASAP7_75t_R.sv",
      "tb/macros/ICGx1_ASAP7_75t_R.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x34.sv",
      "tb/plu_tb_pkg.sv",
      "tb/yuma_plu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=same_quad",
      "+test=hot_bank",
      "+test=main_reset",
      "+test=axi_reset",
      "+test=axi_phase",
      "+test=errors",
      "+test=bypass",
      "+test=arbitration",
      "+test=origin_move"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/plu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
