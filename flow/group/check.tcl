# -----------------------------------------------------------------------------
# check.tcl : placed group checks, alone or on an edited copy
# -----------------------------------------------------------------------------

set stage_input placed.odb
if { [info exists ::env(FLOW_INPUT)] } {
  set stage_input $::env(FLOW_INPUT)
}
source [file dirname [info script]]/setup.tcl

# A test case edits the loaded design before the checks
if { [info exists ::env(FLOW_CASE)] } {
  source $::env(FLOW_CASE)
}

source $flow_dir/common/checks.tcl
