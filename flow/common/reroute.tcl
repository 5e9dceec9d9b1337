# -----------------------------------------------------------------------------
# reroute.tcl : routes again the nets of violations left
# -----------------------------------------------------------------------------

# Nets named in a violation report of the detailed router
proc violation_nets { report } {
  set nets {}
  set file [open $report r]
  foreach line [split [read $file] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if { $name ni $nets } { lappend nets $name }
    }
  }
  close $file
  return $nets
}

# The router stops when its count of violations falls too slowly, and left
# two shorts over the strip's SRAM pair that way (run x02). The nets of the
# violations left lose their wires and are routed again from new guides, up
# to three times.
proc route_again { report } {
  set design [ord::get_db_block]
  for { set round 1 } { $round <= 3 } { incr round } {
    set nets [violation_nets $report]
    if { [llength $nets] == 0 } { return }
    puts "route: round $round routes [llength $nets] nets of the violations left again"
    global_route -start_incremental
    foreach name $nets {
      set net [$design findNet $name]
      if { $net eq "NULL" } { set net [$design findNet [string map {\\ {}} $name]] }
      if { $net ne "NULL" && [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
}
