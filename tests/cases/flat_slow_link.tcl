# -----------------------------------------------------------------------------
# flat_slow_link.tcl : makes group 3's link_valid driver take 9 ns
# -----------------------------------------------------------------------------

foreach pin [get_fanin -to [get_pins u_group3/link_valid] -flat -pin_levels 1] {
  if { [get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical] } {
    set driver [get_cells -of_objects $pin]
  }
}
set_assigned_delay -cell \
  -from [lindex [get_pins -of_objects $driver -filter "direction==input"] 0] \
  -to [lindex [get_pins -of_objects $driver -filter "direction==output"] 0] 9.0
