# -----------------------------------------------------------------------------
# cts_shift.tcl : hold repair in scan shift
# -----------------------------------------------------------------------------

# In shift scan_clk drives every tree, so the chains and the paths between
# the trees are timed against one clock. Hold is repaired here in a session
# of its own, with the shift constraints, on the tree of the functional
# session.
source $flow_dir/common/report.tcl

estimate_parasitics -placement
repair_timing -hold -hold_margin $block(hold_margin) -max_buffer_percent $block(hold_buffer_percent)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts_shift

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
