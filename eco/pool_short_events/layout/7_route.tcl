source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl
source $::env(ECO_SCRIPTS)/settings.tcl

set scan_paths_timed 1
open_eco_step eco_6_repair_shift

# incremental route of the changed nets
global_route -start_incremental
set nets [nets_to_route]
set cut 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cut
  }
}
puts "route: [llength $nets] nets to route, $cut of them with old wires"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(RESULTS_DIR)/eco_7_route.drc.rpt -droute_end_iter $route_iterations

# antennas
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_7_route.drc.rpt -droute_end_iter $route_iterations
}

# refill
# The fill that the new cells left room for comes back under its own name and
# place, and new fill closes the gaps that remain.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [new_cells] {
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
set restored 0
set replaced 0
set fill_list [open $::env(RESULTS_DIR)/eco_1_fill.txt]
while {[gets $fill_list line] >= 0} {
  lassign $line name master x y orient
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[info exists taken($y)]} {
    foreach span $taken($y) {
      if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    incr replaced
  }
}
close $fill_list
puts "fill: $restored cells put back, $replaced under new cells"
filler_placement -prefix $filler_prefix $filler_masters
global_connect
check_placement -verbose
check_supply_pins
run_tool_step route_checks

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_place_timing $::env(RESULTS_DIR)/eco_7_route
report_worst_slack -min -digits 1 >> $::env(RESULTS_DIR)/eco_7_route.summary.rpt

save_stage eco_7_route
