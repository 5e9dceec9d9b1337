# -----------------------------------------------------------------------------
# hold_buffers_runaway.tcl : adds 4,000 hold delay cells to the level
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for { set index 0 } { $index < 4000 } { incr index } {
  odb::dbInst_create $block $master hold_runaway$index
}
