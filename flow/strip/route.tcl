# -----------------------------------------------------------------------------
# route.tcl : strip fill, detailed route and final database
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input grt.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/route.tcl
