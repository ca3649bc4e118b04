source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl

set scan_paths_timed 1
open_stage 4_place
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each trunk buffer goes to the nearest legal site and stays fixed, so that
# repair and legalizing leave the trunk's balance alone.
proc place_trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {int(round(double($x) / $site_width)) * $site_width}]
  set y [expr {int(round(double($y) / $row_height)) * $row_height}]
  set orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_trunk {driver net_name loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# trunk geometry
# Both rows turn their clock pins to the channel, so each column's two pins
# share one x. The trunk climbs from clk on M7 to the channel and runs east on
# M6 to the middle of the slice columns. There it splits into a western and an
# eastern pair buffer, each between two columns, so every slice pin is the
# same wire length from the middle. The port block's tree starts at the corner
# behind a short chain of buffers, whose delay stands for the rest of the trunk
# and the slices' own trees, so that top and slice flops are balanced.
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
if {[llength $slice_pins] != 8} {
  error "clock trunk: [llength $slice_pins] slice clock pins on clk, expected 8"
}
set columns {}
set channel_y 0
foreach iterm $slice_pins {
  lassign [pin_center $iterm] x y
  set channel_y [expr {$channel_y + $y / 8.0}]
  dict lappend columns $x $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "clock trunk: slice clock pins stand in [llength $column_x] columns, expected 4"
}
lassign [pin_center [$block findBTerm clk]] port_x port_y
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set west_pair_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_pair_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set trunk_master [$db findMaster $trunk_buffer]

# buffers from the port to the slice pins
foreach iterm $sinks {
  $iterm disconnect
}
foreach iterm $slice_pins {
  $iterm disconnect
}
set entry [place_trunk_buffer clock_trunk_entry $trunk_master $port_x [expr {$port_y + $entry_offset * $dbu}]]
[$entry findITerm A] connect $clock_net
set corner [place_trunk_buffer clock_trunk_corner $trunk_master $port_x $channel_y]
set middle [place_trunk_buffer clock_trunk_middle $trunk_master $middle_x $channel_y]
set west_pair [place_trunk_buffer clock_trunk_west $trunk_master $west_pair_x $channel_y]
set east_pair [place_trunk_buffer clock_trunk_east $trunk_master $east_pair_x $channel_y]
set delay_master [$db findMaster $port_block_delay_buffer]
set port_block_chain {}
for {set stage 0} {$stage < $port_block_delay_stages} {incr stage} {
  lappend port_block_chain [place_trunk_buffer clock_port_block_delay$stage $delay_master \
    [expr {$port_x + ($stage + 1) * $port_block_delay_step * $dbu}] $channel_y]
}
set port_block [place_trunk_buffer clock_port_block_root $trunk_master \
  [expr {$port_x + $port_block_root_offset * $dbu}] $channel_y]
set west_pins [concat [dict get $columns [lindex $column_x 0]] [dict get $columns [lindex $column_x 1]]]
set east_pins [concat [dict get $columns [lindex $column_x 2]] [dict get $columns [lindex $column_x 3]]]
set trunk_nets {}
lappend trunk_nets [connect_trunk $entry clock_trunk_climb [list [$corner findITerm A]]]
lappend trunk_nets [connect_trunk $corner clock_trunk_channel \
  [list [$middle findITerm A] [[lindex [concat $port_block_chain [list $port_block]] 0] findITerm A]]]
set chain [concat $port_block_chain [list $port_block]]
for {set stage 0} {$stage < [llength $port_block_chain]} {incr stage} {
  lappend trunk_nets [connect_trunk [lindex $chain $stage] clock_port_block_chain$stage \
    [list [[lindex $chain [expr {$stage + 1}]] findITerm A]]]
}
lappend trunk_nets [connect_trunk $middle clock_trunk_halves \
  [list [$west_pair findITerm A] [$east_pair findITerm A]]]
lappend trunk_nets [connect_trunk $west_pair clock_trunk_west_slices $west_pins]
lappend trunk_nets [connect_trunk $east_pair clock_trunk_east_slices $east_pins]
set port_block_net [connect_trunk $port_block clock_port_block $sinks]
set trunk_buffers [concat [list $entry $corner $middle $west_pair $east_pair] $chain]
puts [format "clock trunk: channel at y %.2f um, columns at x %s um, %d port block sinks" \
  [expr {$channel_y / double($dbu)}] [lmap x $column_x {format %.2f [expr {$x / double($dbu)}]}] \
  [llength $sinks]]

# trunk wires
# Trunk nets keep to M6 and M7 at double width and spacing, which halves their
# resistance and keeps neighbours off them.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
run_hook
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# port block tree
# The tree of the port block is built below the trunk. The divider's gate
# output gets a tree of its own, since nets behind a gate are otherwise left
# as they are.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
set axi_net [get_nets -of_objects [get_pins -of_objects $axi_gate -filter "direction == output"]]
set clock_tree_nets [list clock_port_block [get_name $axi_net]]
run_tool_step clock_tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimate_parasitics -placement
report_clock_skew -digits 1

# repair with the tree in place
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement

check_placement -verbose

# reports
estimate_parasitics -placement
report_place_timing $::env(RESULTS_DIR)/5_cts
report_clock_skew -digits 1 > $::env(RESULTS_DIR)/5_cts.skew.rpt
report_worst_slack -min -digits 1 >> $::env(RESULTS_DIR)/5_cts.summary.rpt
report_tns -min -digits 1 >> $::env(RESULTS_DIR)/5_cts.summary.rpt

save_stage 5_cts
