source [file join [file dirname [info script]] flat_open.tcl]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set mode $::env(MODE)
set corner $::env(CORNER)

# Unconstrained endpoints are left to the constraint checks of each level,
# since inputs without loads (the low AXI address bits) count among them.
if {![check_setup -verbose -no_clock -generated_clocks]} {
  error "flat: registers without a clock"
}

# clock arrival at each slice's registers, and the late arrival at each
# register of the top, which launches the inputs of the slices
set slice_mean {}
set launch_latency {}
if {$::clock_tree_built} {
  set latencies [clock_latencies clk]
  dict for {pin latency} $latencies {
    dict set launch_latency [file dirname $pin] [lindex $latency 1]
  }
}
foreach slice $slices {
  dict set slice_mean $slice [expr {$::clock_tree_built ? [mean_latency $latencies $slice/*] : 0.0}]
}

# worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# totals
proc violations {side} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end slack] < 0} {
      incr count
    }
  }
  return $count
}

set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set violating [expr {[violations max] + [violations min]}]
if {abs($setup_worst) > 1e6 || abs($hold_worst) > 1e6} {
  error "flat: no constrained path found"
}

# link paths
# For every slice pin the worst late path is split at the slice boundary.
# The outside part is what the pin's budget must cover, counted from the
# mean clock arrival at that slice: for an input the launch clock offset,
# the top register's clock to output and the top path up to the first pin
# inside the slice, for an output the top path from the last pin inside,
# the top register's setup and the capture clock offset. The inside part
# is the rest of the cycle that the path uses.
proc split_path {end slice direction} {
  global slice_mean launch_latency
  set points [$end points]
  set inside {}
  foreach point $points {
    if {[string match $slice/* [get_full_name [$point pin]]]} {
      lappend inside $point
    }
  }
  set mean [dict get $slice_mean $slice]
  set end_arrival [sta::time_sta_ui [[lindex $points end] arrival]]
  if {$direction eq "in"} {
    set start_pin [get_full_name [[lindex $points 0] pin]]
    set launch 0.0
    if {[dict exists $launch_latency [file dirname $start_pin]]} {
      set launch [dict get $launch_latency [file dirname $start_pin]]
    }
    set start [sta::time_sta_ui [[lindex $points 0] arrival]]
    set first [sta::time_sta_ui [[lindex $inside 0] arrival]]
    set offset [expr {$launch - $mean}]
    set register [expr {$start - $launch}]
    set top [expr {$first - $start}]
    set inside_time [expr {$end_arrival - $first + [sta::time_sta_ui [$end margin]] + $mean \
      - [sta::time_sta_ui [$end target_clk_delay]] - [sta::time_sta_ui [$end check_crpr]]}]
  } else {
    set last [sta::time_sta_ui [[lindex $inside end] arrival]]
    set offset [expr {$mean - [sta::time_sta_ui [$end target_clk_delay]] \
      - [sta::time_sta_ui [$end check_crpr]]}]
    set register [sta::time_sta_ui [$end margin]]
    set top [expr {$end_arrival - $last}]
    set inside_time [expr {$last - $mean}]
  }
  return [list [expr {$offset + $register + $top}] $inside_time $top $register $offset]
}

# A search frees the paths of the one before, so each path is read at once.
proc link_row {slice group pins direction} {
  global mode corner
  set worst ""
  set outside_max ""
  foreach pin $pins {
    set end [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    if {$end eq ""} {
      error "flat: no timed path through [get_full_name $pin]"
    }
    set split [split_path $end $slice $direction]
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set points [$end points]
      set worst [list $slack [get_full_name [[lindex $points 0] pin]] \
        [get_full_name [[lindex $points end] pin]]]
    }
    if {$outside_max eq "" || [lindex $split 0] > [lindex $outside_max 0]} {
      set outside_max $split
    }
    if {![info exists inside_max] || [lindex $split 1] > $inside_max} {
      set inside_max [lindex $split 1]
    }
  }
  set hold [lindex [find_timing_paths -through $pins -path_delay min -group_path_count 1] 0]
  if {$hold eq ""} {
    error "flat: no timed hold path through $slice $group"
  }
  lassign $worst slack startpoint endpoint
  lassign $outside_max outside
  lassign [lrange $outside_max 2 end] top register offset
  return [list $mode $corner link $group [string range $slice 7 end] "" \
    [format %.1f $slack] [format %.1f [sta::time_sta_ui [$hold slack]]] \
    [format %.1f $outside] [format %.1f $inside_max] [format %.1f $top] \
    [format %.1f $register] [format %.1f $offset] $startpoint $endpoint]
}

proc segment_row {kind slice port args} {
  global mode corner
  set slacks {}
  foreach side {max min} {
    set end [lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1] 0]
    if {$end eq ""} {
      error "flat: no timed path for $kind slice $slice port $port"
    }
    lappend slacks [format %.1f [sta::time_sta_ui [$end slack]]]
    if {$side eq "max"} {
      set points [$end points]
      set ends [list [get_full_name [[lindex $points 0] pin]] [get_full_name [[lindex $points end] pin]]]
    }
  }
  return [list $mode $corner $kind "" $slice $port {*}$slacks "" "" "" "" "" {*}$ends]
}

set rows {}
set link_groups {
  req {req_valid req_data*} in
  wake_credit wake_credit in
  rst_n rst_n in
  wake {wake_valid wake_data*} out
  req_credit req_credit out
  evt evt_* out
}
foreach slice $slices {
  foreach {group patterns direction} $link_groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins $slice/$pattern]
    }
    lappend rows [link_row $slice $group $pins $direction]
  }
}

# stations in the port block, found by their register names
# The link and wake output arrays are packed, 36 and 24 bits an entry.
set skid {}
set link {}
set buffer {}
set output {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_port([0-9])\.(head|spare)} $name -> port]} {
    dict lappend skid $port $cell
  } elseif {[regexp {^u_req_xbar\.link_data\[([0-9]+)\]} $name -> bit]} {
    dict lappend link [expr {$bit / 36}] $cell
  } elseif {[regexp {^u_req_xbar\.link_valid\[([0-9])\]} $name -> slice]} {
    dict lappend link $slice $cell
  } elseif {[regexp {^u_wake_xbar\.g_slice\[([0-9])\]\.} $name -> slice]} {
    dict lappend buffer $slice $cell
  } elseif {[regexp {^u_wake_xbar\.wake_data\[([0-9]+)\]} $name -> bit]} {
    dict lappend output [expr {$bit / 24}] $cell
  } elseif {[regexp {^u_wake_xbar\.wake_valid\[([0-9])\]} $name -> core]} {
    dict lappend output $core $cell
  }
}
foreach {name found expected} [list skid $skid 4 link $link 8 buffer $buffer 8 output $output 4] {
  if {[dict size $found] != $expected} {
    error "flat: [dict size $found] groups of $name registers found, not $expected"
  }
}

for {set port 0} {$port < 4} {incr port} {
  lappend rows [segment_row core_request "" $port \
    -from [get_ports [list req${port}_valid req${port}_data*]]]
  lappend rows [segment_row core_ready "" $port -to [get_ports req${port}_ready]]
  lappend rows [segment_row core_wake "" $port \
    -to [get_ports [list wake${port}_valid wake${port}_data*]]]
  for {set slice 0} {$slice < 8} {incr slice} {
    lappend rows [segment_row request_crossbar $slice $port \
      -from [dict get $skid $port] -to [dict get $link $slice]]
    lappend rows [segment_row wake_crossbar $slice $port \
      -from [dict get $buffer $slice] -to [dict get $output $port]]
  }
}

# scan enable, free in the shift mode alone
if {$mode eq "shift"} {
  set row [segment_row scan_enable "" "" -from [get_ports scan_en]]
  lappend rows $row
  set endpoints [llength [find_timing_paths -from [get_ports scan_en] -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 1]]
  set file [open $report_dir/scan_enable.txt w]
  puts $file [format "%-6s %-6s scan_en to %d endpoints: setup %.1f ps, hold %.1f ps" \
    $mode $corner $endpoints [lindex $row 6] [lindex $row 7]]
  close $file
}

set file [open $report_dir/paths.csv w]
puts $file "mode,corner,kind,group,slice,port,setup_ps,hold_ps,outside_ps,inside_ps,top_path_ps,register_ps,clock_offset_ps,startpoint,endpoint"
foreach row $rows {
  puts $file [join $row ,]
}
close $file

# clock arrival used for the budgets
set file [open $report_dir/slice_clock.csv w]
puts $file "mode,corner,slice,mean_latency_ps"
foreach slice $slices {
  puts $file "$mode,$corner,$slice,[format %.1f [dict get $slice_mean $slice]]"
}
close $file

# summary
set failed [expr {$setup_worst < 0 || $hold_worst < 0}]
set status [expr {$failed ? "FAIL" : "pass"}]
if {!$::clock_tree_built} {
  append status " (ideal clocks)"
}
set line [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f %6d  %s" $mode $corner \
  $setup_worst $setup_total $hold_worst $hold_total $violating $status]
set file [open $report_dir/summary.txt w]
puts $file $line
close $file
puts $line
if {$failed} {
  exit 1
}
