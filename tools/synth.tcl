lassign $argv level out_dir
file mkdir $out_dir
set_thread_count 4

# libraries
# The slow corner's cells come first, since the first file sets the units.
read_liberty {*}$env(SS_LIBS)
read_liberty {*}$env(MACRO_LIBS)
read_lef -tech $env(TECH_LEF)
read_lef {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)

# cells
# Weak cells are barred as in the platform. DFFHQx4 and DFFLQx4 have no scan twin, so
# they are barred to let the layout swap every flop for a scan flop. Flops stay RVT,
# and only the RVT ICGx1 is left free for clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_R

# registers
# Registers keep their names and polarity so that the register-by-register checks
# against the RTL can pair them, and equal or constant ones stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
if {$level eq "yuma_plu"} {
  read_rtl -top $level -blackbox plu_slice {*}$env(SYNTH_FILES)
  set_reset_inputs {rst_n axi_rst_n}
} else {
  read_rtl -top $level {*}$env(SYNTH_FILES)
  set_reset_inputs rst_n
}
# A speed grade names its own constraints.
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff -read_dir constraints $env(SYNTH_SDC)
} else {
  read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
}

# clock gates
# Instantiated gates carry their own test enable and stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# cell counts
set total 0
set buffers 0
set inverters 0
set macros 0
set ties 0
set slvt 0
set registers 0
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    incr registers
  }
}
foreach cell [get_cells *] {
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  } elseif {[string match TIE* [get_property $cell ref_name]]} {
    incr ties
  }
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells $total"
puts $counts "logic_cells [expr {$total - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "inverters $inverters"
puts $counts "registers $registers"
puts $counts "macros $macros"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_pct %.1f" [expr {100.0 * $slvt / $total}]]
close $counts

write_netlist $out_dir/$level.v
