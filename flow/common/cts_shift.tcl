# -----------------------------------------------------------------------------
# cts_shift.tcl : hold repair in scan shift
# -----------------------------------------------------------------------------

# In shift scan_clk drives every tree, so the chains and the paths between
# the trees are timed against one clock. Hold is repaired here in a session
# of its own, with the shift constraints, on the tree of the functional
# session.
source $flow_dir/common/report.tcl

estimate_parasitics -placement

# scan_clk reaches the muxes and the blocks' scan clock pins without the
# functional clocks' trunks and delay cells, so each tree and block gets
# delay cells on that way in until they land together
source $flow_dir/common/clocks.tcl
if { [llength $block(shift_trees)] > 0 } {
  match_shift_trees $block(shift_trees) $block(shift_blocks) $block(delay_cell) $block(clock_match_margin) \
    $block(shift_insertion)
}

repair_timing -hold -hold_margin $block(hold_margin) -max_buffer_percent $block(hold_buffer_percent)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts_shift

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
