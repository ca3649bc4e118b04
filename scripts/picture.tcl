foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set view $::env(IMAGE_VIEW)

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    return $net
  }
  return ""
}

# A net and the nets of the buffers in line with it, followed upstream from a
# load or downstream from a driver.
proc buffer_chain {net direction} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    if {$direction eq "up" && [$iterm isOutputSignal]} {
      set side isInputSignal
    } elseif {$direction eq "down" && [$iterm isInputSignal]} {
      set side isOutputSignal
    } else {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other $side] && [set next [signal_net $other]] ne ""} {
        lappend nets {*}[buffer_chain $next $direction]
      }
    }
  }
  return $nets
}

# a text chunk after the header, saying what drew the picture
proc note_generator {path text} {
  set file [open $path rb]
  set png [read $file]
  close $file
  set data "Comment\0$text"
  set chunk [binary format I [string length $data]]tEXt$data[binary format I [zlib crc32 tEXt$data]]
  set file [open $path wb]
  puts -nonewline $file [string range $png 0 32]$chunk[string range $png 33 end]
  close $file
}

proc highlight_nets {nets group} {
  foreach net $nets {
    gui::highlight_net [$net getName] $group
  }
}

proc highlight_insts {insts group} {
  foreach inst $insts {
    gui::highlight_inst [$inst getName] $group
  }
}

# The north half of the northeast slice has nothing routed over it, so the
# legend goes there, one line every 22 pixels.
proc legend {entries} {
  global block macros dbu
  set corner [lindex $macros 0]
  foreach macro $macros {
    set box [$macro getBBox]
    set best [$corner getBBox]
    if {[$box xMax] + [$box yMax] > [$best xMax] + [$best yMax]} {
      set corner $macro
    }
  }
  set box [$corner getBBox]
  set die [$block getDieArea]
  set step [expr {22 * ([$die xMax] - [$die xMin]) / $dbu / $::env(IMAGE_WIDTH)}]
  set x [expr {[$box xMin] / $dbu + $step}]
  set y [expr {[$box yMax] / $dbu - $step}]
  foreach {text color} $entries {
    add_label -position [list $x $y] -anchor "left center" -color $color $text
    set y [expr {$y - $step}]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "no macros in [$block getName]"
}

# spare groups of the base
set spare_gates {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend spare_flops $inst
    } else {
      lappend spare_gates $inst
    }
  }
}
if {[string match *spares $view] && [llength $spare_flops] == 0} {
  error "no spare cells in [$block getName]"
}

# links and clock trunk
if {$view ni {slice slice_spares}} {
  set request {}
  set wake {}
  set clock {}
  foreach slice $macros {
    foreach iterm [$slice getITerms] {
      if {[set net [signal_net $iterm]] eq ""} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set direction [expr {[$iterm isInputSignal] ? "up" : "down"}]
      if {[string match req_* $pin]} {
        lappend request {*}[buffer_chain $net $direction]
      } elseif {[string match wake_* $pin]} {
        lappend wake {*}[buffer_chain $net $direction]
      } elseif {$pin eq "clk"} {
        lappend clock {*}[buffer_chain $net $direction]
      }
    }
  }
  set request [lsort -unique $request]
  set wake [lsort -unique $wake]
  set clock [lsort -unique $clock]
  set region [$block findRegion port_block]
  if {[llength $request] == 0 || [llength $wake] == 0 || [llength $clock] == 0
      || $region eq "NULL"} {
    error "links, clock trunk or port block missing in [$block getName]"
  }

  # Repeaters are the link buffers that stand outside the port block.
  set port_block [lindex [$region getBoundaries] 0]
  set repeaters {}
  foreach net [concat $request $wake] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[$inst getBBox] xMin] >= [$port_block xMax]} {
        lappend repeaters $inst
      }
    }
  }
  set repeaters [lsort -unique $repeaters]

  set trunk_buffers {}
  foreach net $clock {
    foreach iterm [$net getITerms] {
      if {[is_buffer [$iterm getInst]]} {
        lappend trunk_buffers [$iterm getInst]
      }
    }
  }

  set port_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [[$inst getBBox] xMax] <= [$port_block xMax]} {
      lappend port_cells $inst
    }
  }

  puts "request link nets [llength $request], wake link nets [llength $wake],\
    clock trunk nets [llength $clock], repeaters [llength $repeaters],\
    port block cells [llength $port_cells]"
  if {[llength $repeaters] == 0 || [llength $port_cells] == 0} {
    error "repeaters or port block cells missing in [$block getName]"
  }
}

set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu - 2}] [expr {[$die yMin] / $dbu - 2}] \
  [expr {[$die xMax] / $dbu + 2}] [expr {[$die yMax] / $dbu + 2}]]

# the port block alone, where the top's spare groups stand
if {$view eq "top_spares"} {
  set area [list [expr {[$die xMin] / $dbu - 1}] [expr {[$die yMin] / $dbu - 1}] \
    [expr {[$port_block xMax] / $dbu + 1}] [expr {[$die yMax] / $dbu + 1}]]
}

