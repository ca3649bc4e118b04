source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yuma_plu/settings.tcl
source $::env(ECO_SCRIPTS)/settings.tcl

read_db $::env(RESULTS_DIR)/eco_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaves of clk
# A leaf is a buffer that drives flop clock pins and is reached from the clk
# port through buffers alone. Leaves of the divider's gated clock are left out,
# and so is a leaf that also feeds a clock gate, since a new load there would
# move every flop behind the gate.
proc reaches_clock_port {inst} {
  while {[is_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || ![is_clock_net [[$inst findITerm Y] getNet]]} {
    continue
  }
  set sinks 0
  set gates 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      incr sinks
    }
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$sinks > 0 && $gates == 0 && [reaches_clock_port $inst]} {
    set load($inst) $sinks
    lappend leaves $inst
  }
}
puts "clock: [llength $leaves] leaves of clk"

# existing leaves with room
set flops {}
foreach inst [new_cells] {
  if {[is_register $inst]} {
    lappend flops $inst
  }
}
set pairs {}
foreach flop $flops {
  foreach leaf $leaves {
    set gap [distance [inst_center $flop] [inst_center $leaf]]
    if {$gap <= $leaf_reach * $dbu} {
      lappend pairs [list $gap $flop $leaf]
    }
  }
}
set joined {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap flop leaf
  if {[info exists leaf_of($flop)] || $load($leaf) >= $clock_cluster_size} {
    continue
  }
  set net [[$leaf findITerm Y] getNet]
  [$flop findITerm CLK] connect $net
  touch_net $net
  incr load($leaf)
  set leaf_of($flop) $leaf
  lappend joined $leaf
}
foreach leaf [lsort -unique $joined] {
  puts "clock: leaf [$leaf getName] drives $load($leaf) sinks"
}

# one new leaf buffer for the rest
set rest {}
foreach flop $flops {
  if {![info exists leaf_of($flop)]} {
    lappend rest $flop
  }
}
if {[llength $rest] > $clock_cluster_size} {
  error "[llength $rest] new flops find no leaf, over one leaf's $clock_cluster_size sinks"
}
if {[llength $rest] > 0} {
  set sum_x 0
  set sum_y 0
  foreach flop $rest {
    lassign [inst_center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center [list [expr {$sum_x / [llength $rest]}] [expr {$sum_y / [llength $rest]}]]
  set sibling ""
  foreach leaf $leaves {
    set gap [distance [inst_center $leaf] $center]
    if {$sibling eq "" || $gap < $sibling_gap} {
      set sibling $leaf
      set sibling_gap $gap
    }
  }
  set buffer [odb::dbInst_create $block [$sibling getMaster] ${cell_prefix}clock_leaf]
  set input [[$sibling findITerm A] getNet]
  [$buffer findITerm A] connect $input
  touch_net $input
  set output [odb::dbNet_create $block ${cell_prefix}clock_leaf_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach flop $rest {
    [$flop findITerm CLK] connect $output
  }
  if {[$sibling getRegion] ne "NULL"} {
    [$sibling getRegion] addInst $buffer
  }
  $buffer setLocation {*}$center
  $buffer setPlacementStatus PLACED
  legalize_new_cells
  puts "clock: new leaf [$buffer getName] beside [$sibling getName] drives [llength $rest] sinks"
}

save_stage eco_3_clock
