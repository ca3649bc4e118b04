source [file join [file dirname [info script]] flat_open.tcl]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set corner $::env(CORNER)

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set srams [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# used spares of the patch, from the inventory's use column
set spares {}
set stream [open $::env(PATCH_SPARES)]
gets $stream header
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 7] ne ""} {
    lappend spares [lindex $fields 0]
  }
}
close $stream
if {[llength $spares] == 0} {
  error "patch paths: $::env(PATCH_SPARES) marks no spare as used"
}

# worst setup and hold through each used spare's output
set file [open $report_dir/patch.txt w]
set faults 0
foreach spare $spares {
  set cell [get_cells $spare]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set row [format "%-6s %-5s %-18s" $::env(MODE) $corner $spare]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through $outputs]
    if {[llength $paths] == 0} {
      append row [format " %8s %-40s" none -]
      continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      incr faults
    }
    append row [format " %8.1f %-40s" $slack [get_full_name [$path pin]]]
  }
  puts $file $row
}
puts $file [expr {$faults ? "FAIL $faults negative slacks through the patch" : "pass"}]
close $file

report_checks -path_delay min_max -through [get_pins -of_objects [get_cells $spares] -filter "direction == output"] \
  -group_path_count 40 -format full_clock_expanded -digits 1 > $report_dir/patch.rpt
puts [exec cat $report_dir/patch.txt]
