# -----------------------------------------------------------------------------
# power_estimate.tcl : workload power of a stage's layout
# -----------------------------------------------------------------------------

# Reads one stage's DEF at the typical corner, as the sign-off power check
# does, with the workload activity of a sign-off run, and writes the power
# by class and by cell. Wires are estimated from placement, or read from an
# extraction where one is given.

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/common/kit.tcl
source $flow_dir/$::env(ESTIMATE_LEVEL)/settings.tcl

foreach lib $kit(lib,typical) {
  read_liberty $lib
}
foreach lib [split [string trim $::env(ESTIMATE_LIBS)]] {
  read_liberty $lib
}
read_lef $kit(tech_lef)
read_lef $kit(stdcell_lef)
foreach lef [concat $kit(macro_lef) [split [string trim $::env(ESTIMATE_LEFS)]]] {
  read_lef $lef
}
read_def $::env(ESTIMATE_DEF)

set ::clock_tree_built 1
foreach sdc $::env(ESTIMATE_SDC) {
  read_sdc $sdc
}
source $kit(rc)
set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
if { $::env(ESTIMATE_SPEF) ne "" } {
  read_spef $::env(ESTIMATE_SPEF)
} else {
  estimate_parasitics -placement
}

# Activity of the release's workload by pin and port name, in transitions
# per second and the share of time high
set activity $::env(ESTIMATE_ACTIVITY)
if { ![file exists $activity] } {
  error "no activity file $activity"
}
namespace eval ::so {}
source $activity
set annotated [array size ::so::activity]
if { $annotated == 0 } {
  error "no activity in $activity"
}

# Cell by cell, in watts
set table [open $::env(ESTIMATE_OUT).tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

set report [open $::env(ESTIMATE_OUT).rpt w]
puts $report "layout    $::env(ESTIMATE_DEF)"
puts $report "activity  $activity ($annotated names)"
close $report
report_power >> $::env(ESTIMATE_OUT).rpt
puts "estimate: $::env(ESTIMATE_OUT).rpt"
