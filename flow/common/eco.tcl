# -----------------------------------------------------------------------------
# eco.tcl : last repairs on the routed database
# -----------------------------------------------------------------------------

source $flow_dir/common/report.tcl
source $flow_dir/common/clocks.tcl
source $flow_dir/common/reroute.tcl

set design [ord::get_db_block]

# =============================================================================
# Sign-off corners' parasitics
# =============================================================================

# A level may time its routed layout on sign-off's extraction instead of
# the stage's own
set eco_spef routed.spef
if { [info exists block(eco_spef)] } {
  set eco_spef $block(eco_spef)
}
read_scaled_spef $build_dir/$eco_spef eco

# =============================================================================
# Modes
# =============================================================================

# The first mode takes over the stage's constraints and its corners' scenes.
# Each other mode gets its scenes before its constraints are read, so that
# its port budgets find the clock arrivals.
lassign $block(eco_modes) first_mode first_sdc
read_sdc -mode $first_mode $first_sdc
set scenes($first_mode) $corners
foreach {mode sdc} [lrange $block(eco_modes) 2 end] {
  set_mode $mode
  set scenes($mode) {}
  foreach corner $corners {
    set libs $kit(lib,$corner)
    if { [info exists ::env(FLOW_LIB_[string toupper $corner])] } {
      lappend libs {*}$::env(FLOW_LIB_[string toupper $corner])
    }
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef routed_$corner
    lappend scenes($mode) ${mode}_$corner
  }
  read_sdc $sdc
}
set_mode $first_mode

# =============================================================================
# Misses
# =============================================================================

# Worst setup and hold slack of each mode and corner, and the slew,
# capacitance and fanout limits that are broken, against no margin
# Pins over their slew or capacitance limit, from the violators' report
proc limit_pins { file } {
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set stream [open $file r]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } { lappend pins $pin }
  }
  close $stream
  if { [llength $pins] == 0 } { error "eco: no violating pin could be read from $file" }
  return $pins
}

proc eco_figures { label } {
  global block scenes build_dir
  global limit_misses limit_pins
  set report [open $build_dir/reports/eco_$label.rpt w]
  set misses 0
  set limit_misses 0
  set limit_pins {}
  foreach {mode sdc} $block(eco_modes) {
    set_mode $mode
    foreach scene $scenes($mode) {
      foreach {kind delay} {setup max hold min} {
        set worst 1e9
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
          set worst [expr { min($worst, [$path_end slack] * 1e9) }]
        }
        if { $worst < 0 } { incr misses }
        set line [format "eco: %-7s %-5s %-12s %-6s slack %8.3f ns" $label $mode $scene $kind $worst]
        puts $line
        puts $report $line
      }
    }
    set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                  fanout [sta::max_fanout_violation_count]]
    dict for {limit count} $limits {
      incr misses $count
      incr limit_misses $count
      set line [format "eco: %-7s %-5s %-12s %-11s violations %d" $label $mode all $limit $count]
      puts $line
      puts $report $line
    }
    if { [dict get $limits slew] + [dict get $limits capacitance] > 0 } {
      lappend limit_pins {*}[limit_pins $build_dir/reports/eco_${label}_${mode}_limits.rpt]
    }
  }
  set_mode [lindex $block(eco_modes) 0]
  close $report
  return $misses
}
set misses_before [eco_figures before]

foreach inst [$design getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# =============================================================================
# Clock pins
# =============================================================================

# The delay chains ahead of the clock muxes and the blocks' clock pins
# were matched again on the routed layout, one mode to a session
# (clock_match.tcl), and their cells take the masters found there
if { [info exists block(eco_clock_pins)] } {
  foreach mode [lsort -unique [lmap {mode inst pin reference target} $block(eco_clock_pins) { set mode }]] {
    source $build_dir/clock_swaps_$mode.tcl
  }
}

# =============================================================================
# Repair
# =============================================================================

# At the strip the wires of the sample ports are kept as they are, because
# the group pads the capture bits and the only row near their pins is taken
# by the port buffers. Hold buffers put on them landed in the north band,
# and their wires overfilled the channels between the groups.
set sample_nets {}
if { [info exists block(sample_ports)] } {
  set sample_nets [get_nets -of_objects [get_ports $block(sample_ports)]]
  set sample_buffers [get_cells -of_objects [get_pins -of_objects $sample_nets -filter "direction == input"]]
  lappend sample_nets {*}[get_nets -of_objects [get_pins -of_objects $sample_buffers -filter "direction == output"]]
  set_dont_touch $sample_nets
}

remove_fillers
global_route -start_incremental
# Without a margin the design repair runs only on a broken limit, since it
# also buffers long wires that break none, which took 0.15 ns of setup
# from the group
if { $limit_misses > 0 || $block(eco_cap_margin) > 0 || $block(eco_slew_margin) > 0 } {
  repair_design -cap_margin $block(eco_cap_margin) -slew_margin $block(eco_slew_margin)
}

repair_timing -setup -setup_margin $block(eco_setup_margin)

# With a hold margin of zero or more, repair also pads many ends that meet
# hold narrowly, which took 440 buffers and more new wires than the strip's
# band could route. The margin is therefore carried by the clocks' hold
# uncertainty for the repair, which pads only the ends that miss it.
foreach {mode sdc} $block(eco_modes) {
  set_mode $mode
  set_clock_uncertainty -hold [expr { $block(hold_uncertainty) + $block(eco_hold_margin) }] [all_clocks]
}
set_mode $first_mode
repair_timing -hold -hold_margin -0.001 -max_buffer_percent $block(hold_buffer_percent)
foreach {mode sdc} $block(eco_modes) {
  set_mode $mode
  set_clock_uncertainty -hold $block(hold_uncertainty) [all_clocks]
}
set_mode $first_mode
if { [llength $sample_nets] > 0 } {
  unset_dont_touch $sample_nets
}

# =============================================================================
# Changed cells
# =============================================================================

# Cells whose master differs from the one recorded, or that are new, and
# the nets on their pins
proc eco_changes { masters_name report_file } {
  upvar #0 $masters_name masters
  set changed [dict create]
  set touched [dict create]
  set report [open $report_file w]
  puts $report [format "%-60s %-24s %s" instance before after]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [info exists masters($name)] } {
      if { $masters($name) eq $master } { continue }
      set before $masters($name)
    } else {
      set before new
    }
    dict set changed $name 1
    puts $report [format "%-60s %-24s %s" $name $before $master]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } { dict set touched [$net getName] $net }
    }
  }
  close $report
  return [list $changed $touched]
}

