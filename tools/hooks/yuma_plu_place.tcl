source [file join [file dirname [info script]] yuma_plu_layers.tcl]
check_run {clocked timed}
