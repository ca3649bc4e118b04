source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/plu_slice/settings.tcl

read_verilog $::env(NETLIST)
link_design plu_slice
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
run_hook

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set side [expr {sqrt($core_area)}]
set height [expr {ceil($side / $height_step) * $height_step}]
set minimum_height [expr {$macro_height + $min_strip_height}]
if {$height < $minimum_height} {
  set height [expr {ceil($minimum_height / $height_step) * $height_step}]
}
set width [expr {ceil($core_area / $height / $width_step) * $width_step}]
puts [format "slice: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um" \
  $cell_area $macro_area $width $height]
lassign $frozen_outline width height
puts [format "slice: frozen outline %.3f x %.3f um, utilization %.3f" $width $height \
  [expr {($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# macros by bank
# Both state macros stand back to back in the middle of the north edge, each
# waiter macro on its bank's outer edge, so every pin edge faces its bank.
proc macro_of {master_name bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp "bank${bank}\[^0-9\]" "[$inst getName]/"]} {
      return $inst
    }
  }
  error "no $master_name in bank $bank"
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set placements {}
foreach bank {0 1} {
  set state [macro_of $state_master $bank]
  set waiter [macro_of $waiter_master $bank]
  set state_width [expr {[[$state getMaster] getWidth] / double($dbu)}]
  set state_height [expr {[[$state getMaster] getHeight] / double($dbu)}]
  set waiter_width [expr {[[$waiter getMaster] getWidth] / double($dbu)}]
  set waiter_height [expr {[[$waiter getMaster] getHeight] / double($dbu)}]
  set middle [snap [expr {$width / 2.0}] 0.054]
  if {$bank == 0} {
    lappend placements [list $state [expr {$middle - $state_width}] \
      [expr {$height - $state_height}] R0]
    lappend placements [list $waiter 0.0 [expr {$height - $waiter_height}] MY]
  } else {
    lappend placements [list $state $middle [expr {$height - $state_height}] MY]
    lappend placements [list $waiter [expr {$width - $waiter_width}] \
      [expr {$height - $waiter_height}] R0]
  }
}
foreach placement $placements {
  lassign $placement inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# keep-outs and hold strips
proc pin_edge {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$inst getOrient] eq "MY"} {
    return [list [expr {[$box xMax] / double($dbu)}] 1]
  }
  return [list [expr {[$box xMin] / double($dbu)}] -1]
}

# The strips start behind the row end caps, which a blockage must not cover.
set end_cap [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
foreach placement $placements {
  set inst [lindex $placement 0]
  lassign [pin_edge $inst] edge side
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set near [expr {$edge + $side * ($macro_halo + 2 * $end_cap)}]
  set far [expr {$near + $side * $hold_strip_width}]
  create_blockage -region [list [expr {min($near, $far)}] $bottom \
    [expr {max($near, $far)}] $top] -max_density $hold_strip_density
}

# register and write mux guides along the state macro pins
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc add_region {name box members} {
  if {[llength $members] == 0} {
    puts "region $name: no cells"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  foreach inst [lsort -unique $members] {
    $region addInst $inst
  }
  puts "region $name: [llength [lsort -unique $members]] cells"
}

foreach bank {0 1} {
  set state [macro_of $state_master $bank]
  lassign [pin_edge $state] edge side
  set bottom [expr {[[$state getBBox] yMin] / double($dbu)}]

  # read data and in-flight registers by name, the write mux by the cells
  # that drive the write data pins
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [regexp "bank${bank}\[^0-9\].*($loop_registers)" [$inst getName]]} {
      lappend registers $inst
    }
  }
  set write_mux {}
  foreach iterm [$state getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match wd_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && ![is_flop $driver]} {
      lappend write_mux $driver
    }
  }

  set near [expr {$edge + $side * $macro_halo}]
  set far [expr {$near + $side * $register_band}]
  lassign $read_data_span low high
  add_region bank${bank}_read_registers [list [expr {min($near, $far)}] \
    [expr {$bottom + $low}] [expr {max($near, $far)}] [expr {$bottom + $high}]] $registers
  set far [expr {$near + $side * $write_mux_band}]
  lassign $write_data_span low high
  add_region bank${bank}_write_mux [list [expr {min($near, $far)}] \
    [expr {$bottom + $low}] [expr {max($near, $far)}] [expr {$bottom + $high}]] $write_mux
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $state_master $waiter_master] -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# supply pins
# Each pin is a short piece of an M5 strap under one of the top's M8 straps,
# VDD on the slice's middle and VSS half a pitch off. The top feeds every pin
# through a stack of its own, and a mirrored slice keeps them in place. The
# grid's own pins at the rail ends go.
set die_height [[$block getDieArea] yMax]
set middle [expr {$die_height / 2.0}]
set pitch [expr {round($supply_pin_pitch * $dbu)}]
set half_height [expr {round($supply_pin_height * $dbu / 2)}]
foreach net_name {VDD VSS} kind {POWER GROUND} phase {0.0 0.5} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  $port setIoType INOUT
  $port setSigType $kind
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set rows {}
  for {set step -12} {$step <= 12} {incr step} {
    set y [expr {round($middle + ($step + $phase) * $pitch)}]
    if {$y - $half_height >= 0 && $y + $half_height <= $die_height} {
      lappend rows $y
    }
  }
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} {
        continue
      }
      foreach y $rows {
        if {[$box yMin] <= $y - $half_height && [$box yMax] >= $y + $half_height} {
          set pin [odb::dbBPin_create $port]
          odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [expr {$y - $half_height}] \
            [$box xMax] [expr {$y + $half_height}]
          $pin setPlacementStatus FIRM
          incr count
        }
      }
    }
  }
  puts "$net_name: $count supply pins in [llength $rows] rows"
}

# pins
# Link pins take the west edge below the waiter macro, clock, reset and scan
# the south edge with clk in its middle. The grid is in place first, so no
# pin lands on an M5 strap.
set waiter_bottom [expr {[[[macro_of $waiter_master 0] getBBox] yMin] / double($dbu) - $macro_halo}]
set link_names {}
foreach pattern $link_pins {
  foreach port [get_ports $pattern] {
    lappend link_names [get_name $port]
  }
}
set channel_names {}
foreach pattern $channel_pins {
  foreach port [get_ports $pattern] {
    if {[get_name $port] ne "clk"} {
      lappend channel_names [get_name $port]
    }
  }
}
set_io_pin_constraint -pin_names $link_names -region left:2-[format %.3f $waiter_bottom]
set_io_pin_constraint -pin_names $channel_names -region bottom:[join $channel_pin_span -]
if {[info exists pin_places]} {
  # a speed grade keeps release 1.0's pins
  place_pin_table $pin_units $pin_places
} else {
  place_pin -pin_name clk -layer $pin_layer_vertical \
    -location [list [snap [expr {$width / 2.0}] 0.048] 0] -force_to_die_boundary
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance $pin_min_distance
}

# checks
set macros [lmap placement $placements {lindex $placement 0}]
check_macros $macros
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_floorplan
