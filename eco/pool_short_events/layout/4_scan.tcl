source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl
source $::env(ECO_SCRIPTS)/settings.tcl

read_db $::env(RESULTS_DIR)/eco_3_clock.odb
set block [ord::get_db_block]

# The new flops go into the top chain after the nearest old flop on clk, in
# nearest-neighbour order, and hand on to what that flop fed.
set flops {}
set sum_x 0
set sum_y 0
foreach inst [new_cells] {
  if {[is_register $inst]} {
    lappend flops $inst
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
}
set center [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]

proc on_clock_port {flop} {
  set driver [driver_iterm [[$flop findITerm CLK] getNet]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_iterm $net]
  }
  return 0
}

set before ""
foreach inst [$block getInsts] {
  if {![is_start_cell $inst] || ![string match SDF* [[$inst getMaster] getName]] || ![on_clock_port $inst]} {
    continue
  }
  set gap [distance [inst_center $inst] $center]
  if {$before eq "" || $gap < $before_gap} {
    set before $inst
    set before_gap $gap
  }
}

# the scan input or scan_out port that the chosen flop feeds, through buffers
proc next_in_chain {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list pin $iterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set found [next_in_chain [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
lassign [next_in_chain [[$before findITerm QN] getNet]] kind sink sink_net
if {$kind eq ""} {
  error "no chain continues after [$before getName]"
}

set order {}
set here [inst_center $before]
set left $flops
while {[llength $left] > 0} {
  set best ""
  foreach flop $left {
    set gap [distance [inst_center $flop] $here]
    if {$best eq "" || $gap < $best_gap} {
      set best $flop
      set best_gap $gap
    }
  }
  lappend order $best
  set here [inst_center $best]
  set left [lsearch -all -inline -not -exact $left $best]
}

set net $sink_net
foreach flop $order {
  [$flop findITerm SI] connect $net
  touch_net $net
  set net [[$flop findITerm QN] getNet]
}
$sink disconnect
$sink connect $net
touch_net $sink_net
touch_net $net
# scan enable
# The new flops get a buffer of their own beside them, fed from the input of
# the buffer that drives the chosen flop's scan enable, so that no old net
# gains 37 loads.
set enable_driver [[driver_iterm [[$before findITerm SE] getNet]] getInst]
if {![is_buffer $enable_driver]} {
  error "the scan enable of [$before getName] comes from no buffer"
}
set enable_buffer [odb::dbInst_create $block [$enable_driver getMaster] ${cell_prefix}scan_enable]
set input [[$enable_driver findITerm A] getNet]
[$enable_buffer findITerm A] connect $input
touch_net $input
set enable [odb::dbNet_create $block ${cell_prefix}scan_enable_net]
[$enable_buffer findITerm Y] connect $enable
foreach flop $order {
  [$flop findITerm SE] connect $enable
}
[$block findRegion port_block] addInst $enable_buffer
$enable_buffer setLocation {*}$center
$enable_buffer setPlacementStatus PLACED
legalize_new_cells

puts "scan: [llength $order] flops after [$before getName], before [expr {$kind eq "port" ? [$sink getName] : [[$sink getInst] getName]}]"

save_stage eco_4_scan
