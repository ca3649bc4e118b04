source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl

open_stage 2_1_scan
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

# the link ends held at the floorplan are free from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && [[$inst getMaster] getName] ne $tap_master} {
    $inst setPlacementStatus PLACED
  }
}

# spare groups, where the settings name them
if {[info exists spare_group]} {
  place_spare_groups $::env(RESULTS_DIR)/3_gpl.spares.csv
}

# AXI flops run on the divider's gated clock and close the last chain.
set axi_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend axi_flops [$iterm getInst]
      }
    }
  }
}
stitch_scan_chains $scan_chains $axi_flops

# checks
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
check_macros $slices
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_constraints

save_stage 3_gpl
write_verilog $::env(RESULTS_DIR)/3_gpl.v
