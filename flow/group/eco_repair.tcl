# -----------------------------------------------------------------------------
# eco_repair.tcl : group repairs after the functional ECO
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input routed.odb
source [file dirname [info script]]/setup.tcl

# The release met sign-off with no margin on the stage's extraction. The
# ECO's new nets read up to 0.014 ns worse in sign-off's extraction than in
# the stage's (run f01-eco), so its repair keeps small margins.
set block(eco_setup_margin) 0.05
set block(eco_hold_margin)  0.03

source $flow_dir/common/eco.tcl
