# -----------------------------------------------------------------------------
# macro_outside_die.tcl : pushes u_ring1 across the east edge
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_ring1.* [$inst getName]] } {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr { $x + 50000 }] $y
    $inst setPlacementStatus FIRM
  }
}
