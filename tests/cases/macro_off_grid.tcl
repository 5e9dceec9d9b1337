# -----------------------------------------------------------------------------
# macro_off_grid.tcl : moves u_ring0 off the manufacturing grid
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_ring0.* [$inst getName]] } {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr { $x + 1 }] $y
    $inst setPlacementStatus FIRM
  }
}
