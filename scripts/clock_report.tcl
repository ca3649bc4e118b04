source [file join [file dirname [info script]] flat_open.tcl]

if {!$::clock_tree_built} {
  error "clock report: clocks are ideal, so there is no insertion delay to measure"
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set corner $::env(CORNER)

# Registers behind the AXI clock gate see clk as well as axi_clk, so they
# are taken out of the main set and judged against their own limit.
set gated [clock_latencies axi_clk]
set main {}
dict for {pin latency} [clock_latencies clk] {
  if {![dict exists $gated $pin]} {
    dict set main $pin $latency
  }
}
if {![dict size $main] || ![dict size $gated]} {
  error "clock report: [dict size $main] registers on clk and [dict size $gated] on axi_clk"
}

# latency groups: each slice and the top's own registers
proc group_of {pin} {
  if {[regexp {^(u_slice[0-7])/} $pin -> slice]} {
    return $slice
  }
  return top
}

proc spread {latencies} {
  set values [lmap {pin latency} $latencies {nominal $latency}]
  set late [lmap {pin latency} $latencies {lindex $latency 1}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$late]]
}

proc worst_pin {latencies} {
  set worst ""
  dict for {pin latency} $latencies {
    if {$worst eq "" || [nominal $latency] > [nominal [dict get $latencies $worst]]} {
      set worst $pin
    }
  }
  return $worst
}

set file [open $report_dir/clock.txt w]
puts $file [format "%-10s %-9s %6s %8s %8s %8s %8s %8s" \
  corner group sinks min mean max spread late]
set groups {}
dict for {pin latency} $main {
  dict set groups [group_of $pin] $pin $latency
}
foreach group [lsort -dictionary [dict keys $groups]] {
  puts $file [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $group \
    {*}[spread [dict get $groups $group]]]
}
puts $file [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner "clk" {*}[spread $main]]
puts $file [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner "axi_clk" {*}[spread $gated]]

# limits
# Insertion is the nominal latency, midway between the early and late
# derated arrivals, as are the skew figures.
set insertion_limit 595.0
set gated_insertion_limit 715.0
set skew_limit 100.0
set main_spread [spread $main]
set gated_spread [spread $gated]
set main_max [lindex $main_spread 3]
set main_skew [lindex $main_spread 4]
set gated_max [lindex $gated_spread 3]
set gated_skew [lindex $gated_spread 4]
set faults {}
if {$main_max > $insertion_limit} {
  lappend faults [format "insertion %.1f ps at %s, over %.0f" $main_max [worst_pin $main] $insertion_limit]
}
if {$gated_max > $gated_insertion_limit} {
  lappend faults [format "insertion %.1f ps at %s, over %.0f" $gated_max [worst_pin $gated] $gated_insertion_limit]
}
if {$main_skew > $skew_limit} {
  lappend faults [format "skew on clk %.1f ps, over %.0f" $main_skew $skew_limit]
}
if {$gated_skew > $skew_limit} {
  lappend faults [format "skew on axi_clk %.1f ps, over %.0f" $gated_skew $skew_limit]
}
set status [expr {[llength $faults] ? "FAIL" : "pass"}]
puts $file [format "%-10s insertion %.1f ps (limit %.0f), through the AXI gate %.1f ps (limit %.0f), skew %.1f ps and %.1f ps (limit %.0f): %s" \
  $corner $main_max $insertion_limit $gated_max $gated_insertion_limit $main_skew $gated_skew $skew_limit $status]
foreach fault $faults {
  puts $file "$corner $fault"
}
close $file
puts [exec cat $report_dir/clock.txt]

# pairwise skew with derates and reconvergence, for comparison
report_clock_skew -digits 1
report_clock_latency -digits 1

if {[llength $faults]} {
  exit 1
}
