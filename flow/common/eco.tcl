# Work on a routed database. Every cell of the start carries the property
# eco_start, so a later step tells new cells from old ones, and a net whose
# pins an edit changes carries eco_touched until it is routed again.

proc mark_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    odb::dbBoolProperty_create $inst eco_start 1
  }
}

proc is_start_cell {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco_start] ne "NULL"}]
}

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_start_cell $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc touch_net {net} {
  if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc is_clock_net {net} {
  return [expr {[$net getSigType] eq "CLOCK"}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# net of a leaf in the start: a register or block pin, or a port behind its buffer
proc leaf_net {leaf} {
  set block [ord::get_db_block]
  switch [lindex $leaf 0] {
    pin {
      lassign $leaf kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "leaf instance $name is not in the design"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_leaf_[incr ::eco_leaf_count]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $leaf 1]] getNet]
      set iterms [$net getITerms]
      if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
        set net [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "unknown leaf $leaf"
}

# Gates left without loads go, and so do the gates that fed only them.
proc sweep_dead_gates {nets} {
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set removed {}
  while {[llength $names] > 0} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [load_count $net] > 0 || [$net isSpecial]} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        touch_net [$iterm getNet]
        lappend names [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $removed
}

# Old cells are locked while the new ones are legalized, and placed again after.
# A new cell that repair put outside the box that was cleared for the ECO is
# drawn to the box's edge first, since the rest of the die is full.
proc legalize_new_cells {args} {
  set block [ord::get_db_block]
  lassign [[odb::dbStringProperty_find $block eco_window] getValue] x0 y0 x1 y1
  foreach inst [new_cells] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_start_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Repair reaches only new cells and the nets that the edits touched.
proc hold_start_design {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_start_cell $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set new 0
    foreach iterm [$net getITerms] {
      if {![is_start_cell [$iterm getInst]]} {
        set new 1
        break
      }
    }
    if {!$new} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_start_design {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# masters of the start's cells, which repair must leave as they are
proc start_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_start_cell $inst]} {
      lappend masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc check_start_masters {masters} {
  set block [ord::get_db_block]
  set changed 0
  foreach {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      puts "resized start cell $name: $master to [[$inst getMaster] getName]"
      incr changed
    }
  }
  if {$changed > 0} {
    error "$changed cells of the start were resized"
  }
}

# nets of new cells and touched nets, which are routed again
proc nets_to_route {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set route [expr {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"}]
    if {!$route} {
      foreach iterm [$net getITerms] {
        if {![is_start_cell [$iterm getInst]]} {
          set route 1
          break
        }
      }
    }
    if {$route} {
      lappend nets $net
    }
  }
  return $nets
}

# a session on a step's database, timed as the top's routing stages are
proc open_eco_step {name} {
  global m8_resistance m9_resistance dont_use_cells min_routing_layer max_routing_layer clock_wire_layer
  set ::clock_tree_built 1
  open_stage $name
  set_propagated_clock [all_clocks]
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
  set_wire_rc -clock -layer $clock_wire_layer
  run_hook
}
