# Grade 900 opens its stages with release 1.0's procedures.
source flow/common/open.tcl

# Pins go where a table from release 1.0's routed level puts them, each a box
# on its layer, and every signal port must have exactly one.
proc place_pin_table {units places} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$block getDbUnitsPerMicron] != $units} {
    error "pin table in $units units a micron, database in [$block getDbUnitsPerMicron]"
  }
  set placed {}
  foreach entry $places {
    lassign $entry name layer_name x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pin table names $name on $layer_name, which the design lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    # the DEF writes a pin that placement made FIRM as FIXED
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    lappend placed $name
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
      error "port [$bterm getName] is not in the pin table"
    }
  }
  puts "pins: [llength $placed] placed from the table"
}
