foreach name {LIBS SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC FLAT_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
}
foreach file [concat $::env(LIBS) $::env(SLICE_NETLIST) $::env(TOP_NETLIST) \
    $::env(SLICE_SPEF) $::env(TOP_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "flat: cannot read $file"
  }
}
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
  error "flat: FLAT_CLOCKS is $::env(FLAT_CLOCKS), not propagated or ideal"
}

# both levels as one design
foreach lib $::env(LIBS) {
  read_liberty $lib
}
# The hand-off netlist holds both levels in one file.
read_verilog $::env(SLICE_NETLIST)
if {$::env(TOP_NETLIST) ne $::env(SLICE_NETLIST)} {
  read_verilog $::env(TOP_NETLIST)
}
link_design yuma_plu

# The slice's abstract must not stand in for its netlist, or the flat run
# would time the model again.
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == plu_slice" u_slice*] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "flat: [llength $slices] slice instances linked, not 8"
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    error "flat: $slice is linked as a library cell, not as the slice netlist"
  }
}

# parasitics of each level
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# register clock pins and the pin that drives each
proc clock_driver {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set driver ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [[$edge from] pin]
    }
  }
  $edges finish
  return $driver
}

# A tree is taken as built when no register clock pin hangs on a port.
set tree_built 1
foreach pin [all_registers -edge_triggered -clock_pins] {
  set driver [clock_driver $pin]
  if {$driver eq "" || [$driver is_top_level_port]} {
    set tree_built 0
    puts "flat: [get_full_name $pin] is driven by [expr {$driver eq "" ? "nothing" : [get_full_name $driver]}], no clock tree"
    break
  }
}
if {$::env(FLAT_CLOCKS) eq "propagated" && !$tree_built} {
  error "flat: clocks are to be propagated, but the clock tree is not built"
}
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]

read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The slices' SRAMs have a typical view only. Their derate is set by the
# slice's own constraints, which the flat run does not read, so it is
# repeated here.
set srams [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# annotation
# Drivers without parasitics are accepted only where no wire is timed: an
# open output, a constant under case analysis, or an ideal clock net.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      continue
    }
    set pin [sta::get_port_pin $port]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] == 0} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {!$::clock_tree_built && [sta::is_clock $pin]} {
    continue
  }
  if {$unannotated < 10} {
    puts "flat: no parasitics on the net driven by $name"
  }
  incr unannotated
}
if {$unannotated > 0} {
  error "flat: $unannotated timed nets have no parasitics"
}

# Clock latency of each rising-edge register, early and late, from the
# clock's source. Macros and clock gates are left out, as they are no
# sinks of the tree.
proc clock_latencies {clock} {
  set clock [get_clocks $clock]
  set name [get_name $clock]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set found {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> tag_clock] && $tag_clock eq $name} {
          dict lappend times $side [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
        }
      }
      $paths finish
    }
    if {[dict exists $times min] && [dict exists $times max]} {
      dict set found [get_full_name $pin] \
        [list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]]
    }
  }
  return $found
}

# the middle of early and late, which the derates leave at the nominal value
proc nominal {latency} {
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

proc mean_latency {latencies pattern} {
  set sum 0.0
  set count 0
  dict for {pin latency} $latencies {
    if {[string match $pattern $pin]} {
      set sum [expr {$sum + [nominal $latency]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
