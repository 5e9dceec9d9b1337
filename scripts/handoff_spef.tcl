# -----------------------------------------------------------------------------
# handoff_spef.tcl : routed level extracted for each corner
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

set level  $::env(HANDOFF_LEVEL)
set def    $::env(HANDOFF_DEF)
set folder $::env(HANDOFF_FOLDER)
set top    brambling_$level
set_thread_count $::env(FLOW_THREADS)

# =============================================================================
# Layout
# =============================================================================

# This script runs in OpenROAD, as sign-off's extraction does, and keeps the
# technology LEF's via resistances. The layout tool's extraction of the
# routed group, with or without the flow's wire settings, gave 0.087 to
# 0.100 ns less setup slack at the slow corner than sign-off found.
read_lef $kit(tech_lef)
read_lef $kit(stdcell_lef)
foreach lef $kit(macro_lef) {
  read_lef $lef
}
if { $level eq "strip" } {
  read_lef $folder/group/brambling_group.lef
}
read_def $def
if { [[ord::get_db_block] getName] ne $top } {
  error "handoff_spef: $def holds [[ord::get_db_block] getName], not $top"
}

# =============================================================================
# Extraction
# =============================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit(rcx_rules)
set nominal $folder/$level/${top}_nominal.spef
write_spef $nominal

# The rules are nominal only. The slow corner takes 1.12 times their
# capacitance and the fast corner 0.88 times, as sign-off does, by the unit
# of capacitance in each file's header.
set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal
foreach {corner factor} {slow 1.12 typical 1 fast 0.88} {
  if { [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $factor PF\n" scaled] != 1 } {
    error "handoff_spef: the extraction's header has no unit of 1 PF"
  }
  set channel [open $folder/$level/${top}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  puts "handoff_spef: $level $corner capacitance times $factor"
}
