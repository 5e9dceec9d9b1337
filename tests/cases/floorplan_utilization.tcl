# -----------------------------------------------------------------------------
# floorplan_utilization.tcl : removes every standard cell
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    odb::dbInst_destroy $inst
  }
}
