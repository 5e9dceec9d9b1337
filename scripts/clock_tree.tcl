# -----------------------------------------------------------------------------
# clock_tree.tcl : insertion delay and skew across both levels
# -----------------------------------------------------------------------------

source [file dirname [info script]]/flat_design.tcl

set name ${mode}_$corner

# Windows at the slow corner, skew bars at every corner (ns)
set window       {4.5 5.1}
set sample_limit 2.7
set sample_aim   1.5
set skew_limit   0.6
set port_limit   0.25

set windowed [dict get {func {core_clk rdo_clk cfg_clk} shift {scan_clk}} $mode]

# Ports whose budgets count from the mean arrival at their level's
# registers, by level and clock
set port_paths [dict get {
  func {
    strip {rdo_clk {evt_data* evt_valid evt_ready} cfg_clk {reg_*}}
    group {core_clk {link_* cbus_* tclr_* smp_alive}}
  }
  shift {
    strip {scan_clk {evt_data* evt_valid evt_ready reg_* scan_in* scan_out*}}
    group {scan_clk {link_* cbus_* tclr_* smp_alive scan_in* scan_out*}}
  }
} $mode]

proc level_of { name } {
  if { [regexp {^(u_group[0-9]+)/} $name -> group] } { return $group }
  return strip
}

# =============================================================================
# Sinks
# =============================================================================

# Register and SRAM clock pins, each at the midpoint of its early and late
# arrival of the rising edge. Clock gates drive the tree and are no sinks.
set sinks [dict create]
set unclocked {}
proc add_sink { pin kind } {
  global sinks unclocked
  set name [get_full_name $pin]
  if { [dict exists $sinks $name] } { return }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    lappend unclocked $name
    return
  }
  if { [llength $clocks] > 1 } {
    error "clock_tree: $name is reached by [llength $clocks] clocks"
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict set sinks $name [list [get_name [lindex $clocks 0]] [expr { ($late + $early) / 2.0 }] \
                             [level_of $name] $kind]
}

foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] in $kit(macros) } { continue }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    if { [sta::is_clock $output] } { set gate 1 }
  }
  if { !$gate } { add_sink $pin register }
}
foreach macro $kit(macros) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$macro"] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if { [llength [get_property $pin clocks]] > 0 } { add_sink $pin macro }
    }
  }
}
if { [dict size $sinks] == 0 } {
  error "clock_tree: no clock reaches any sink"
}

set faults {}
set out [open $reports/${name}_clocks.rpt w]
puts $out "Clock sinks across both levels, $mode at $corner (ns from the clock's port)"
puts $out ""

# =============================================================================
# Insertion delay and skew by clock
# =============================================================================

set arrivals [dict create]
dict for {pin sink} $sinks {
  lassign $sink clock arrival
  dict lappend arrivals $clock $arrival
}

puts $out [format "%-10s %7s %7s %7s %7s %7s  %s" clock sinks least mean most skew judged]
foreach clock [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $clock]
  set least [tcl::mathfunc::min {*}$values]
  set most  [tcl::mathfunc::max {*}$values]
  set mean  [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set skew  [expr { $most - $least }]
  set judged "skew"
  if { $skew > $skew_limit } {
    lappend faults [format "%s skew %.3f ns" $clock $skew]
  }
  if { $corner eq "slow" && $clock in $windowed } {
    append judged [format ", window %.1f to %.1f" {*}$window]
    if { $least < [lindex $window 0] || $most > [lindex $window 1] } {
      lappend faults [format "%s sinks at %.3f to %.3f ns" $clock $least $most]
    }
  }
  if { $corner eq "slow" && [string match smp_clk* $clock] } {
    append judged [format ", at most %.1f (aim %.1f)" $sample_limit $sample_aim]
    if { $most > $sample_limit } {
      lappend faults [format "%s sinks up to %.3f ns" $clock $most]
    }
  }
  puts $out [format "%-10s %7d %7.3f %7.3f %7.3f %7.3f  %s" $clock [llength $values] \
    $least $mean $most $skew $judged]
  puts [format "clock_tree: %-5s %-7s %-10s %6d sinks  %.3f to %.3f ns  mean %.3f  skew %.3f" \
    $mode $corner $clock [llength $values] $least $most $mean $skew]
}

# The latest and earliest sinks of each clock, for the report
puts $out ""
foreach clock [lsort [dict keys $arrivals]] {
  set ranked {}
  dict for {pin sink} $sinks {
    if { [lindex $sink 0] eq $clock } { lappend ranked [list [lindex $sink 1] $pin] }
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts $out [format "%-10s %7.3f  %s" $clock {*}$entry]
  }
}

if { [llength $unclocked] > 0 } {
  lappend faults "[llength $unclocked] sinks without a clock, first [lindex $unclocked 0]"
}

# =============================================================================
# Crossing between core_clk and rdo_clk
# =============================================================================

