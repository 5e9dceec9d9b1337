# -----------------------------------------------------------------------------
# floorplan_frame_moved.tcl : moves u_templates one site east
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_templates.* [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + 480 }] $y
  }
}
