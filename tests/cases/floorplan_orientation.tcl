# -----------------------------------------------------------------------------
# floorplan_orientation.tcl : turns u_ring1 to face north
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_ring1.* [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
