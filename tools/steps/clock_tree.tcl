# clock tree, with the router's skew bound
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size]
if {[info exists clock_tree_nets]} {
  set tree_options [concat [list -clk_nets $clock_tree_nets] $tree_options]
}
# a leaf slew aim of the level's own, where its settings give one
if {[info exists clock_max_slew]} {
  lappend tree_options -max_slew $clock_max_slew
}
clock_tree_synthesis {*}$tree_options
