# -----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold of the strip across both levels
# -----------------------------------------------------------------------------

source [file dirname [info script]]/flat_design.tcl

set name ${mode}_$corner

# =============================================================================
# Worst paths
# =============================================================================

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/${name}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/${name}_hold.rpt

# =============================================================================
# Slack
# =============================================================================

# The event, register and shift ports count their budgets from the mean
# clock arrival at the strip's own registers, and the strip's sign-off judges
# them so. Read flat, that mean takes in the groups' registers too, so their
# paths are reported apart and not judged here. The sample ports count from
# the pin and are judged with the rest.
set mean_ports [dict get {func {evt_* reg_*} shift {evt_* reg_* scan_in* scan_out*}} $mode]
group_path -name mean_ports -from [get_ports $mean_ports -filter "direction==input"]
group_path -name mean_ports -to [get_ports $mean_ports -filter "direction==output"]

proc kind_of { path_end } {
  foreach pin [list [[[$path_end path] start_path] pin] [$path_end pin]] {
    if { ![get_property $pin is_port] } { continue }
    foreach pattern $::mean_ports {
      if { [string match $pattern [get_full_name $pin]] } { return ports }
    }
  }
  return internal
}

# Setup is judged at the slow corner and hold at every corner
set faults {}
foreach {check side} {setup max hold min} {
  array set worst {internal "" ports ""}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set kind [kind_of $path_end]
    set slack [expr { [$path_end slack] * 1e9 }]
    if { $worst($kind) eq "" || $slack < $worst($kind) } {
      set worst($kind) $slack
    }
  }
  if { $worst(internal) eq "" } {
    error "flat_timing: no $check path at $corner in $mode"
  }
  set total 0.0
  set endpoints 0
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 \
                      -endpoint_path_count 1] {
    if { [kind_of $path_end] eq "internal" } {
      set total [expr { $total + [$path_end slack] * 1e9 }]
      incr endpoints
    }
  }
  set judged [expr { $check eq "hold" || $corner eq "slow" }]
  set note [expr { $judged ? "" : "  (reported only)" }]
  set ports [expr { $worst(ports) eq "" ? "none" : [format "%.3f ns" $worst(ports)] }]
  puts [format "flat_timing: %-5s %-7s %-5s WNS %7.3f ns  TNS %9.3f ns  %5d endpoints  ports %s%s" \
    $mode $corner $check $worst(internal) $total $endpoints $ports $note]
  if { $judged && $worst(internal) < 0.0 } {
    lappend faults [format "%s slack %.3f ns" $check $worst(internal)]
  }
}

# The five worst endpoints of each check, with the launching clock
foreach {check side} {setup max hold min} {
  set path_ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 \
                   -endpoint_path_count 1]
  foreach path_end [lrange $path_ends 0 4] {
    set start [[$path_end path] start_path]
    puts [format "flat_timing: %-5s %7.3f  %-10s %-8s %s -> %s" $check \
      [expr { [$path_end slack] * 1e9 }] [lindex [$start tag] 3] [kind_of $path_end] \
      [get_full_name [$start pin]] [get_full_name [$path_end pin]]]
  }
}

if { [llength $faults] > 0 } {
  puts "flat_timing: FAIL $mode $corner: [join $faults {, }]"
  exit 1
}
puts "flat_timing: PASS $mode $corner"
