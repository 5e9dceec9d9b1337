# -----------------------------------------------------------------------------
# abstract.tcl : strip abstract and timing view for the chip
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
write_timing_model -corner $corner -library_name brambling_strip_$corner \
  $build_dir/views/brambling_strip_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/brambling_strip.lef
}
