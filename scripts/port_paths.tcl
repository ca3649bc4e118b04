source [file join [file dirname [info script]] flat_open.tcl]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set corner $::env(CORNER)
set side [expr {$corner eq "slow" ? "max" : "min"}]

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set srams [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# mean arrival of all registers and of the port block's, without derates
set latencies [clock_latencies clk]
set all_mean [mean_latency $latencies *]
set port_mean [mean_latency $latencies u_port*]

# worst path of each request port, and the capture register's own arrival
set file [open $report_dir/ports.txt w]
puts $file [format "mean clock arrival, all registers %.1f ps, port registers %.1f ps" $all_mean $port_mean]
foreach port {0 1 2 3} {
  set inputs [get_ports "req${port}_valid req${port}_data*"]
  set path [lindex [find_timing_paths -path_delay $side -from $inputs] 0]
  set capture [get_full_name [$path pin]]
  set clock_pin "[file dirname $capture]/CLK"
  if {[dict exists $latencies $clock_pin]} {
    set arrival [nominal [dict get $latencies $clock_pin]]
  } else {
    set arrival [nominal [dict get $latencies [string map {\\ {}} $clock_pin]]]
  }
  puts $file [format "port %d: slack %.1f ps at %s, capture clock %.1f ps, %+.1f ps from the mean" \
    $port [expr {[sta::time_sta_ui [$path slack]]}] $capture $arrival [expr {$arrival - $all_mean}]]
}
close $file

foreach port {0 1 2 3} {
  report_checks -path_delay $side -from [get_ports "req${port}_valid req${port}_data*"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_dir/ports.rpt
}
puts [exec cat $report_dir/ports.txt]
