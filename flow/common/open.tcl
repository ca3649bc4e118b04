foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# From the clock tree on, hold is repaired at the fast corner too.
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# A step that needs the router's own commands or options is kept in the tool
# folder's hooks, by name.
proc run_tool_step {name} {
  uplevel #0 [list source [file join $::env(TOOL_STEPS) $name.tcl]]
}

proc run_hook {} {
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOK)]
  }
}

# Standard cells are not placed yet, so macros are held to the die, the
# manufacturing grid and each other by hand.
proc check_macros {macros} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro [$inst getName] leaves the die"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macro [$inst getName] is off the manufacturing grid"
      incr faults
    }
    if {![$inst isPlaced]} {
      puts "macro [$inst getName] is not placed"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
}

# The scan flop has two pins more than the plain one, so each flop is made
# anew under its own name and takes over the old connections.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $scan_enable]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    if {$region ne "NULL"} {
      $region addInst $scan_flop
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# Flops are cut into chains of equal length by x. Each chain runs up the west
# half of its strip and down the east half in rows of five microns, so it
# starts and ends at the south edge where the scan pins are.
# Flops of a gated clock (last_flops) go together at the end of the last chain,
# so that the chains cross between clock trees only once.
proc stitch_scan_chains {chains {last_flops {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && [lsearch -exact $last_flops $inst] < 0} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set length [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  set band [expr {5 * $dbu}]
  set chain 0
  foreach ports $chains {
    lassign $ports scan_in scan_out
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set keyed {}
    set half [expr {[llength $strip] / 2}]
    set position 0
    foreach flop $strip {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      if {$position >= $half} {
        set row [expr {1000000 - $row}]
      }
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $key]
      incr position
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    if {$chain == [llength $chains] - 1} {
      foreach inst [lsort -command compare_location $last_flops] {
        lappend keyed [list $inst]
      }
    }

    set net [port_net $scan_in]
    foreach entry $keyed {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }
    drive_port $scan_out $net
    puts "scan chain $scan_in to $scan_out: [llength $keyed] flops"
    incr chain
  }
}

proc compare_location {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  if {$y1 != $y2} {
    return [expr {$y1 < $y2 ? 1 : -1}]
  }
  return [expr {$x1 - $x2}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# An output port that was tied low moves to the new net, and a tie cell left
# without loads goes with its net.
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$old getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $old
}

proc region_holds {region box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area [$region getBoundaries] {
    if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
      return 1
    }
  }
  return 0
}

# Buffers of pins beside the port block join its region, since the legalizer
# keeps cells without it out of the region, up to 90 um from their pins. Each
# buffer stands at its pin and is kept by later repair.
proc keep_port_buffers {region_name} {
  set block [ord::get_db_block]
  set region [$block findRegion $region_name]
  set core [$block getCoreArea]
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$inst getRegion] eq "NULL" && [region_holds $region $pin_box]} {
      $region addInst $inst
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
  puts "port buffers: $kept kept at their pins"
}

proc check_constraints {} {
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
  if {!$clean} {
    error "constraints leave endpoints or registers untimed"
  }
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are open"
  }
}

proc report_place_timing {prefix} {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.paths.rpt
  report_tns -digits 1 > $prefix.summary.rpt
  report_wns -digits 1 >> $prefix.summary.rpt
  report_worst_slack -max -digits 1 >> $prefix.summary.rpt
  report_design_area >> $prefix.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.summary.rpt
  puts [exec cat $prefix.summary.rpt]
}

# detailed route, fill, checks and reports, the same at both levels
proc finish_route {} {
  global route_iterations filler_masters
  detailed_route -output_drc $::env(RESULTS_DIR)/6_route.drc.rpt \
    -droute_end_iter $route_iterations
  run_tool_step routed_repair

  # Partial blockages would keep fillers out of the strips that they cover,
  # and the n-wells there would then reach no tap.
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  check_supply_pins
  run_tool_step route_checks

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_place_timing $::env(RESULTS_DIR)/6_route
  report_clock_skew -digits 1 > $::env(RESULTS_DIR)/6_route.skew.rpt
  report_worst_slack -min -digits 1 >> $::env(RESULTS_DIR)/6_route.summary.rpt
  report_tns -min -digits 1 >> $::env(RESULTS_DIR)/6_route.summary.rpt

  save_stage 6_route
  write_verilog $::env(RESULTS_DIR)/6_route.v
}
