# -----------------------------------------------------------------------------
# eco_function.tcl : group functional ECO on the released database
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl

set db     [ord::get_db]
set design [ord::get_db_block]
set dbu    [$design getDefUnits]

# =============================================================================
# Released layout
# =============================================================================

foreach inst [$design getInsts] {
  if { [[$inst getMaster] isFiller] } { continue }
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

remove_fillers
global_route -start_incremental

# =============================================================================
# Netlist changes
# =============================================================================

set new_cells   {}
set old_nets    {}
set net_count   0
array set waiting {}

# The database keeps the brackets of hierarchical names escaped, and the new
# flops take their names in the same form, so that the timing and
# extraction tools match their pins by name
proc db_name { name } {
  if { [string first "\\" $name] >= 0 } { return $name }
  return [string map {[ \\[ ] \\]} $name]
}

proc new_net {} {
  global design net_count
  incr net_count
  return [odb::dbNet_create $design "eco_net_$net_count"]
}

# The net on an output pin, made when the pin drives none yet. A pin of a
# cell that is made later gets a net that waits for it.
proc output_net { inst_name pin } {
  global design waiting
  set inst_name [db_name $inst_name]
  set inst [$design findInst $inst_name]
  if { $inst eq "NULL" } {
    if { ![info exists waiting($inst_name,$pin)] } {
      set waiting($inst_name,$pin) [new_net]
    }
    return $waiting($inst_name,$pin)
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { error "eco: $inst_name has no pin $pin" }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

proc resolve { reference } {
  global design
  lassign $reference kind name pin
  switch $kind {
    out  { return [output_net $name $pin] }
    in   {
      set inst [$design findInst [db_name $name]]
      if { $inst eq "NULL" } { error "eco: no cell $name" }
      set net [[$inst findITerm $pin] getNet]
      if { $net eq "NULL" } { error "eco: $name/$pin is unconnected" }
      return $net
    }
    port {
      set bterm [$design findBTerm $name]
      if { $bterm eq "NULL" } { error "eco: no port $name" }
      return [$bterm getNet]
    }
  }
  error "eco: unknown reference $reference"
}

proc make_cell { name master_name output } {
  global db design waiting new_cells
  set name [db_name $name]
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } { error "eco: no cell $master_name" }
  set inst [odb::dbInst_create $design $master $name]
  if { [info exists waiting($name,$output)] } {
    [$inst findITerm $output] connect $waiting($name,$output)
    unset waiting($name,$output)
  }
  lappend new_cells $inst
  return $inst
}

proc eco_gate { name master output terms } {
  set inst [make_cell $name $master $output]
  output_net [$inst getName] $output
  foreach { pin reference } $terms {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# A new register takes the scan twin of its flop, and its scan enable from
# the register whose clock it shares
proc eco_register { name master terms } {
  global kit new_registers
  set twin [dict get $kit(scan_map) $master]
  set inst [make_cell $name $twin Q]
  output_net [$inst getName] Q
  foreach { pin reference } $terms {
    [$inst findITerm $pin] connect [resolve $reference]
    if { $pin eq "CLK" } { set like [lindex $reference 1] }
  }
  lappend new_registers [list $inst $like]
}

proc eco_connect { owner pin reference } {
  global design old_nets
  set inst [$design findInst [db_name $owner]]
  if { $inst eq "NULL" } { error "eco: no cell $owner" }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net ne "NULL" } {
    $iterm disconnect
    lappend old_nets [$net getName]
  }
  $iterm connect [resolve $reference]
}

set new_registers {}
source $build_dir/changes.tcl
if { [array size waiting] > 0 } {
  error "eco: [array size waiting] nets wait for cells that were not made: [array names waiting]"
}

# =============================================================================
# Dead logic
# =============================================================================

# The released gates that now drive nothing go, with their antenna diodes,
# and then the gates before them, until a register, a port or a live net
proc live_loads { net } {
  global kit
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    if { [[[$iterm getInst] getMaster] getName] eq $kit(antenna_cell) } { continue }
    incr loads
  }
  return [expr { $loads + [llength [$net getBTerms]] }]
}

proc removable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } { return 0 }
  if { [string match "*tie*" [$master getName]] } { return 0 }
  return 1
}

set removed {}
set thinned {}
set queue $old_nets
while { [llength $queue] > 0 } {
  set net [$design findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if { $net eq "NULL" || [live_loads $net] > 0 } { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  if { $driver eq "" || ![removable $driver] } { continue }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND} } {
      lappend queue [$input getName]
      lappend thinned [$input getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst ne $driver } {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $removed] released cells removed"

# =============================================================================
# Placement
# =============================================================================

# The fence whose box holds a point, since a cell of no fence that starts in
# one is pushed out of it, often far
proc fence_at { point } {
  global design
  lassign $point x y
  foreach region [$design getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return [[lindex [$region getGroups] 0] getName]
      }
    }
  }
  return none
}

