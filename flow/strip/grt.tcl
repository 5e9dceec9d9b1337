# -----------------------------------------------------------------------------
# grt.tcl : strip global route, repair and antennas
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input cts.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/grt.tcl
