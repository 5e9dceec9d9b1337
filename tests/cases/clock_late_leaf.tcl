# -----------------------------------------------------------------------------
# clock_late_leaf.tcl : delays the clock leaf of group 2's link_valid register
# -----------------------------------------------------------------------------

set clock_pin [lindex [get_fanin -to [get_pins u_group2/link_valid] -startpoints_only -flat] 0]
foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
  if { [get_property $pin direction] eq "output" } {
    set leaf [get_cells -of_objects $pin]
  }
}
set_assigned_delay -cell \
  -from [lindex [get_pins -of_objects $leaf -filter "direction==input"] 0] \
  -to [lindex [get_pins -of_objects $leaf -filter "direction==output"] 0] 1.5
