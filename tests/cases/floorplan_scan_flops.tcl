# -----------------------------------------------------------------------------
# floorplan_scan_flops.tcl : adds one plain flop beside the scan flops
# -----------------------------------------------------------------------------

set design [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set inst [odb::dbInst_create $design $master case_plain_flop]
$inst setLocation 100000 100000
$inst setPlacementStatus PLACED
