source [file join [file dirname [info script]] flat_open.tcl]

if {!$::clock_tree_built} {
  error "eco clocks: clocks are ideal, so there is no insertion delay to measure"
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set corner $::env(CORNER)

# Names are compared without the escapes that the netlist and the timer add.
proc plain {name} {
  return [string map {\\ ""} $name]
}

# new flops of the ECO
set file [open $::env(NEW_FLOPS)]
set listed {}
foreach line [split [read $file] \n] {
  set name [plain [string trim $line]]
  if {$name ne ""} {
    lappend listed $name
  }
}
close $file

# bad cases
# 'name N' adds a flop to the list, and 'latency K PS' gives the clock pin of
# the K-th listed flop an ideal latency of PS, as a tree that reaches it late.
set late {}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  set file [open $::env(CASE)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    switch -- [lindex $line 0] {
      name {lappend listed [plain [lindex $line 1]]}
      latency {lappend late [lindex $line 1] [lindex $line 2]}
      default {error "eco clocks: $::env(CASE): '$line' not understood"}
    }
  }
  close $file
}
if {![llength $listed]} {
  error "eco clocks: $::env(NEW_FLOPS) lists no flop"
}

# register clock pins by instance
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [plain [get_full_name [$pin instance]]] $pin
}
foreach {position value} $late {
  set name [lindex $listed [expr {$position - 1}]]
  if {![dict exists $clock_pins $name]} {
    error "eco clocks: the case names flop $position, which is not listed or not found"
  }
  set_clock_latency $value [dict get $clock_pins $name]
}

# Registers behind the AXI clock gate see clk as well as axi_clk, so they
# are judged on axi_clk against the divider's own insertion limit.
set gated {}
dict for {pin latency} [clock_latencies axi_clk] {
  dict set gated [plain $pin] $latency
}
set main {}
dict for {pin latency} [clock_latencies clk] {
  if {![dict exists $gated [plain $pin]]} {
    dict set main [plain $pin] $latency
  }
}
if {![dict size $main] || ![dict size $gated]} {
  error "eco clocks: [dict size $main] registers on clk and [dict size $gated] on axi_clk"
}

# leaves of the new flops, and every register on them
set faults {}
set leaves {}
set new {}
foreach name $listed {
  if {![dict exists $clock_pins $name]} {
    lappend faults "$name is no register of the netlist"
    continue
  }
  set pin [dict get $clock_pins $name]
  set net [get_nets -of_objects $pin]
  set pin_name [plain [get_full_name $pin]]
  if {![dict exists $main $pin_name] && ![dict exists $gated $pin_name]} {
    lappend faults "$name has no clock arrival on clk or axi_clk"
    continue
  }
  dict set new $pin_name 1
  dict lappend leaves [get_full_name $net] $name
}
set group {}
set rows {}
dict for {leaf names} $leaves {
  set sinks {}
  foreach load [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    set name [plain [get_full_name $load]]
    if {[dict exists $main $name] || [dict exists $gated $name]} {
      lappend sinks $name
      dict set group $name 1
    }
  }
  set driver [clock_driver [lindex [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] 0]]
  lappend rows [list $leaf [expr {$driver eq "" ? "none" : [get_full_name $driver]}] $sinks [llength $names]]
}

proc on_clock {names latencies} {
  set found {}
  foreach name $names {
    if {[dict exists $latencies $name]} {
      lappend found $name
    }
  }
  return $found
}

proc figures {names latencies} {
  set values [lmap name $names {nominal [dict get $latencies $name]}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set file [open $report_dir/eco_clock.txt w]
foreach row $rows {
  lassign $row leaf driver sinks count
  foreach {clock latencies} [list clk $main axi_clk $gated] {
    set names [on_clock $sinks $latencies]
    if {[llength $names]} {
      lassign [figures $names $latencies] low high
      puts $file [format "%-6s %-8s leaf %-36s driver %-32s %3d registers, %2d new, %7.1f to %7.1f ps" \
        $corner $clock $leaf $driver [llength $names] $count $low $high]
    }
  }
}

# Insertion is the nominal latency, as in the whole clock report. Skew is
# the largest difference between a register of the group and any register
# on the same clock in the slices and the top.
set limits {clk 595.0 axi_clk 715.0}
set skew_limit 100.0
foreach {clock latencies} [list clk $main axi_clk $gated] {
  set names [on_clock [dict keys $group] $latencies]
  if {![llength $names]} {
    continue
  }
  lassign [figures $names $latencies] low high
  lassign [figures [dict keys $latencies] $latencies] all_low all_high
  set skew [expr {max($high - $all_low, $all_high - $low)}]
  set limit [dict get $limits $clock]
  set status pass
  if {$high > $limit} {
    lappend faults [format "insertion %.1f ps on %s, over %.0f" $high $clock $limit]
    set status FAIL
  }
  if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps on %s against the other registers, over %.0f" $skew $clock $skew_limit]
    set status FAIL
  }
  puts $file [format "%-6s %-8s %d registers on the leaves of the new flops: insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f): %s" \
    $corner $clock [llength $names] $low $high $limit $skew $skew_limit $status]
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  lappend faults "$::env(NEW_FLOPS) names a flop twice"
}
set found [llength [dict keys $new]]
puts $file [format "%-6s %d of %d new flops found on %d leaves: %s" $corner $found [llength $listed] \
  [dict size $leaves] [expr {[llength $faults] ? "FAIL" : "pass"}]]
foreach fault $faults {
  puts $file "$corner FAIL $fault"
}
close $file
puts [exec cat $report_dir/eco_clock.txt]

# latency of each register of the group
set file [open $report_dir/eco_registers.csv w]
puts $file "corner,register,clock,new,early_ps,late_ps,nominal_ps"
foreach name [lsort -dictionary [dict keys $group]] {
  set clock [expr {[dict exists $main $name] ? "clk" : "axi_clk"}]
  set latency [dict get [expr {$clock eq "clk" ? $main : $gated}] $name]
  puts $file [format "%s,%s,%s,%d,%.1f,%.1f,%.1f" $corner $name $clock [dict exists $new $name] \
    {*}$latency [nominal $latency]]
}
close $file

if {[llength $faults]} {
  exit 1
}
