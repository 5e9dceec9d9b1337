# -----------------------------------------------------------------------------
# supply_unconnected.tcl : takes the array supply of u_templates off VDD
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_templates.* [$inst getName]] } {
    [$inst findITerm VDDARRAY!] disconnect
  }
}
