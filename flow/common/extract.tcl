# -----------------------------------------------------------------------------
# extract.tcl : routed layout extracted as sign-off extracts it
# -----------------------------------------------------------------------------

# This step runs in OpenROAD, whose extraction sign-off uses. The layout
# tool's own extraction read the strip's clock pins up to 0.12 ns earlier
# or later than sign-off did, which is more than the clock windows allow.
set flow_dir  [file normalize [file dirname [info script]]/..]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $kit(tech_lef)
read_lef $kit(stdcell_lef)
foreach lef $kit(macro_lef) {
  read_lef $lef
}
if { [info exists ::env(FLOW_LEF)] } {
  foreach lef $::env(FLOW_LEF) {
    read_lef $lef
  }
}
read_def $build_dir/routed.def

# The rules are nominal. The stage that reads the file scales it to each
# corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $build_dir/routed_rcx.spef
puts "extract: [[ord::get_db_block] getName] into $build_dir/routed_rcx.spef"
