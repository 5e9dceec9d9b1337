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
    if { $arrival eq "" || [string is double -strict $arrival] == 0 || abs($arrival) > 1e6 } { continue }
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

# Mean late arrival at the register clock pins behind a cell's output,
# such as a clock mux, in the current mode
proc tree_mean { inst pin } {
  set sum 0.0
  set count 0
  foreach sink [get_fanout -from [get_pins $inst/$pin] -endpoints_only] {
    set arrival [get_property $sink arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" } { continue }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } { error "clocks: no register behind $inst/$pin" }
  return [expr { $sum / $count }]
}

# Where cells that drive an instance pin go: at the pin, or for a block
# just outside the edge nearest the pin, beyond its halo, since the
# legalizer otherwise moved them hundreds of um away
proc beside_pin { iterm } {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if { ![[$inst getMaster] isBlock] } { return [list $x $y] }
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  set gap [expr { round(10.0 * $dbu) }]
  set west  [expr { $x - [$box xMin] }]
  set east  [expr { [$box xMax] - $x }]
  set south [expr { $y - [$box yMin] }]
  set north [expr { [$box yMax] - $y }]
  set nearest [expr { min($west, $east, $south, $north) }]
  if { $nearest == $north } { return [list $x [expr { [$box yMax] + $gap }]] }
  if { $nearest == $south } { return [list $x [expr { [$box yMin] - $gap }]] }
  if { $nearest == $west }  { return [list [expr { [$box xMin] - $gap }] $y] }
  return [list [expr { [$box xMax] + $gap }] $y]
}

# Delay cells go in ahead of an instance pin, one at a time, while the
# command given reports the pin's registers later than margin behind their
# reference (in ns). The first cell of the pair is used while they are
# more than step later than that, and the second, a shorter delay cell,
# for the rest, because one long delay cell moves a tree by about 0.55 ns
# at the slow corner.
proc delay_pin { inst pin lateness cells margin } {
  set design [ord::get_db_block]
  set input [[$design findInst $inst] findITerm $pin]
  lassign $cells coarse step fine
  lassign [beside_pin $input] x y
  set name [string map {. _ / _} ${inst}_$pin]
  set late [uplevel #0 $lateness]
  set added 0
  while { $late > $margin } {
    set net [$input getNet]
    set cell [expr { $late > $margin + $step ? $coarse : $fine }]
    set master [[ord::get_db] findMaster $cell]
    set index $added
    while { [$design findInst "${name}_delay$index"] ne "NULL" } { incr index }
    set delay [odb::dbInst_create $design $master "${name}_delay$index"]
    set wire [odb::dbNet_create $design "${name}_delay${index}_net"]
    $wire setSigType CLOCK

    # A trunk's nets are kept from repair, and the mark is lifted for the
    # connection and passed on to the new net
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $wire
    $input disconnect
    $input connect $wire
    $net setDoNotTouch $kept
    $wire setDoNotTouch $kept
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    incr added
    estimate_parasitics -placement
    set before $late
    set late [uplevel #0 $lateness]
    if { $late >= $before } { error "clocks: a delay cell at $inst/$pin gained nothing" }
  }
  puts [format "clocks: %s/%s behind %d delay cells, %.3f ns from its reference" $inst $pin $added [expr { -$late }]]
  return $added
}

# A clock's registers land within margin of the mean time of a reference
# clock's, by delay cells ahead of the clock's mux
proc match_clock { clock mux reference cell margin } {
  delay_pin $mux A0 [list expr "\[mean_arrival $reference\] - \[mean_arrival $clock\]"] $cell $margin
}

# A block's registers, reached the block's own latency after its clock pin,
# land within margin of the mean arrival at this level's registers of the
# same clock
proc match_block_pin { inst pin clock latency cell margin } {
  delay_pin $inst $pin [list expr "\[mean_arrival $clock\] - \[get_property \[get_pins $inst/$pin\] arrival_max_rise\] - $latency"] $cell $margin
}

# In shift one clock drives every tree, here through each mux's scan input
# and each block's scan clock pin. Each lands with the latest of them, or
# at least at the floor given, by delay cells on its way in; a block's
# registers count its own latency after its pin. A delay cell at a block
# pin takes the pin's load off the shared trunk, which then reaches the
# muxes up to 0.3 ns sooner (s14), so passes repeat until none adds a cell.
proc match_shift_trees { trees blocks cell margin floor } {
  set entries {}
  foreach {mux pin} $trees {
    lappend entries [list $mux $pin [list tree_mean $mux X]]
  }
  foreach {inst pin latency} $blocks {
    lappend entries [list $inst $pin \
      [list expr "\[get_property \[get_pins $inst/$pin\] arrival_max_rise\] + $latency"]]
  }
  set target $floor
  foreach entry $entries {
    set target [expr { max($target, [uplevel #0 [lindex $entry 2]]) }]
  }
  puts [format "clocks: shift trees land at %.3f ns" $target]
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set added 0
    foreach entry $entries {
      lassign $entry inst pin landing
      incr added [delay_pin $inst $pin [list expr "$target - \[$landing\]"] $cell $margin]
    }
    if { $added == 0 } { return }
  }
  error "clocks: shift trees still gain delay cells after four passes"
}

# =============================================================================
# Matching on the routed layout
# =============================================================================

# The delay cells that delay_pin put ahead of an instance pin, nearest the
# pin first
proc delay_chain { inst pin } {
  set design [ord::get_db_block]
  set prefix "[string map {. _ / _} ${inst}_$pin]_delay"
  set iterm [[$design findInst $inst] findITerm $pin]
  set chain {}
  while { 1 } {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } { set driver $other }
    }
    if { $driver eq "" || ![string match ${prefix}* [[$driver getInst] getName]] } { break }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

# A cell of a kept chain takes another master, with the mark lifted for it
proc swap_master { inst master } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $master
  $inst setDoNotTouch $kept
}

# Mean arrival of the registers behind a clock mux, or of a block's
# registers, at the midpoint of their early and late arrival at the slow
# corner. The late arrival carries the 5 % derate, so the midpoint is the
# late arrival over 1.05. A block's registers follow its clock pin by the
# block's latency, which its timing view does not hold. That latency grows
# with the slew at the pin, and so does the view's arc from the pin to one
# of its outputs, so the change of that arc is added to it.
proc routed_sink_mean { entry } {
  upvar #0 $entry state
  if { $state(output) eq "" } {
    set sum 0.0
    foreach sink $state(sinks) {
      set sum [expr { $sum + [get_property $sink arrival_max_rise] }]
    }
    return [expr { $sum / [llength $state(sinks)] / 1.05 }]
  }
  set clock_pin [get_property $state(pin) arrival_max_rise]
  set arc [expr { [get_property $state(output) arrival_max_rise] - $clock_pin }]
  if { ![info exists state(arc)] } { set state(arc) $arc }
  return [expr { ($clock_pin + $arc - $state(arc)) / 1.05 + $state(latency) }]
}

# The cells of a pin's delay chain take other masters of the list, one
# change at a time, the change that brings the mean of the sinks behind the
# pin nearest its target first, until it is within margin. Each master of
# the list has the same pins, so the wires stay as they are.
proc match_routed_pin { mode inst pin reference target cells margin } {
  set chain [delay_chain $inst $pin]
  if { [llength $chain] == 0 } {
    error "clocks: $inst/$pin has no delay chain to match"
  }
  set entry ::routed_[string map {. _ / _} ${inst}_$pin]
  upvar #0 $entry state
  set state(pin) [get_pins $inst/$pin]
  set state(output) ""
  if { [llength $reference] == 0 } {
    set state(sinks) {}
    foreach sink [get_fanout -from [get_pins $inst/X] -endpoints_only] {
      set arrival [get_property $sink arrival_max_rise]
      if { [string is double -strict $arrival] && abs($arrival) < 1e6 } { lappend state(sinks) $sink }
    }
    if { [llength $state(sinks)] == 0 } { error "clocks: no register behind $inst in $mode" }
  } else {
    lassign $reference output latency
    set state(output) [get_pins $inst/$output]
    set state(latency) $latency
  }

  set error [expr { [routed_sink_mean $entry] - $target }]
  set start $error
  set changes 0
  while { abs($error) > $margin && $changes < 8 } {
    set best {}
    set best_error $error
    foreach cell $chain {
      set was [[$cell getMaster] getName]
      foreach master $cells {
        if { $master eq $was } { continue }
        swap_master $cell $master
        set trial [expr { [routed_sink_mean $entry] - $target }]
        swap_master $cell $was
        if { abs($trial) < abs($best_error) - 0.005 } {
          set best [list $cell $master]
          set best_error $trial
        }
      }
    }
    if { [llength $best] == 0 } { break }
    swap_master {*}$best
    set error $best_error
    incr changes
  }
  puts [format "clocks: %-5s %s/%s mean %.3f ns, %+.3f from %.2f before, %+.3f after %d changes of %d cells" \
    $mode $inst $pin [expr { $target + $error }] $start $target $error $changes [llength $chain]]
  return $changes
}
