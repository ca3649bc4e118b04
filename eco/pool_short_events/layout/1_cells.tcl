source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl
source $::env(ECO_SCRIPTS)/settings.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
mark_start_cells
source $::env(PATCH)

# fill out
# The box holds every old cell that the patch reads or rewires.
set neighbours {}
foreach register $eco_changed_registers {
  lappend neighbours [$block findInst [lindex $register 0]]
}
foreach gate $eco_gates {
  foreach {pin ref} [lindex $gate 2] {
    if {[lindex $ref 0] eq "pin"} {
      lappend neighbours [$block findInst [lindex $ref 1]]
    }
  }
}
set margin [expr {int($fill_margin * $dbu)}]
set xs {}
set ys {}
foreach inst [lsort -unique $neighbours] {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set core [$block getCoreArea]
set window [list [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
  [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
  [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
  [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
lassign $window window_x0 window_y0 window_x1 window_y1
# Each fill cell is listed, so that refill puts back those that still fit.
set fill_list [open $::env(RESULTS_DIR)/eco_1_fill.txt w]
set fill_area 0
set fill_count 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1 || [$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} {
    continue
  }
  set fill_area [expr {$fill_area + [$box getDX] * [$box getDY]}]
  puts $fill_list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
  incr fill_count
}
close $fill_list
puts [format "fill: %d cells, %.1f um2 out of the box %.2f %.2f %.2f %.2f" $fill_count \
  [expr {double($fill_area) / $dbu / $dbu}] {*}[lmap value $window {expr {double($value) / $dbu}}]]

# new flops
# Each is a scan flop from the start. Its clock and scan pins are joined in
# later steps. Brackets in its name are escaped, as the netlist reader stores
# the old registers' names.
set region [$block findRegion port_block]
odb::dbStringProperty_create $block eco_window $window

proc patch_net {ref} {
  global block
  if {[lindex $ref 0] ne "net"} {
    return [leaf_net $ref]
  }
  set net [$block findNet [lindex $ref 1]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [lindex $ref 1]]
  }
  return $net
}

set added {}
foreach register $eco_new_registers {
  lassign $register name master data output
  regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] [string map {[ \\[ ] \\]} $name]]
  [$flop findITerm D] connect [patch_net $data]
  [$flop findITerm QN] connect [patch_net $output]
  lappend added $flop
}

# new and changed input cones
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin ref} $pins {
    set net [patch_net $ref]
    [$inst findITerm $pin] connect $net
    touch_net $net
  }
  lappend added $inst
}

set old_data {}
foreach register $eco_changed_registers {
  lassign $register name data
  set iterm [[$block findInst $name] findITerm D]
  lappend old_data [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $data]
}
puts "cells: [llength $eco_new_registers] flops and [llength $eco_gates] gates added, [llength $eco_changed_registers] registers rewired"

global_connect

# dead gates out
set removed [sweep_dead_gates $old_data]
set removed_list [open $::env(RESULTS_DIR)/eco_1_removed.txt w]
puts $removed_list [join [lsort $removed] \n]
close $removed_list
puts "dead gates: [llength $removed] removed"

# first places
# Each new cell starts at the mean of its placed neighbours, found over a few
# rounds, and joins the port block's region.
set window_center [list [expr {($window_x0 + $window_x1) / 2}] [expr {($window_y0 + $window_y1) / 2}]]
foreach inst $added {
  $region addInst $inst
  set place($inst) $window_center
}
for {set round 0} {$round < $spread_rounds} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [is_clock_net $net] || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists place($neighbour)]} {
          lassign $place($neighbour) x y
        } else {
          lassign [inst_center $neighbour] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign $place($inst) x y
  set x [expr {min(max($x, $window_x0), $window_x1)}]
  set y [expr {min(max($y, $window_y0), $window_y1)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

save_stage eco_1_cells
