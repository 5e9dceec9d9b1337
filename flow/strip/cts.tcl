# -----------------------------------------------------------------------------
# cts.tcl : strip clock trees and functional repair
# -----------------------------------------------------------------------------

set stage_input placed.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/cts.tcl
