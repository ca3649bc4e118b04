set side $::env(SIDE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Setup is compared at the slow corner and hold at the fast one.
set path_delay [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $path_delay]

# port groups of the functional mode: name, direction, ports
set port_groups {
  request   input  {req*_valid req*_data*}
  axi_phase input  axi_phase
  scan_in   input  scan_in*
  axi_in    input  s_axi_*
  ready     output req*_ready
  wake      output {wake*_valid wake*_data*}
  scan_out  output scan_out*
  axi_out   output s_axi_*
}

proc group_ports {direction patterns} {
  return [get_ports -quiet -filter "direction == $direction" $patterns]
}

proc worst_path {direction ports} {
  global path_delay
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  return [lindex [find_timing_paths $through $ports -path_delay $path_delay \
    -group_path_count 1 -endpoint_path_count 1] 0]
}

proc read_csv {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set header [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

# clock periods that the release expects
proc period_faults {} {
  set faults {}
  foreach {name expected} $::env(CLOCK_PERIODS) {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      lappend faults "no clock $name, which the release times at $expected ps"
    } elseif {abs([get_property $clock period] - $expected) > 0.01} {
      lappend faults "$name has a period of [format %g [get_property $clock period]] ps, not $expected ps"
    }
  }
  return $faults
}

if {$side eq "flat"} {
  source [file join [file dirname [info script]] flat_open.tcl]
  set faults [period_faults]
  if {[llength $faults] > 0} {
    error "unit check: [join $faults {, }]"
  }

  # The port budgets count from the clock pin of the register that the
  # constraints take as the mean arrival of each clock. The parent is given
  # its early and late arrival at this corner.
  set file [open $report_dir/reference.csv w]
  puts $file "clock,early_ps,late_ps,pin"
  foreach clock {clk axi_clk} {
    set pin [get_full_name [dict get [at_mean_arrival $clock] -reference_pin]]
    set latencies [clock_latencies $clock]
    if {![dict exists $latencies $pin]} {
      error "unit check: no clock arrival at $pin, the reference of $clock"
    }
    lassign [dict get $latencies $pin] early late
    puts $file [format "%s,%.2f,%.2f,%s" $clock $early $late $pin]
  }
  close $file

  set file [open $report_dir/groups.csv w]
  puts $file "group,slack_ps,crpr_ps,startpoint,endpoint"
  foreach {group direction patterns} $port_groups {
    set end [worst_path $direction [group_ports $direction $patterns]]
    if {$end eq ""} {
      error "unit check: no timed path for the $group ports"
    }
    set points [$end points]
    puts $file [format "%s,%.2f,%.2f,%s,%s" $group [sta::time_sta_ui [$end slack]] \
      [sta::time_sta_ui [$end check_crpr]] \
      [get_full_name [[lindex $points 0] pin]] [get_full_name [[lindex $points end] pin]]]
  }
  close $file
  report_checks -path_delay $path_delay -through [get_ports *] -group_path_count 8 \
    -format full_clock_expanded -digits 1 > $report_dir/ports.rpt
  exit
}

# parent of one unit
# A fault that the session can tell itself is written as a FAIL line in place
# of the comparison, so that the table reports it.
set compare [open $report_dir/compare.txt.part w]
proc refuse {message} {
  global compare report_dir corner
  puts $compare "FAIL $corner $message"
  close $compare
  file rename -force $report_dir/compare.txt.part $report_dir/compare.txt
  exit 1
}

# bad cases
# A case edits a copy of a view: 'view CORNER' names the view it applies to,
# 'from CORNER' takes another corner's view in its place, 'shift TYPE PINS PS'
# adds PS to the delay or constraint tables of the timing groups of one type on
# the matching pins, and 'drop PIN' removes a pin.
set unit_lib $::env(UNIT_LIB_DIR)/yuma_plu_$corner.lib
set edits {}
set case_view ""
if {$::env(CASE) ne ""} {
  set file [open $::env(CASE)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    switch -- [lindex $line 0] {
      view {set case_view [lindex $line 1]}
      from {set unit_lib $::env(UNIT_LIB_DIR)/yuma_plu_[lindex $line 1].lib}
      shift - drop {lappend edits $line}
      default {error "unit check: $::env(CASE): '$line' not understood"}
    }
  }
  close $file
  if {$case_view ne "" && $case_view ne $corner} {
    set unit_lib $::env(UNIT_LIB_DIR)/yuma_plu_$corner.lib
    set edits {}
  }
}

proc shift_values {line amount} {
  set start [string first ( $line]
  set head [string range $line 0 $start]
  set tail [string range $line [expr {$start + 1}] end]
  if {$start < 0} {
    set head ""
    set tail $line
  }
  set shifted ""
  while {[regexp -indices -- {-?[0-9]+(\.[0-9]+)?} $tail span]} {
    lassign $span first last
    append shifted [string range $tail 0 [expr {$first - 1}]]
    append shifted [format %.2f [expr {[string range $tail $first $last] + $amount}]]
    set tail [string range $tail [expr {$last + 1}] end]
  }
  return $head$shifted$tail
}

proc edit_view {source target edits} {
  set input [open $source]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  set output [open $target w]
  set pin ""
  set timing_type ""
  set table ""
  set dropping 0
  set depth 0
  set changed 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set dropping 0
      foreach edit $edits {
        if {[lindex $edit 0] eq "drop" && $pin eq [lindex $edit 1]} {
          set dropping 1
          set depth 0
          incr changed
        }
      }
    }
    if {$dropping} {
      incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
      if {$depth <= 0} {
        set dropping 0
      }
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set timing_type ""
    }
    regexp {timing_type : (\w+);} $line -> timing_type
    set tables {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(}
    if {![regexp $tables $line -> table] && [regexp {^\s*\}} $line]} {
      set table ""
    }
    if {$table in {cell_rise cell_fall rise_constraint fall_constraint} && [regexp {values\(|^\s*"} $line]} {
      foreach edit $edits {
        lassign $edit word type pattern amount
        if {$word eq "shift" && $type eq $timing_type && [string match $pattern $pin]} {
          set line [shift_values $line $amount]
          incr changed
        }
      }
    }
    puts $output $line
  }
  close $output
  if {[llength $edits] > 0 && $changed == 0} {
    error "unit check: the case changes nothing in $source"
  }
}

if {[llength $edits] > 0} {
  edit_view $unit_lib $report_dir/yuma_plu_case.lib $edits
  set unit_lib $report_dir/yuma_plu_case.lib
}

read_lef $::env(TECH_LEF)
read_lef $::env(UNIT_LEF)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $unit_lib

# The LEF and the Liberty view must name the same signal pins.
set master [[ord::get_db] findMaster yuma_plu]
if {$master eq "NULL"} {
  refuse "the unit's LEF has no macro yuma_plu"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_cell [get_lib_cells -quiet */yuma_plu]
if {[llength $lib_cell] != 1} {
  refuse "[llength $lib_cell] Liberty cells named yuma_plu, not one"
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $name]} {
    refuse "pin $name is in the LEF, not in the Liberty view"
  }
  if {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
    refuse "pin $name is [dict get $lef_pins $name] in the LEF, [dict get $lib_pins $name] in the Liberty view"
  }
}
foreach name [lsort [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $name]} {
    refuse "pin $name is in the Liberty view, not in the LEF"
  }
}

# parent netlist
# Each port of the parent drives or takes one pin of the unit, bus by bus.
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
    set top [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $top]
  } else {
    dict set buses $name [list $direction ""]
  }
}
set netlist [open $report_dir/yuma_plu_parent.v w]
puts $netlist "module yuma_plu_parent ([join [lsort [dict keys $buses]] {, }]);"
foreach name [lsort [dict keys $buses]] {
  lassign [dict get $buses $name] direction top
  puts $netlist "  $direction [expr {$top eq "" ? "" : "\[$top:0\] "}]$name;"
}
set connections [lmap name [lsort [dict keys $buses]] {format ".%s(%s)" $name $name}]
puts $netlist "  yuma_plu u_unit ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $report_dir/yuma_plu_parent.v
link_design yuma_plu_parent

