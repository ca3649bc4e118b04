# The base opens its stages with grade 900's procedures, which add the pin
# table to release 1.0's, and makes its spare groups with the ones below.
source flow/900/common/open.tcl

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
  return [expr {$dx + $dy}]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# register centres
proc register_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

# The centres are spread by k-medians on the registers in Manhattan distance,
# started from the register nearest the median and then each register furthest
# from the centres so far.
proc spread_centres {points count} {
  set mx [median [lmap p $points {lindex $p 0}]]
  set my [median [lmap p $points {lindex $p 1}]]
  set best {}
  set best_distance -1
  foreach p $points {
    set d [expr {abs([lindex $p 0] - $mx) + abs([lindex $p 1] - $my)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $p
      set best_distance $d
    }
  }
  set centres [list $best]
  while {[llength $centres] < $count} {
    set far {}
    set far_distance -1
    foreach p $points {
      lassign $p x y
      set nearest -1
      foreach c $centres {
        set d [expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > $far_distance} {
        set far $p
        set far_distance $nearest
      }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach p $points {
      lassign $p x y
      set nearest -1
      set index 0
      for {set i 0} {$i < [llength $centres]} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
          set index $i
        }
      }
      lset members $index [concat [lindex $members $index] [list $p]]
    }
    set moved {}
    for {set i 0} {$i < [llength $centres]} {incr i} {
      set group [lindex $members $i]
      if {[llength $group] == 0} {
        lappend moved [lindex $centres $i]
      } else {
        lappend moved [list [median [lmap p $group {lindex $p 0}]] [median [lmap p $group {lindex $p 1}]]]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

# places where no group may stand: macros with their clearance, every
# blockage (the hold strips among them) and the fixed cells (taps)
proc spare_obstacles {clearance} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    } elseif {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The group's rows: the lower one takes a flop, the four two-input gates, an
# inverter and the tie cell, the upper one the other flop, the complex gates,
# the other inverter and the buffer.
proc spare_rows {} {
  global spare_group
  set rows {{} {}}
  set counts {}
  foreach {kind master number} $spare_group {
    for {set n 0} {$n < $number} {incr n} {
      set row [expr {$kind in {flop inv} ? $n % 2 : ($kind in {nand nor tie} ? 0 : 1)}]
      lset rows $row [concat [lindex $rows $row] [list [list $kind$n $master]]]
    }
  }
  return $rows
}

proc row_width {row} {
  set db [ord::get_db]
  set width 0
  foreach cell $row {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

# The nearest legal place for a group whose lower left corner is wanted at
# (x, y): two rows of the same site, inside the allowed box, clear of every
# obstacle and of the groups placed so far.
proc spare_site {x y width allowed obstacles} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  # rows stop at the macros, so a height may hold several spans
  set spans {}
  foreach row $rows {
    set box [$row getBBox]
    dict lappend spans [lindex [$row getOrigin] 1] [list [$box xMin] [$box xMax]]
  }
  lassign $allowed ax1 ay1 ax2 ay2
  set candidates {}
  dict for {ry lower} $spans {
    set upper_y [expr {$ry + $row_height}]
    if {![dict exists $spans $upper_y] || $ry < $ay1 || $ry + 2 * $row_height > $ay2} {
      continue
    }
    foreach a $lower {
      foreach b [dict get $spans $upper_y] {
        set low [expr {max([lindex $a 0], [lindex $b 0], $ax1)}]
        set high [expr {min([lindex $a 1], [lindex $b 1], $ax2) - $width}]
        if {$low <= $high} {
          lappend candidates [list [expr {abs($ry - $y)}] $ry [lindex $a 0] $low $high]
        }
      }
    }
  }
  set best {}
  set best_distance -1
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy ry origin low high
    if {$best_distance >= 0 && $dy >= $best_distance} {
      break
    }
    set top [expr {$ry + 2 * $row_height}]
    set near {}
    foreach obstacle $obstacles {
      if {[lindex $obstacle 1] < $top && [lindex $obstacle 3] > $ry} {
        lappend near $obstacle
      }
    }
    # sites count from the row's origin
    set low [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
    set high [expr {$origin + (($high - $origin) / $site_width) * $site_width}]
    if {$low > $high} {
      continue
    }
    set start [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    set start [expr {min(max($start, $low), $high)}]
    for {set step 0} {$start - $step * $site_width >= $low || $start + $step * $site_width <= $high} {incr step} {
      if {$best_distance >= 0 && $dy + abs($start - $x) + $step * $site_width - $site_width > $best_distance} {
        break
      }
      foreach side {1 -1} {
        set sx [expr {$start + $side * $step * $site_width}]
        if {$sx < $low || $sx > $high} {
          continue
        }
        set distance [expr {$dy + abs($sx - $x)}]
        if {$best_distance >= 0 && $distance >= $best_distance} {
          continue
        }
        set box [list $sx $ry [expr {$sx + $width}] $top]
        set clear 1
        foreach obstacle $near {
          if {[boxes_overlap $box $obstacle]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $sx $ry]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare group: no legal place near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  return $best
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at y $y"
}

# Spare groups after global placement: their number from the settings,
# their places from the register placement, each fixed at a legal site
# before legalizing and the tree. Gates are dont_touch with inputs on the
# group's tie net and outputs open. Flops stay free for the tree builder, with
# D on the tie net, SE on the scan enable and CLK on the clock; the scan
# stitching then joins SI and QN. The inventory lists every cell as placed.
proc place_spare_groups {inventory} {
  global spare_group spare_groups spare_reach spare_clearance spare_region spare_scan_enable
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  set count $spare_groups
  set points [register_points]

  set core [$block getCoreArea]
  set allowed [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set region "NULL"
  if {$spare_region ne ""} {
    set region [$block findRegion $spare_region]
    set area [lindex [$region getBoundaries] 0]
    set allowed [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
  set obstacles [spare_obstacles [expr {round($spare_clearance * $dbu)}]]
  set rows [spare_rows]
  set width [expr {max([row_width [lindex $rows 0]], [row_width [lindex $rows 1]])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # sites, with a group added at the furthest register while any is beyond reach
  set sites {}
  foreach centre [spread_centres $points $count] {
    lassign $centre cx cy
    set site [spare_site [expr {$cx - $width / 2}] [expr {$cy - $row_height}] $width $allowed $obstacles]
    lappend sites $site
    lassign $site sx sy
    lappend obstacles [list $sx $sy [expr {$sx + $width}] [expr {$sy + 2 * $row_height}]]
  }
  set reach [expr {round($spare_reach * $dbu)}]
  while 1 {
    set far {}
    set far_distance -1
    foreach p $points {
      lassign $p x y
      set nearest -1
      foreach site $sites {
        lassign $site sx sy
        set d [box_distance $x $y [list $sx $sy [expr {$sx + $width}] [expr {$sy + 2 * $row_height}]]]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > $far_distance} {
        set far $p
        set far_distance $nearest
      }
    }
    if {$far_distance <= $reach} {
      break
    }
    if {[llength $sites] >= 2 * $count} {
      error "spare groups: [llength $sites] groups leave a register [expr {$far_distance / double($dbu)}] um away"
    }
    lassign $far cx cy
    set site [spare_site [expr {$cx - $width / 2}] [expr {$cy - $row_height}] $width $allowed $obstacles]
    lappend sites $site
    lassign $site sx sy
    lappend obstacles [list $sx $sy [expr {$sx + $width}] [expr {$sy + 2 * $row_height}]]
  }
  set sites [lsort -integer -index 0 $sites]
  set sites [lsort -integer -index 1 $sites]

  # cells and nets
  set clock_net [[$block findBTerm clk] getNet]
  set enable_net [$block findNet $spare_scan_enable]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spare groups: no clock or scan enable net"
  }
  set orients {R0 N MX FS MY FN R180 S}
  set lines [list "instance,cell,group,x_um,y_um,orient,tie_net"]
  set area 0.0
  set made 0
  for {set group 0} {$group < [llength $sites]} {incr group} {
    lassign [lindex $sites $group] sx sy
    set prefix [format spare_g%02d $group]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set placed {}
    for {set r 0} {$r < 2} {incr r} {
      set y [expr {$sy + $r * $row_height}]
      set orient [row_orient $y]
      set x $sx
      foreach cell [lindex $rows $r] {
        lassign $cell name master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$region ne "NULL"} {
          $region addInst $inst
        }
        lappend placed [list $inst $x $y $orient]
        incr x [$master getWidth]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr made
      }
    }
    foreach entry $placed {
      lassign $entry inst x y orient
      set kind [regsub {[0-9]+$} [lindex [split [$inst getName] _] end] {}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop"} {
          switch -- $pin {
            D {$iterm connect $tie_net}
            SE {$iterm connect $enable_net}
            CLK {$iterm connect $clock_net}
          }
        } elseif {$kind eq "tie"} {
          $iterm connect $tie_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend lines [format "%s,%s,%02d,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
        $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $orients $orient] ${prefix}_tie]
    }
    $tie_net setDoNotTouch 1
  }
  global_connect

  set file [open $inventory w]
  puts $file [join $lines \n]
  close $file
  set far_distance 0
  foreach p $points {
    lassign $p x y
    set nearest -1
    foreach site $sites {
      lassign $site sx sy
      set d [box_distance $x $y [list $sx $sy [expr {$sx + $width}] [expr {$sy + 2 * $row_height}]]]
      if {$nearest < 0 || $d < $nearest} {
        set nearest $d
      }
    }
    set far_distance [expr {max($far_distance, $nearest)}]
  }
  puts [format "spares: %d groups, %d cells, %.2f um2, against %d cells and %d registers; furthest register %.1f um from a group" \
    [llength $sites] $made $area $cells [llength $points] [expr {$far_distance / double($dbu)}]]
}