# Each new cell starts at the centre of the placed cells it connects to, in
# the order made, so that a cone grows out of its fan-in, and a cell whose
# neighbours are all new waits for a later pass. It joins the
# fence that most of those cells are in, since the fences are exclusive and
# would push a cell outside them far away.
set unplaced $new_cells
while { [llength $unplaced] > 0 } {
  set waiting_cells {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    set fences [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst || [$peer getPlacementStatus] eq "NONE" } { continue }
        lassign [$peer getLocation] px py
        incr x $px
        incr y $py
        incr count
        set fence [$peer getGroup]
        dict incr fences [expr { $fence eq "NULL" ? "none" : [$fence getName] }]
      }
    }
    if { $count == 0 } {
      lappend waiting_cells $inst
      continue
    }
    $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
    $inst setPlacementStatus PLACED
    set wanted($inst) [$inst getLocation]
    set fence [lindex [lsort -stride 2 -index 1 -integer -decreasing $fences] 0]
    if { $fence eq "none" } {
      set fence [fence_at [$inst getLocation]]
    }
    if { $fence ne "none" } {
      [$design findGroup $fence] addInst $inst
    }
  }
  if { [llength $waiting_cells] == [llength $unplaced] } {
    error "eco: [llength $unplaced] new cells have no placed neighbour"
  }
  set unplaced $waiting_cells
}

set held {}
foreach inst [$design getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set report [open $build_dir/reports/eco_function_moves.rpt w]
foreach inst $new_cells {
  lassign $wanted($inst) wx wy
  lassign [$inst getLocation] x y
  set distance [expr { (abs($x - $wx) + abs($y - $wy)) / double($dbu) }]
  set fence [$inst getGroup]
  puts $report [format "%-12s %-22s %8.1f um from its fan-in centre, fence %s" [$inst getName] \
    [[$inst getMaster] getName] $distance [expr { $fence eq "NULL" ? "none" : [$fence getName] }]]
}
close $report

# =============================================================================
# Scan chains
# =============================================================================

# A new flop goes on its neighbour's chain right after it: it takes the
# neighbour's scan output, and the flop that followed takes the new one's
foreach entry $new_registers {
  lassign $entry inst like_name
  set like [$design findInst [db_name $like_name]]
  set scan_net [[$like findITerm Q] getNet]
  set followers {}
  foreach iterm [$scan_net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } { lappend followers $iterm }
  }
  if { [llength $followers] != 1 } {
    error "eco: [$like getName] has [llength $followers] scan followers"
  }
  set follower [lindex $followers 0]
  $follower disconnect
  $follower connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $scan_net
  [$inst findITerm SCE] connect [[$like findITerm SCE] getNet]
  puts "eco: [$inst getName] on the chain after [$like getName]"
}

# The chain of a flop is found by following the scan path to the lockup
# latch at the chain's end, and the released chain report gains the new
# flops
proc chain_of { inst } {
  global design
  for { set step 0 } { $step < 100000 } { incr step } {
    if { [regexp {^scan_lockup([0-9]+)_} [$inst getName] -> chain] } { return $chain }
    # the scan output may pass buffers and inverters that the repair added
    set nets [list [[$inst findITerm Q] getNet]]
    set next ""
    while { $next eq "" && [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SCD" || ([string match "scan_lockup*" [$load getName]] && $pin eq "D") } {
          set next $load
        } elseif { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]] } {
          lappend nets [[$load findITerm [expr { [string match "*inv*" [[$load getMaster] getName]] ? "Y" : "X" }]] getNet]
        }
      }
    }
    if { $next eq "" } { error "eco: the scan path from [$inst getName] ends nowhere" }
    set inst $next
  }
  error "eco: the scan path from [$inst getName] does not end"
}

set chain_added [dict create]
foreach entry $new_registers {
  dict incr chain_added [chain_of [lindex $entry 0]]
}
set released_chains [open [file dirname $::env(ECO_START)]/reports/scan_chains.txt]
set chains [open $build_dir/reports/scan_chains.txt w]
foreach line [split [string trimright [read $released_chains] "\n"] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  set chain [lindex $fields 0]
  if { [string is integer -strict $chain] && [dict exists $chain_added $chain] } {
    lset fields 4 [expr { [lindex $fields 4] + [dict get $chain_added $chain] }]
    set line [format "%-6s %-12s %-12s %-19s %5d %6d  %s" {*}$fields]
  }
  puts $chains $line
}
close $released_chains
close $chains
puts "eco: new flops by chain: $chain_added"

# =============================================================================
# Clock leaves
# =============================================================================

# A new flop takes its neighbour's clock leaf unless that leaf already
# drives the library's fanout limit. It then takes the leaf of the same tree
# with room, or a new copy of a leaf whose branch has room, whose clock
# arrives closest to the neighbour's, counting 0.5 ps a micron of distance,
# so that the tree's insertion delay and skew stay as built. Taken by
# distance alone, such leaves brought new flops 0.5 ns early at the strip
# (run f01-eco).
proc sinks_of { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr count }
  }
  return $count
}

