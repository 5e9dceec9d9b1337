# -----------------------------------------------------------------------------
# hold_area.tcl : group hold buffer area by crossing
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input final.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/hold_area.tcl
