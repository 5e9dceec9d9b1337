# -----------------------------------------------------------------------------
# eco.tcl : strip repairs on the routed database
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input routed.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/eco.tcl
