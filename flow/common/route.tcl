# -----------------------------------------------------------------------------
# route.tcl : fill, detailed route and final database
# -----------------------------------------------------------------------------

source $flow_dir/common/report.tcl
source $flow_dir/common/clocks.tcl

# =============================================================================
# Fill
# =============================================================================

# Fill goes in before the router, so that it routes around the fill's
# metal. The kit's decap cells are left out because they break rule M1.b.
filler_placement $kit(fill_cells)
global_connect
check_placement -verbose

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/antenna.rpt

# =============================================================================
# Parasitics and clock arrivals
# =============================================================================

# The extraction is timed as read back from its file: timed straight from
# the extractor, the slow corner took the fast corner's wires.
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# The clock arrivals are read in the stage's own mode, before any other
# mode joins the session. The hold repair below leaves the trees alone.
set report [open $build_dir/reports/clocks_route.rpt w]
foreach clock $block(clocks) {
  clock_arrivals $clock max $report
  clock_arrivals $clock min $report
}
close $report

# =============================================================================
# Repair on the routed wires
# =============================================================================

# Hold was repaired against estimated wires, and the router puts long wires
# on the upper layers, whose lower capacitance took 0.23 ns from the strip's
# scan input paths. A level that lists its modes is repaired once more on
# the extracted wires, in all modes at once, and the nets of the new and
# resized cells are routed again.
if { [info exists block(route_hold_modes)] } {
  set design [ord::get_db_block]

  # Sign-off times the slow corner with 1.12 times the extracted
  # capacitance and the fast corner with 0.88 times. Read at its nominal
  # value, the link from group 0 to the merger, on long wires behind small
  # inverters, looked 0.67 ns better than sign-off found it (s11). The
  # repair therefore reads the extraction scaled alike.
  proc read_scaled_spef { } {
    global build_dir flow_dir corners
    foreach corner $corners {
      set scaled $build_dir/final_$corner.spef
      exec python3 $flow_dir/../scripts/scale_spef.py $build_dir/final.spef $scaled \
        [dict get {slow 1.12 fast 0.88} $corner]
      read_spef -corner $corner $scaled
      read_spef -name routed_$corner $scaled
    }
  }
  read_scaled_spef

  # The first mode takes over the stage's constraints. Each other mode gets
  # its scenes before its constraints are read, so that its port budgets
  # find the clock arrivals.
  lassign $block(route_hold_modes) first_mode first_sdc
  read_sdc -mode $first_mode $first_sdc
  foreach {mode sdc} [lrange $block(route_hold_modes) 2 end] {
    set_mode $mode
    foreach corner $corners {
      set libs $kit(lib,$corner)
      if { [info exists ::env(FLOW_LIB_[string toupper $corner])] } {
        lappend libs {*}$::env(FLOW_LIB_[string toupper $corner])
      }
      define_scene ${mode}_$corner -mode $mode -liberty $libs -spef routed_$corner
    }
    read_sdc $sdc
  }
  set_mode $first_mode

  foreach inst [$design getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }

  # The wires of the sample ports are kept as they are, because the group
  # pads the capture bits and the only row near their pins is taken by the
  # port buffers. Hold buffers put on them landed in the north band, and
  # their wires overfilled the channels between the groups.
  set sample_nets [get_nets -of_objects [get_ports $block(sample_ports)]]
  set sample_buffers [get_cells -of_objects [get_pins -of_objects $sample_nets -filter "direction == input"]]
  lappend sample_nets {*}[get_nets -of_objects [get_pins -of_objects $sample_buffers -filter "direction == output"]]
  set_dont_touch $sample_nets

  remove_fillers
  global_route -start_incremental
  repair_design -cap_margin $block(route_cap_margin) -slew_margin $block(route_slew_margin)

  repair_timing -setup -setup_margin $block(route_setup_margin)

  # With a hold margin of zero or more, repair also pads many ends that meet
  # hold narrowly, which took 440 buffers and more new wires than the band
  # could route. The margin is therefore carried by the clocks' hold
  # uncertainty for the repair, which pads only the ends that miss.
  foreach {mode sdc} $block(route_hold_modes) {
    set_mode $mode
    set_clock_uncertainty -hold [expr { $block(hold_uncertainty) + $block(hold_margin) }] [all_clocks]
  }
  set_mode $first_mode
  repair_timing -hold -hold_margin -0.001 -max_buffer_percent $block(hold_buffer_percent)
  foreach {mode sdc} $block(route_hold_modes) {
    set_mode $mode
    set_clock_uncertainty -hold $block(hold_uncertainty) [all_clocks]
  }
  set_mode $first_mode
  unset_dont_touch $sample_nets

  # New and resized cells, and the nets on their pins
  set changed [dict create]
  set touched [dict create]
  foreach inst [$design getInsts] {
    set name [$inst getName]
    if { [info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName] } { continue }
    dict set changed $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } { dict set touched [$net getName] $net }
    }
  }
  puts "route: repair changed [dict size $changed] cells on [dict size $touched] nets"

  # Only those cells move, and only their nets lose their wires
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
  detailed_route -output_drc $build_dir/reports/route_hold_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/reports/antenna.rpt

  extract_parasitics -ext_model_file $kit(rcx_rules)
  write_spef $build_dir/final.spef
  read_scaled_spef
}

# =============================================================================
# Results
# =============================================================================

report_stage route

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $kit(fill_cells) $build_dir/final.v
