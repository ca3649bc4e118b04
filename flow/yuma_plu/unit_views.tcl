source $::env(FLOW_DIR)/common/open.tcl

# The views leave out the input drivers, since the timing model would count
# the clock driver into every arc. Each corner is written in a session of its
# own, so that no view takes another corner's delays.
set views_without_drivers 1
set ::clock_tree_built 1
open_stage 6_route
set_propagated_clock [all_clocks]

set view $::env(UNIT_VIEW)
set unit_dir $::env(UNIT_DIR)

if {$view ne "lef"} {
  read_spef $::env(FINAL_DIR)/yuma_plu.spef
  write_timing_model -library_name yuma_plu_$view $unit_dir/yuma_plu_$view.lib
  exit
}

# abstract
write_abstract_lef -bloat_occupied_layers $unit_dir/yuma_plu.raw.lef

# supply pins
# The abstract gives each supply the whole of the top's supply pin, with the
# rail ends on M1 and M2 and the M8 stubs at the die's edge. The chip feeds
# the unit from bumps on the M9 straps alone, so the pins are rewritten from
# the M9 stripes of the special nets, cut to the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supply_text {}
foreach {name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "unit views: no supply net $name"
  }
  set rects {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x0 [expr {max([$wire xMin], [$die xMin])}]
      set y0 [expr {max([$wire yMin], [$die yMin])}]
      set x1 [expr {min([$wire xMax], [$die xMax])}]
      set y1 [expr {min([$wire yMax], [$die yMax])}]
      if {$x1 > $x0 && $y1 > $y0} {
        lappend rects [list $x0 $y0 $x1 $y1]
      }
    }
  }
  if {[llength $rects] == 0} {
    error "unit views: $name has no M9 stripes"
  }
  append supply_text "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;\n"
  foreach rect [lsort -integer -index 0 [lsort -unique $rects]] {
    set microns [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]
    append supply_text "        RECT [join $microns] ;\n"
  }
  append supply_text "    END\n  END $name\n"
  puts "unit views: $name on M9, [llength $rects] straps"
}

set input [open $unit_dir/yuma_plu.raw.lef]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $unit_dir/yuma_plu.lef w]
set skipping ""
set written 0
foreach line $lines {
  if {$skipping ne ""} {
    if {[string trim $line] eq "END $skipping"} {
      set skipping ""
    }
    continue
  }
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> skipping]} {
    continue
  }
  if {!$written && [regexp {^\s*(OBS|END yuma_plu)\s*$} $line]} {
    puts -nonewline $output $supply_text
    set written 1
  }
  puts $output $line
}
close $output
file delete $unit_dir/yuma_plu.raw.lef
if {!$written} {
  error "unit views: the abstract has neither OBS nor an end of the macro"
}
