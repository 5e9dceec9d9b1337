# -----------------------------------------------------------------------------
# floorplan_macro_row.tcl : drops u_templates away from the north edge
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_templates.* [$inst getName]] } {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin $x [expr { $y - 100000 }]
  }
}