# The registers on paths between the two clocks, taken together
proc clock_pin_of { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if { [dict exists $::sinks [get_full_name $pin]] } { return [get_full_name $pin] }
  }
  return ""
}

if { $mode eq "func" } {
  set crossing [dict create]
  dict for {pin sink} $sinks {
    lassign $sink clock arrival level kind
    if { $clock ne "rdo_clk" || $kind ne "register" } { continue }
    set cell [get_cells -of_objects [get_pins $pin]]
    set inputs  [get_pins -of_objects $cell -filter "direction==input"]
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    set others [concat [get_fanin -to $inputs -startpoints_only -flat] \
                       [get_fanout -from $outputs -endpoints_only -flat]]
    foreach other $others {
      if { [get_property $other is_port] } { continue }
      set other_pin [clock_pin_of [get_cells -of_objects $other]]
      if { $other_pin ne "" && [lindex [dict get $sinks $other_pin] 0] eq "core_clk" } {
        dict set crossing $pin $arrival
        dict set crossing $other_pin [lindex [dict get $sinks $other_pin] 1]
      }
    }
  }
  if { [dict size $crossing] == 0 } {
    lappend faults "no register between core_clk and rdo_clk"
  } else {
    set values [dict values $crossing]
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    set spread [expr { $most - $least }]
    puts $out ""
    puts $out [format "core_clk and rdo_clk crossing: %d registers at %.3f to %.3f ns, skew %.3f" \
      [dict size $crossing] $least $most $spread]
    puts [format "clock_tree: %-5s %-7s crossing   %6d registers  %.3f to %.3f ns  skew %.3f" \
      $mode $corner [dict size $crossing] $least $most $spread]
    if { $spread > $skew_limit } {
      lappend faults [format "core_clk and rdo_clk crossing skew %.3f ns" $spread]
    }
  }
}

# =============================================================================
# Port registers
# =============================================================================

# Each level's registers on its port paths, against the mean arrival of
# that clock at the level's own registers
proc port_registers { pins clock level } {
  set found [dict create]
  set inputs {}
  set outputs {}
  foreach pin $pins {
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set others {}
  if { [llength $inputs] > 0 } {
    set others [concat $others [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if { [llength $outputs] > 0 } {
    set others [concat $others [get_fanin -to $outputs -startpoints_only -flat]]
  }
  foreach other $others {
    if { [get_property $other is_port] } { continue }
    set sink [clock_pin_of [get_cells -of_objects $other]]
    if { $sink eq "" } { continue }
    lassign [dict get $::sinks $sink] sink_clock arrival sink_level kind
    if { $sink_clock eq $clock && $sink_level eq $level && $kind eq "register" } {
      dict set found $sink $arrival
    }
  }
  return $found
}

puts $out ""
puts $out [format "%-10s %-10s %9s %7s %7s  %s" level clock registers mean offset "worst register"]
set levels [concat strip $groups]
foreach level $levels {
  set kind [expr { $level eq "strip" ? "strip" : "group" }]
  dict for {clock patterns} [dict get $port_paths $kind] {
    set level_arrivals {}
    dict for {pin sink} $sinks {
      lassign $sink sink_clock arrival sink_level sink_kind
      if { $sink_clock eq $clock && $sink_level eq $level && $sink_kind eq "register" } {
        lappend level_arrivals $arrival
      }
    }
    if { [llength $level_arrivals] == 0 } {
      lappend faults "$level has no $clock registers"
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$level_arrivals] / [llength $level_arrivals] }]
    set pins {}
    foreach pattern $patterns {
      if { $level eq "strip" } {
        set pins [concat $pins [get_ports -quiet $pattern]]
      } else {
        set pins [concat $pins [get_pins -quiet $level/$pattern]]
      }
    }
    if { [llength $pins] == 0 } {
      lappend faults "$level has no ports $patterns"
      continue
    }
    set registers [port_registers $pins $clock $level]
    if { [dict size $registers] == 0 } {
      lappend faults "$level has no $clock registers on its ports"
      continue
    }
    set worst 0.0
    set worst_pin ""
    dict for {pin arrival} $registers {
      if { abs($arrival - $mean) >= abs($worst) } {
        set worst [expr { $arrival - $mean }]
        set worst_pin $pin
      }
    }
    puts $out [format "%-10s %-10s %9d %7.3f %+7.3f  %s" $level $clock [dict size $registers] \
      $mean $worst $worst_pin]
    puts [format "clock_tree: %-5s %-7s %-10s %-8s %4d port registers  mean %.3f  worst offset %+.3f" \
      $mode $corner $level $clock [dict size $registers] $mean $worst]
    if { abs($worst) > $port_limit } {
      lappend faults [format "%s port register %s %+.3f ns from the %s mean" $level $worst_pin $worst $clock]
    }
  }
}
close $out

foreach fault $faults {
  puts "clock_tree: $mode $corner: $fault"
}
if { [llength $faults] > 0 } {
  puts "clock_tree: FAIL $mode $corner"
  exit 1
}
puts "clock_tree: PASS $mode $corner"
