source flow/common/open.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl

read_def $::env(ECO_DEF)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# hand-off views; the DEF is the spliced one
set final $::env(FINAL_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/yuma_plu.spef
write_verilog $final/yuma_plu.v
write_sdc $final/yuma_plu.sdc
write_db $final/yuma_plu.odb

# paths through the patch
report_checks -path_delay max -through [get_pins -of_objects [get_cells spare_g*] -filter "direction == output"] \
  -group_path_count 20 -format end > $final/patch_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells spare_g*] -filter "direction == output"] \
  -group_path_count 20 -format end > $final/patch_hold.rpt