lassign [eco_changes master_before $build_dir/reports/eco_changes.rpt] changed touched
puts "eco: changed [dict size $changed] cells on [dict size $touched] nets, $misses_before misses before"

# =============================================================================
# Placement and routing of the changes
# =============================================================================

# Only the changed cells move, and only their nets lose their wires
proc eco_route { changed touched drc_report } {
  global kit build_dir
  set design [ord::get_db_block]
  set held {}
  foreach inst [$design getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name net} $touched {
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental

  filler_placement $kit(fill_cells)
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  route_again $drc_report
  check_antennas -report_file $build_dir/reports/eco_antenna.rpt

  extract_parasitics -ext_model_file $kit(rcx_rules)
  write_spef $build_dir/final.spef
  read_scaled_spef $build_dir/final.spef eco
}

# With nothing changed, the routed database is the final one as it stands
if { [dict size $changed] == 0 } {
  puts "eco: nothing to change, the routed database is final"
  report_stage eco
  foreach suffix {odb def v spef} {
    file copy -force $build_dir/routed.$suffix $build_dir/final.$suffix
  }
  exit
}

eco_route $changed $touched $build_dir/reports/eco_drc.rpt
set misses_after [eco_figures after]
puts "eco: $misses_after misses after"

# =============================================================================
# Limits on the routed changes
# =============================================================================

# A net that the router leads round a crowded corner can end over its
# capacitance limit, which the repair's estimates did not show. At 125 MHz
# two buffers west of the event buffer drove 0.31 pF of wire, routed east
# over u_event_lo and back under it. Repair on the global routes saw 0.03
# to 0.07 pF on these nets and changed nothing, and routing the nets
# around them again moved the miss to another net (run x03). Each net over
# a limit on the extracted layout therefore gets a buffer at the point of
# its wire farthest from its driver and loads, which halves the wire that
# either driver sees, up to two more times.
proc split_net { net master index } {
  set design [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm } else { lappend loads $iterm }
  }
  set wire [$net getWire]
  if { $driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0 || $wire eq "NULL" } {
    error "eco: [$net getName] is no routed net from a cell to cells, to split"
  }

  set ends {}
  foreach iterm [concat [list $driver] $loads] {
    lassign [$iterm getAvgXY] found x y
    lappend ends [list $x $y]
  }
  set farthest -1
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
    set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
    set nearest 1e12
    foreach end $ends {
      lassign $end end_x end_y
      set nearest [expr { min($nearest, abs($x - $end_x) + abs($y - $end_y)) }]
    }
    if { $nearest > $farthest } {
      set farthest $nearest
      set point [list $x $y]
    }
  }

  set name eco_split_$index
  set buffer [odb::dbInst_create $design [[ord::get_db] findMaster $master] $name]
  set split [odb::dbNet_create $design ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $split
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } { $iterm connect $net }
    if { [$iterm isOutputSignal] } { $iterm connect $split }
  }
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s split by %s at %.1f %.1f um" [$net getName] $name \
    [expr { [lindex $point 0] / double([$design getDefUnits]) }] [expr { [lindex $point 1] / double([$design getDefUnits]) }]]
}

set splits 0
for { set round 2 } { $round <= 3 && [llength $limit_pins] > 0 } { incr round } {
  set limit_nets [dict create]
  foreach name [lsort -unique $limit_pins] {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } { error "eco: no pin $name of the violators' report" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set limit_nets [$net getName] $net
  }
  puts "eco: round $round splits [dict size $limit_nets] nets over a limit"
  foreach inst [$design getInsts] {
    set master_round([$inst getName]) [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  dict for {name net} $limit_nets {
    split_net $net $block(eco_split_buffer) $splits
    incr splits
  }
  lassign [eco_changes master_round $build_dir/reports/eco_changes_$round.rpt] changed touched
  eco_route $changed $touched $build_dir/reports/eco_drc_$round.rpt
  set misses_after [eco_figures after_$round]
  puts "eco: $misses_after misses after round $round"
}

# =============================================================================
# Results
# =============================================================================

report_stage eco

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $kit(fill_cells) $build_dir/final.v
