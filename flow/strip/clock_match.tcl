# -----------------------------------------------------------------------------
# clock_match.tcl : strip delay chains matched on the routed layout
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input routed.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/clock_match.tcl
