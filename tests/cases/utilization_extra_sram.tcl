# -----------------------------------------------------------------------------
# utilization_extra_sram.tcl : places two more SRAMs in the group's core
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set core   [$block getCoreArea]
foreach {name y} [list u_ring2 [$core yMin] u_ring3 [expr { [$core yMin] + [$master getHeight] }]] {
  set sram [odb::dbInst_create $block $master $name]
  $sram setOrigin [$core xMin] $y
  $sram setPlacementStatus PLACED
}
