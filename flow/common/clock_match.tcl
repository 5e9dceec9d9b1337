# -----------------------------------------------------------------------------
# clock_match.tcl : delay chains matched again on the routed layout
# -----------------------------------------------------------------------------

source $flow_dir/common/clocks.tcl

# One mode to a session, because a session of several modes reads each
# pin's arrival as the latest over all of them
set mode $::env(FLOW_MODE)
read_scaled_spef $build_dir/$block(eco_spef) clocks_$mode

set chains {}
foreach {pin_mode inst pin reference target} $block(eco_clock_pins) {
  if { $pin_mode ne $mode } { continue }
  foreach cell [delay_chain $inst $pin] {
    dict set chains [$cell getName] [[$cell getMaster] getName]
  }
  match_routed_pin $mode $inst $pin $reference $target $block(eco_clock_cells) $block(eco_clock_margin)
}

# The ECO stage gives each changed cell its new master
set design [ord::get_db_block]
set swaps [open $build_dir/clock_swaps_$mode.tcl w]
puts $swaps "# Written by flow/common/clock_match.tcl for $mode"
set changed 0
dict for {name before} $chains {
  set master [[[$design findInst $name] getMaster] getName]
  if { $master eq $before } { continue }
  puts $swaps [format "swap_master \[\$design findInst {%s}\] %s" $name $master]
  incr changed
}
close $swaps
puts "clocks: $mode, $changed delay cells take another master"
