source $::env(FLOW_DIR)/common/open.tcl

# Views leave out the input drivers, since the timing model would carry the
# clock driver into every arc. Each corner is written in a session of its own.
set views_without_drivers 1
set ::clock_tree_built 1
open_stage 6_route
set_propagated_clock [all_clocks]

if {$::env(ABSTRACT_CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/plu_slice.lef
} else {
  read_spef $::env(FINAL_DIR)/plu_slice.spef
  write_timing_model -library_name plu_slice_$::env(ABSTRACT_CORNER) \
    $::env(ABSTRACT_DIR)/plu_slice_$::env(ABSTRACT_CORNER).lib
}
