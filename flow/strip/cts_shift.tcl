# -----------------------------------------------------------------------------
# cts_shift.tcl : strip hold repair in scan shift
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input cts_func.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/cts_shift.tcl
