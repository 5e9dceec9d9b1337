# -----------------------------------------------------------------------------
# floorplan_pin_sides.tcl : moves smp_data[5] to the north edge
# -----------------------------------------------------------------------------

set design [ord::get_db_block]
set top    [[$design getDieArea] yMax]
set bterm  [$design findBTerm {smp_data[5]}]
set pin    [lindex [$bterm getBPins] 0]
set box    [lindex [$pin getBoxes] 0]
set layer  [$box getTechLayer]
lassign [list [$box xMin] [$box xMax] [expr { [$box yMax] - [$box yMin] }]] lx ux height
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $lx [expr { $top - $height }] $ux $top
$pin setPlacementStatus PLACED
