{
  "top": "yuma_plu",
  "files": [
    "build/eco/illegal_op_flag/source/rtl/plu_pkg.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_axi.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_bank.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_clock_gate.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_clock_reset.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_port.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_req_xbar.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_slice.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_slice_queue.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_slice_wake.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_sram_256x128.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_sram_256x34.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_sync.sv",
    "build/eco/illegal_op_flag/source/rtl/plu_wake_xbar.sv",
    "build/eco/illegal_op_flag/source/rtl/yuma_plu.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yuma_plu_tb",
    "files": [
      "build/eco/illegal_op_flag/source/tb/macros/DFFASRHQNx1_ASAP7_75t_R.sv",
      "build/eco/illegal_op_flag/source/tb/macros/ICGx1_ASAP7_75t_R.sv",
      "build/eco/illegal_op_flag/source/tb/macros/fakeram_256x128.sv",
      "build/eco/illegal_op_flag/source/tb/macros/fakeram7_256x34.sv",
      "build/eco/illegal_op_flag/source/tb/plu_tb_pkg.sv",
      "build/eco/illegal_op_flag/source/tb/yuma_plu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=same_quad",
      "+test=hot_bank",
      "+test=main_reset,illegal_op_main_reset",
      "+test=axi_reset,illegal_op_axi_reset",
      "+test=axi_phase,illegal_op_count_clear,illegal_op_set_wins,status_held_read,metal_rev",
      "+test=errors,illegal_op_ports,status_clear_bits,illegal_op_codes",
      "+test=bypass",
      "+test=arbitration",
      "+test=origin_move"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/illegal_op_flag/source/model/plu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "plu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spare/yuma_plu_func.sdc"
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