# reference arrivals of the flat run at this corner
set flat_dir $::env(FLAT_DIR)
foreach row [read_csv $flat_dir/reference.csv] {
  dict set reference [dict get $row clock] early [dict get $row early_ps]
  dict set reference [dict get $row clock] late [dict get $row late_ps]
}
proc reference_arrival {clock side} {
  return [dict get $::reference $clock $side]
}
read_sdc $::env(PARENT_SDC)
set faults [period_faults]
if {[llength $faults] > 0} {
  refuse [join $faults ", "]
}

# tolerance
# A view that counted the clock port's driver into its arcs would read
# optimistic by the clock's arrival at the unit's pin, which is what an ideal
# clock here would leave out. Right views differ from the flat run by far less,
# through the drivers' lumped against routed loads and the tables' steps, and
# by the flat run's reconvergence credit, which only makes them pessimistic.
# The tolerance lies between the two.
set tolerance 5.0

proc clock_arrival {pin side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    set arrival [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  if {$arrival eq ""} {
    refuse "no clock arrives at $pin"
  }
  return $arrival
}
set pin_arrival [clock_arrival u_unit/clk $path_delay]
puts $compare [format "     %-4s %-5s clock at the unit's pin %.1f ps, tolerance %.1f ps" \
  $corner $check_name $pin_arrival $tolerance]

# comparison
set flat_rows [read_csv $flat_dir/groups.csv]
set failed 0
foreach {group direction patterns} $port_groups {
  set flat_row ""
  foreach row $flat_rows {
    if {[dict get $row group] eq $group} {
      set flat_row $row
    }
  }
  if {$flat_row eq ""} {
    refuse "the flat run gave no slack for the $group ports"
  }
  set flat_slack [dict get $flat_row slack_ps]
  set end [worst_path $direction [group_ports $direction $patterns]]
  if {$end eq ""} {
    puts $compare [format "FAIL %-4s %-5s %-9s no timed path through the model, flat %+.1f ps" \
      $corner $check_name $group $flat_slack]
    incr failed
    continue
  }
  set slack [sta::time_sta_ui [$end slack]]
  set optimism [expr {$slack - $flat_slack}]
  set verdict [expr {$optimism > $tolerance ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set line [format "%-4s %-5s %-9s model %+7.1f ps  flat %+7.1f ps  model - flat %+6.1f ps  flat CRPR %5.1f ps" \
    $corner $check_name $group $slack $flat_slack $optimism [expr {abs([dict get $flat_row crpr_ps])}]]
  puts $compare [expr {$verdict eq "FAIL" ? "FAIL $line" : "     $line  pass"}]
}
report_checks -path_delay $path_delay -group_path_count 8 -format full_clock_expanded -digits 1 \
  > $report_dir/ports.rpt
close $compare
file rename -force $report_dir/compare.txt.part $report_dir/compare.txt
if {$failed > 0} {
  exit 1
}