# cells of an ECO
# A cell is new when the start's DEF lacks it. Fill is left out. The picture
# shows the box around the new cells.
if {$view eq "eco"} {
  set start [open $::env(START_DEF)]
  set inside 0
  while {[gets $start line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      set old($name) 1
    }
  }
  close $start
  set new_gates {}
  set new_flops {}
  set new_clock {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists old([$inst getName])] || [string match FILLER* $master]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend new_flops $inst
    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"
              && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
      lappend new_clock $inst
    } else {
      lappend new_gates $inst
    }
  }
  puts "new gates [llength $new_gates], new flops [llength $new_flops], new clock buffers [llength $new_clock]"
  if {[llength $new_flops] == 0} {
    error "no new flops against $::env(START_DEF)"
  }
  set xs {}
  set ys {}
  foreach inst [concat $new_gates $new_flops $new_clock] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set area [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - 6}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - 6}] \
    [expr {[tcl::mathfunc::max {*}$xs] / $dbu + 6}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + 6}]]
}

# spares that a metal-only ECO uses, by its inventory, and their nets
if {$view eq "metal_eco"} {
  set stream [open $::env(PATCH_SPARES)]
  gets $stream header
  set used {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 7] ne ""} {
      lappend used [$block findInst [lindex $fields 0]]
    }
  }
  close $stream
  if {[llength $used] == 0} {
    error "$::env(PATCH_SPARES) marks no spare as used"
  }
  set patch_nets {}
  set xs {}
  set ys {}
  foreach inst $used {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $patch_nets $net] < 0} {
        lappend patch_nets $net
      }
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set spare_gates [lmap inst $spare_gates {expr {[lsearch -exact $used $inst] < 0 ? $inst : [continue]}}]
  set spare_flops [lmap inst $spare_flops {expr {[lsearch -exact $used $inst] < 0 ? $inst : [continue]}}]
  set area [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - 8}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - 8}] \
    [expr {[tcl::mathfunc::max {*}$xs] / $dbu + 8}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + 8}]]
}

# Fill and tap cells would hide the placed cells. The blockages of the macros
# on M1 to M5 are drawn dark, so that they keep their outline and what is
# highlighted over them stands out.
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/Implant/*" visible false
  foreach layer {M1 M2 M3 M4 M5} {
    gui::set_display_controls Layers/$layer color #303030
  }
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Nets/*" visible false

  switch $view {
    slice {
      # SRAM pins are too small to show, so a ruler marks the span of each
      # SRAM's pin edge. The SRAMs are selected for their outline, because two
      # of them abut.
      foreach macro $macros {
        gui::selection_add_inst [$macro getName]
        set edges {}
        set spans {}
        foreach iterm [$macro getITerms] {
          if {[set net [signal_net $iterm]] eq ""} {
            continue
          }
          gui::highlight_net [$net getName] 2
          set box [$iterm getBBox]
          lappend edges [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend spans [$box yMin] [$box yMax]
        }
        set edges [lsort -unique $edges]
        set spans [lsort -integer $spans]
        if {[llength $edges] != 1} {
          error "signal pins of [$macro getName] lie on [llength $edges] edges"
        }
        set x [expr {[lindex $edges 0] / $dbu}]
        gui::add_ruler $x [expr {[lindex $spans 0] / $dbu}] $x [expr {[lindex $spans end] / $dbu}] "pins"
      }
    }
    top {
      gui::set_display_controls "Misc/Regions" visible false
      highlight_insts $port_cells 0
      highlight_nets $request 1
      highlight_nets $wake 2
      highlight_insts $repeaters 3
      highlight_nets $clock 4
      highlight_insts $trunk_buffers 4
      legend {"port block cells" green "request links" yellow "wake links" cyan
        "repeaters" magenta "clock trunk" red}
    }
    slice_spares {
      foreach macro $macros {
        gui::selection_add_inst [$macro getName]
      }
      highlight_insts $spare_gates 1
      highlight_insts $spare_flops 4
      legend {"spare gates" yellow "spare flops" red}
    }
    top_spares {
      gui::set_display_controls "Misc/Regions" visible false
      highlight_insts $port_cells 0
      highlight_insts $spare_gates 1
      highlight_insts $spare_flops 4
    }
    layers {
      # Only the link and trunk nets are drawn, and of them only M6 and M7.
      gui::set_display_controls "Misc/Regions" visible false
      gui::set_display_controls "Nets/Signal" visible true
      gui::set_display_controls "Nets/Clock" visible true
      foreach net [concat $request $wake $clock] {
        gui::focus_net $net
      }
      foreach layer {M2 M3 M4 M5} {
        gui::set_display_controls Layers/$layer visible false
      }
      gui::set_display_controls Layers/M6 color #ff8c00
      gui::set_display_controls Layers/M7 color #40e040
      legend {"M6" #ff8c00 "M7" #40e040}
    }
    metal_eco {
      gui::set_display_controls "Misc/Regions" visible false
      highlight_insts $spare_gates 1
      highlight_insts $spare_flops 4
      highlight_insts $used 0
      highlight_nets $patch_nets 2
    }
    eco {
      gui::set_display_controls "Misc/Regions" visible false
      highlight_insts $new_gates 0
      highlight_insts $new_flops 1
      highlight_insts $new_clock 4
      foreach inst $new_clock {
        gui::highlight_net [[[$inst findITerm Y] getNet] getName] 4
      }
    }
    default {
      error "unknown picture view $view"
    }
  }

  save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false

note_generator $::env(IMAGE) "Generated by make pictures with scripts/picture.tcl\
  from the routed [$block getName]. Do not edit."
