# slice links and the clock trunk route over the slices on M6 and M7
set links {}
foreach slice [get_cells u_slice*] {
  foreach pin [get_pins -of_objects $slice -filter "direction != inout"] {
    if {[regexp {/(req_|wake_|evt_)} [get_full_name $pin]]} {
      lappend links [get_nets -of_objects $pin]
    }
  }
}
set_net_routing -layers M6-M7 $links
set trunk [get_nets -quiet {clock_trunk_* clock_port_block_chain*}]
if {[llength $trunk] > 0} {
  set_net_routing -layers M6-M7 $trunk
}
