foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]
set changeable {M1 M2 M3 M4 M5 V1 V2 V3 V4}

proc metal_eco_connect {instance pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "instance $instance is not in the design"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# every shape of a net's wire, as layer and box; a via gives its three layers
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  set shape [odb::dbShape]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set layers {}
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
      lappend shapes [list via [$via getName] $x $y [lsort -unique $layers]]
    } else {
      lappend shapes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc shape_layers {shape} {
  if {[lindex $shape 0] eq "via"} {
    return [lindex $shape 4]
  }
  return [list [lindex $shape 1]]
}

# edits of the patch
source $::env(EDITS)
set changed [concat $metal_eco_tapped $metal_eco_rewired $metal_eco_ties $metal_eco_new]

# A net whose wiring must go may hold nothing above the changeable masks.
foreach name [concat $metal_eco_rewired $metal_eco_ties] {
  set net [$block findNet $name]
  foreach shape [wire_shapes $net] {
    foreach layer [shape_layers $shape] {
      if {[lsearch -exact $changeable $layer] < 0} {
        error "net $name must be rewired but holds a shape on $layer: $shape"
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# tapped nets keep their wiring
set kept {}
foreach name $metal_eco_tapped {
  dict set kept $name [wire_shapes [$block findNet $name]]
}

# Every other net is held as a special net with its own shapes, because the
# router otherwise moves neighbouring wires and the clock trunks.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [[ord::get_db_tech] findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $special [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets as special nets"

# the patch's nets within the changeable masks
set nets {}
foreach name $changed {
  lappend nets [$block findNet $name]
}
set_routing_layers -signal M2-M5
set_net_routing -layers M2-M5 [get_nets $changed]
global_route -verbose
detailed_route -no_timing -bridge_antennas -output_drc $::env(RESULTS_DIR)/route_drc.rpt

# Every base shape of a tapped net must still be covered by its wiring: the
# router may split a wire where the new branch joins it.
proc covered {shape shapes} {
  if {[lsearch -exact $shapes $shape] >= 0} {
    return 1
  }
  if {[lindex $shape 0] ne "wire"} {
    return 0
  }
  lassign $shape kind layer x1 y1 x2 y2
  foreach axis {x y} {
    set spans {}
    foreach other $shapes {
      lassign $other okind olayer ox1 oy1 ox2 oy2
      if {$okind ne "wire" || $olayer ne $layer} {
        continue
      }
      if {$axis eq "y" && $ox1 <= $x1 && $ox2 >= $x2} {
        lappend spans [list $oy1 $oy2]
      } elseif {$axis eq "x" && $oy1 <= $y1 && $oy2 >= $y2} {
        lappend spans [list $ox1 $ox2]
      }
    }
    set reach [expr {$axis eq "y" ? $y1 : $x1}]
    set end [expr {$axis eq "y" ? $y2 : $x2}]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low <= $reach && $high > $reach} {
        set reach $high
      }
    }
    if {$reach >= $end} {
      return 1
    }
  }
  return 0
}

set lost 0
foreach name $metal_eco_tapped {
  set now [wire_shapes [$block findNet $name]]
  foreach shape [dict get $kept $name] {
    if {![covered $shape $now]} {
      puts "net $name lost $shape"
      incr lost
    }
  }
}
set above 0
foreach name $changed {
  foreach shape [wire_shapes [$block findNet $name]] {
    foreach layer [shape_layers $shape] {
      if {[lsearch -exact $changeable $layer] < 0 && [lsearch -exact [dict get $kept $name] $shape] < 0} {
        puts "net $name has a new shape on $layer"
        incr above
      }
    }
  }
}
set opens [check_wiring -verbose]
write_def $::env(RESULTS_DIR)/routed.def
if {$lost > 0 || $above > 0 || $opens > 0} {
  error "$lost base shapes of tapped nets lost, $above new shapes outside M1 to M5, $opens wiring faults"
}
