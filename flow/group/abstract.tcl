# -----------------------------------------------------------------------------
# abstract.tcl : group abstract and timing view for the strip
# -----------------------------------------------------------------------------

# The view leaves out the port drivers of the constraints, which would
# otherwise be counted into every arc of the model.
set ::env(NO_PORT_DRIVERS) 1
set stage_input placed.odb
source [file dirname [info script]]/setup.tcl

set corner $::env(FLOW_CORNER)
file mkdir $build_dir/views

estimate_parasitics -placement
write_timing_model -corner $corner -library_name brambling_group_$corner \
  $build_dir/views/brambling_group_$corner.lib

# Every layer that the group uses is closed over its die, so the strip
# routes around the group and reaches only its pins.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/brambling_group.lef
}
