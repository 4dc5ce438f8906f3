# every second box of the VDD block pin taken off, so half the M9 straps are fed
set block [ord::get_db_block]
set bterm [lindex [[$block findNet VDD] getBTerms] 0]
set boxes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]]
  }
  odb::dbBPin_destroy $bpin
}
set pin [odb::dbBPin_create $bterm]
foreach box [lsort -integer -index 0 $boxes] {
  if {[incr index] % 2} {
    odb::dbBox_create $pin [lindex $box 4] {*}[lrange $box 0 3]
  }
}
$pin setPlacementStatus FIRM
