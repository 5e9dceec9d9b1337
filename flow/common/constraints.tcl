# -----------------------------------------------------------------------------
# constraints.tcl : read the level's constraints, failing on empty queries
# -----------------------------------------------------------------------------

# The timer only warns where a query in the constraints matches nothing and
# then drops the constraint. Such a query stops the stage here instead.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query flow_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [uplevel 1 [list flow_QUERY {*}$args]]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      error "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename flow_$query $query
}
