# -----------------------------------------------------------------------------
# abstract.tcl : group abstract and timing view for the strip
# -----------------------------------------------------------------------------

# Each view is written in a session with its own corner alone, or it would
# take the slow corner's clock-to-output. The constraints leave out the
# port drivers, which would otherwise be counted into every arc.
set ::env(NO_PORT_DRIVERS) 1
set ::clock_tree_built 1
set stage_input final.odb
source [file dirname [info script]]/setup.tcl

set corner $::env(FLOW_CORNER)
file mkdir $build_dir/views

read_spef $build_dir/final.spef
write_timing_model -corner $corner -library_name brambling_group_$corner \
  $build_dir/views/brambling_group_$corner.lib

# Every layer that the group uses is closed over its die, so the strip
# routes around the group and reaches only its pins.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/brambling_group.lef
}
