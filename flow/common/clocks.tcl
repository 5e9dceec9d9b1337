# -----------------------------------------------------------------------------
# clocks.tcl : insertion delay and skew of each clock tree
# -----------------------------------------------------------------------------

# Clock arrival at every register and macro clock pin of a clock, late
# (max, the slow corner) or early (min, the fast corner), and the spread of
# the registers on the port paths around the clock's mean. Writes one line
# to the report and returns a dict of the figures.
proc clock_arrivals { clock kind report } {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_${kind}_rise]
    if { $arrival eq "" || $arrival eq "INF" } { continue }
    lappend sinks [list [get_full_name $pin] $arrival]
  }
  if { [llength $sinks] == 0 } {
    error "clocks: $clock reaches no register"
  }
  set sum 0.0
  set least 1e9
  set most -1e9
  foreach sink $sinks {
    set arrival [lindex $sink 1]
    set sum [expr { $sum + $arrival }]
    set least [expr { min($least, $arrival) }]
    set most [expr { max($most, $arrival) }]
  }
  set mean [expr { $sum / [llength $sinks] }]

  # Registers that a port reaches or that reach a port
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set port_spread 0.0
  set port_count 0
  foreach register [port_registers $clock] {
    set name [get_full_name $register]
    if { ![dict exists $clock_pin $name] } { continue }
    set arrival [get_property [dict get $clock_pin $name] arrival_${kind}_rise]
    set port_spread [expr { max($port_spread, abs($arrival - $mean)) }]
    incr port_count
  }

  set line [format "%-10s %-5s %6d sinks  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f  ports %4d within %6.3f ns" \
    $clock $kind [llength $sinks] $least $mean $most [expr { $most - $least }] $port_count $port_spread]
  puts $report $line
  puts "clocks: $line"
  return [dict create min $least mean $mean max $most ports $port_spread]
}

# Registers on a path from an input port or to an output port of a clock,
# leaving out resets, mode pins and the scan chains
proc port_registers { clock } {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if { [regexp {rst_n|^test_mode$|^scan_} $name] } { continue }
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_* [get_full_name $port]] } { lappend outputs $port }
  }
  set clocked {}
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    dict set clocked [get_full_name $register] 1
  }
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if { [dict exists $clocked $name] } { dict set registers $name $cell }
  }
  return [dict values $registers]
}

# Mean late arrival at the registers of a clock, macros and blocks left out
proc mean_arrival { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if { [$master isBlock] } { continue }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" } { continue }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  return [expr { $sum / max($count, 1) }]
}

# Delay cells between a clock's port and its mux, until the clock's
# registers are reached within margin of the mean time of those of the
# reference
proc match_clock { clock mux reference cell margin } {
  set design [ord::get_db_block]
  set late [expr { [mean_arrival $reference] - [mean_arrival $clock] }]
  set master [[ord::get_db] findMaster $cell]
  set input [[$design findInst $mux] findITerm A0]
  lassign [$input getAvgXY] found x y
  set added 0
  while { $late > $margin } {
    set net [$input getNet]
    set delay [odb::dbInst_create $design $master "${clock}_delay$added"]
    set wire [odb::dbNet_create $design "${clock}_delay${added}_net"]
    $wire setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $wire
    $input disconnect
    $input connect $wire
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    incr added
    estimate_parasitics -placement
    set before $late
    set late [expr { [mean_arrival $reference] - [mean_arrival $clock] }]
    if { $late >= $before } { error "clocks: a delay cell on $clock gained nothing" }
  }
  puts [format "clocks: %s behind %d delay cells, %.3f ns from %s" $clock $added [expr { -$late }] $reference]
}

# Delay cells ahead of a block's clock pin, until the block's registers,
# reached the block's own latency after the pin, land within margin of the
# mean arrival at this level's registers of the same clock
proc match_block_pin { inst pin clock latency cell margin } {
  set design [ord::get_db_block]
  set input [[$design findInst $inst] findITerm $pin]
  set sta_pin [get_pins $inst/$pin]
  set late [expr { [mean_arrival $clock] - [get_property $sta_pin arrival_max_rise] - $latency }]
  set master [[ord::get_db] findMaster $cell]
  lassign [$input getAvgXY] found x y
  set added 0
  while { $late > $margin } {
    set net [$input getNet]
    set delay [odb::dbInst_create $design $master "${inst}_${pin}_delay$added"]
    set wire [odb::dbNet_create $design "${inst}_${pin}_delay${added}_net"]
    $wire setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $wire
    $input disconnect
    $input connect $wire
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    incr added
    estimate_parasitics -placement
    set before $late
    set late [expr { [mean_arrival $clock] - [get_property $sta_pin arrival_max_rise] - $latency }]
    if { $late >= $before } { error "clocks: a delay cell at $inst/$pin gained nothing" }
  }
  puts [format "clocks: %s/%s behind %d delay cells, %.3f ns from %s" $inst $pin $added [expr { -$late }] $clock]
}
