# -----------------------------------------------------------------------------
# setup.tcl : libraries, design and constraints for one stage
# -----------------------------------------------------------------------------

set flow_dir  [file normalize [file dirname [info script]]/..]
set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/reports
source $flow_dir/common/kit.tcl

set_thread_count $::env(FLOW_THREADS)

# =============================================================================
# Libraries
# =============================================================================

# A timing view is written in a session with its own corner alone, or it
# would take the slow corner's clock-to-output.
set corners {slow fast}
if { [info exists ::env(FLOW_CORNER)] } {
  set corners $::env(FLOW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set extra {}
  if { [info exists ::env(FLOW_LIB_[string toupper $corner])] } {
    set extra $::env(FLOW_LIB_[string toupper $corner])
  }
  foreach lib [concat $kit(lib,$corner) $extra] {
    read_liberty -corner $corner $lib
  }
}

# =============================================================================
# Design
# =============================================================================

if { $stage_input eq "" } {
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
  read_verilog $::env(FLOW_NETLIST)
  link_design $block(top)
} elseif { [file pathtype $stage_input] eq "relative" && [file dirname $stage_input] eq "." } {
  read_db $build_dir/$stage_input
} else {
  read_db $stage_input
}

# =============================================================================
# Constraints
# =============================================================================

source $flow_dir/common/constraints.tcl

source $kit(rc)
if { $stage_input ne "" } {
  set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
}

# =============================================================================
# Sign-off corners' parasitics
# =============================================================================

# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times. Read at its nominal value, the link
# from group 0 to the merger, on long wires behind small inverters, looked
# 0.67 ns better than sign-off found it (s11). The routed stages therefore
# read the extraction scaled alike, each into its own files.
proc read_scaled_spef { spef label } {
  global build_dir flow_dir corners
  foreach corner $corners {
    set scaled $build_dir/${label}_$corner.spef
    exec python3 $flow_dir/../scripts/scale_spef.py $spef $scaled \
      [dict get {slow 1.12 fast 0.88} $corner]
    read_spef -corner $corner $scaled
    read_spef -name routed_$corner $scaled
  }
}
