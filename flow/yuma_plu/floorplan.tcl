source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl

read_verilog $::env(NETLIST)
link_design yuma_plu
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
run_hook

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# outline
# Slices stand in four columns and two rows east of the port block. The south
# row is mirrored so that both rows turn their clock pins to the channel.
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set column_pitch [snap_up [expr {$slice_width + $channel_width}] $track_step]
set west [snap_up $port_block_width $track_step]
# A mirrored slice keeps its pins on the tracks only from half a track off.
set south [expr {[snap_up $south_margin $track_step] + $track_step / 2}]
set row_pitch [expr {[snap_up [expr {$slice_height + $channel_width}] $track_step] \
  + $track_step / 2}]
set width [snap_up [expr {$west + 3 * $column_pitch + $slice_width}] 0.432]
set height [snap_up [expr {$south + $row_pitch + $slice_height}] 2.16]
puts [format "top: slice %.3f x %.3f um, outline %.3f x %.3f um, ratio %.2f" \
  $slice_width $slice_height $width $height [expr {$width / $height}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# slices
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    error "no instance u_slice$index"
  }
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$west + $column * $column_pitch}]
  set y [expr {$south + $row * $row_pitch}]
  place_macro -macro_name u_slice$index -location [list $x $y] \
    -orientation [expr {$row == 0 ? "MX" : "R0"}] -exact
  $inst setPlacementStatus FIRM
  lappend slices $inst
}
check_macros $slices

# top logic in the port block
set logic {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend logic $inst
  }
}
set region [odb::dbRegion_create $block port_block]
odb::dbBox_create $region 0 0 [expr {round(($west - $slice_halo) * $dbu)}] \
  [expr {round($height * $dbu)}]
$region setRegionType INCLUSIVE
foreach inst $logic {
  $region addInst $inst
}
puts "region port_block: [llength $logic] cells"

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# link ends
# The cell at each slice link pin starts at the port block's east edge, level
# with the pin, one column a slice column, and holds there through global
# placement. Left free, these cells gathered at the clock channel, and every
# link squeezed through its west end; this way the links of both rows leave
# the port block at the height of their pins. Repair may move them later.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set link_ends {}
foreach inst $slices {
  set column [expr {[lsearch $slices $inst] % 4}]
  set x [expr {round(($west - $slice_halo - ($column + 1) * $link_end_pitch) * $dbu)}]
  set x [expr {($x / $site_width) * $site_width}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(req_|wake_|evt_)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set ends {}
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        lappend ends [$other getInst]
      }
    }
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    foreach candidate $ends {
      if {[string compare [$candidate getName] [$end getName]] < 0} {
        set end $candidate
      }
    }
    set box [$iterm getBBox]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 / $row_height) * $row_height}]
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} {
        $end setOrient [$row getOrient]
      }
    }
    $end setLocation $x $y
    $end setPlacementStatus FIRM
    lappend link_ends $end
  }
}
puts "link ends: [llength $link_ends] cells held at the port block's east edge"

# power grid
# Rails and M5 straps feed the top's own rows. M8 and M9 cover the die and
# reach the slices' M5 pins through via stacks, so M6 and M7 stay free for
# the links over the slices.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 runs at a twelfth of the row pitch, with VDD over the middle of each slice
# row, so that its straps cross the slices' supply pins in both rows.
set m8_pitch [expr {$row_pitch / 12.0}]
set pin_rows {}
foreach pin [[$slice findMTerm VDD] getMPins] {
  foreach box [$pin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      lappend pin_rows [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set pin_rows [lsort -integer -unique $pin_rows]
if {[llength $pin_rows] < 2
    || [lindex $pin_rows 1] - [lindex $pin_rows 0] != round($m8_pitch * $dbu)} {
  error "slice supply pins do not stand at the M8 pitch of [format %.3f $m8_pitch] um"
}
set m8_offset [expr {fmod($south + ($slice_height - $m8_pitch) / 2, $m8_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width \
  -spacing [expr {$m8_pitch / 2 - $upper_strap_width}] -pitch $m8_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width \
  -spacing $upper_strap_spacing -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $slice_halo $slice_halo]

# The stacks between M5 and M8 keep M6 and M7 at their least width, because
# pads as tall as the M8 straps break the deck's largest width of M6.
run_tool_step upper_stacks
pdngen

# The stacks' M7 pads end flush with their V7 arrays, and the deck wants 11 nm
# of M7 beyond a cut on two opposite sides, so every pad is lengthened at both
# ends.
set m7 [[ord::get_db_tech] findLayer M7]
set pad_extension [expr {round(0.022 * $dbu)}]
set lengthened 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set pads {}
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {![string match via7_8_* [$via getName]]} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $m7} {
          lappend pads [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin] - $pad_extension}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax] + $pad_extension}]]
        }
      }
    }
    foreach pad $pads {
      odb::dbSBox_create $wire $m7 {*}$pad STRIPE
      incr lengthened
    }
  }
}
puts "M7 pads lengthened: $lengthened"

# slice scan outputs
# The ports that the chains of each slice leave by are joined before the pins
# are placed, so that each lands near its slice.
for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice$index]
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set pin [$slice findITerm "scan_out\[$chain\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_slice${index}_scan_out_$chain"]
      $pin connect $net
    }
    drive_port "scan_out\[[expr {$index * $slice_chains + $chain}]\]" $net
  }
}

# pins
# Core ports take the west edge in core order with core 0 northmost, each
# core's wake pins beside its request pins. Everything else is on the south
# edge, clk near the southwest corner where the cluster's clock arrives.
set band [expr {($height - 4.0) / 4}]
for {set core 0} {$core < 4} {incr core} {
  set names {}
  foreach port [get_ports [list req${core}_* wake${core}_*]] {
    lappend names [get_name $port]
  }
  set top [expr {$height - 2.0 - $core * $band}]
  set_io_pin_constraint -pin_names $names \
    -region left:[format %.3f [expr {$top - $band + 1.0}]]-[format %.3f $top]
}
set axi_names {}
foreach port [get_ports s_axi_*] {
  lappend axi_names [get_name $port]
}
lassign $axi_span low high
set_io_pin_constraint -pin_names $axi_names -region bottom:$low-$high
set south_names {}
foreach port [get_ports {rst_n axi_rst_n axi_phase scan_en test_mode scan_in* scan_out*}] {
  lappend south_names [get_name $port]
}
set_io_pin_constraint -pin_names $south_names -region bottom:*
if {[info exists pin_places]} {
  # a speed grade keeps release 1.0's pins
  place_pin_table $pin_units $pin_places
} else {
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_pin_offset 0] \
    -force_to_die_boundary
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2
}

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_floorplan
