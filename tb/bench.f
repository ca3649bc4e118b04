rtl/plu_pkg.sv
rtl/plu_clock_gate.sv
rtl/plu_sync.sv
rtl/plu_clock_reset.sv
rtl/plu_sram_256x128.sv
rtl/plu_sram_256x34.sv
rtl/plu_bank.sv
rtl/plu_slice_queue.sv
rtl/plu_slice_wake.sv
rtl/plu_slice.sv
rtl/plu_port.sv
rtl/plu_req_xbar.sv
rtl/plu_wake_xbar.sv
rtl/plu_axi.sv
rtl/yuma_plu.sv
tb/macros/DFFASRHQNx1_ASAP7_75t_R.sv
tb/macros/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram7_256x34.sv
tb/plu_tb_pkg.sv
tb/yuma_plu_tb.sv