set clock_copies {}
# A copy made here is not timed yet, and takes the arrival of its original
set copy_arrival [dict create]
proc driver_arrival { inst } {
  global copy_arrival
  if { [dict exists $copy_arrival [$inst getName]] } {
    return [dict get $copy_arrival [$inst getName]]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  error "eco: [$inst getName] drives nothing"
}

estimate_parasitics -placement
set copy_count 0
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  if { [sinks_of $leaf] <= $kit(max_fanout) } { continue }
  set driver ""
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  # Copies of the driver hang on the same inputs: the other leaves under
  # the same branch, or the clones of a clock gate
  set inputs [lsort [lmap iterm [$driver getITerms] {
    expr { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue] }
  }]]
  regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$driver getName] -> tree
  lassign [$inst getLocation] x y
  set aim [driver_arrival $driver]
  set best ""
  set best_cost 0
  foreach other [$design getInsts] {
    if { [$other getMaster] ne [$driver getMaster] } { continue }
    set other_inputs [lsort [lmap iterm [$other getITerms] {
      expr { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue] }
    }]]
    if { $other_inputs ne $inputs && !([info exists tree] && [string match "clkbuf_leaf_*_$tree" [$other getName]]) } {
      continue
    }
    set net [[lindex [lmap iterm [$other getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getNet]
    set feed [lindex [lmap iterm [$other getITerms] {
      expr { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? [$iterm getNet] : [continue] }
    }] 0]
    # a leaf with room, or else a copy of it where its branch has room
    if { [sinks_of $net] < $kit(max_fanout) } {
      set copy 0
    } elseif { $feed ne "" && [sinks_of $feed] < $kit(max_fanout) } {
      set copy 1
    } else {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr { (abs($ox - $x) + abs($oy - $y)) / double($dbu) }]
    # arrival in ps, wire at 0.5 ps a micron, and 5 ps for a new cell
    set cost [expr { abs([driver_arrival $other] - $aim) * 1000.0 + 0.5 * $distance + 5.0 * $copy }]
    if { $best eq "" || $cost < $best_cost } {
      set best $net
      set best_driver $other
      set best_copy $copy
      set best_cost $cost
      set best_distance $distance
    }
  }
  unset -nocomplain tree

  # The copy stands beside the leaf it copies, so that the branch's other
  # sinks see no more wire than before
  if { $best ne "" && $best_copy } {
    set copy [odb::dbInst_create $design [$best_driver getMaster] "[$best_driver getName]_eco[incr copy_count]"]
    dict set copy_arrival [$copy getName] [driver_arrival $best_driver]
    foreach iterm [$best_driver getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
      if { [$iterm isOutputSignal] } {
        set best [odb::dbNet_create $design "[$net getName]_eco$copy_count"]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $best
      } else {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    lassign [$best_driver getLocation] dx dy
    $copy setLocation $dx $dy
    $copy setPlacementStatus PLACED
    lappend new_cells $copy
    lappend clock_copies $copy
  }
  if { $best eq "" } { error "eco: no clock leaf has room for [$inst getName]" }
  $clock_pin disconnect
  $clock_pin connect $best
  lappend old_nets [$leaf getName]
  puts [format "eco: %s clocked from %s, %.1f um away, cost %.0f" [$inst getName] [$best getName] \
    $best_distance $best_cost]
}

if { [llength $clock_copies] > 0 } {
  set held {}
  foreach inst [$design getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $clock_copies $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# =============================================================================
# Routing of the changed nets
# =============================================================================

set changed_nets [dict create]
foreach name [concat $thinned $old_nets] {
  dict set changed_nets $name 1
}
set rerouted 0
foreach net [$design getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set touched 0
  foreach iterm [$net getITerms] {
    if { [lsearch -exact $new_cells [$iterm getInst]] >= 0 } { set touched 1 }
  }
  if { $touched || [string match "eco_net_*" [$net getName]] || [dict exists $changed_nets [$net getName]] } {
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
}
global_route -end_incremental
puts "eco: $rerouted nets to route again"

# The nets that the ECO touched, which alone its repair may buffer
set touched_nets [open $build_dir/reports/eco_nets.txt w]
foreach net [$design getNets] {
  if { [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} } {
    puts $touched_nets [$net getName]
  }
}
close $touched_nets

filler_placement $kit(fill_cells)
global_connect
detailed_route -output_drc $build_dir/reports/eco_function_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/eco_function_antenna.rpt

extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef

# =============================================================================
# Results
# =============================================================================

report_stage eco_function

write_db      $build_dir/routed.odb
write_def     $build_dir/routed.def
write_verilog -remove_cells $kit(fill_cells) $build_dir/routed.v
