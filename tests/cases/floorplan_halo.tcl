# -----------------------------------------------------------------------------
# floorplan_halo.tcl : moves one cell into the halo of u_templates
# -----------------------------------------------------------------------------

set design [ord::get_db_block]
foreach inst [$design getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_templates.* [$inst getName]] } {
    set box [$inst getBBox]
  }
}
foreach inst [$design getInsts] {
  if { [string match sg13g2_inv_1 [[$inst getMaster] getName]] } {
    $inst setLocation [expr { [$box xMin] + 20000 }] [expr { [$box yMin] - 3780 }]
    break
  }
}
