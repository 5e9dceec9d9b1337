# -----------------------------------------------------------------------------
# grt.tcl : global route, repair and antennas
# -----------------------------------------------------------------------------

source $flow_dir/common/report.tcl

set design [ord::get_db_block]
set dbu    [$design getDefUnits]

# =============================================================================
# Antenna cells
# =============================================================================

# A hardened group is seen through an abstract without antenna figures, so
# the strip's wires to its pins are judged only in the merged layout. The
# group puts a diode beside the first gate of each input, and the strip one
# beside each gate that a group drives.
proc add_diode { net iterm name } {
  global kit
  set design [ord::get_db_block]
  set diode [odb::dbInst_create $design [[ord::get_db] findMaster $kit(antenna_cell)] $name]
  [$diode findITerm A] connect $net
  lassign [$iterm getAvgXY] found x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set diodes 0
if { $block(antenna_diodes) eq "inputs" } {
  foreach bterm [$design getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] == 0 } { continue }
    add_diode $net [lindex [$net getITerms] 0] "antenna_[string map {[ _ ] {}} [$bterm getName]]"
    incr diodes
  }
} else {
  foreach inst [$design getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $kit(macros) } { continue }
    foreach pin [$inst getITerms] {
      if { ![$pin isOutputSignal] || [$pin getNet] eq "NULL" } { continue }
      foreach load [[$pin getNet] getITerms] {
        if { ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] } { continue }
        add_diode [$pin getNet] $load "antenna_$diodes"
        incr diodes
      }
    }
  }
}
puts "grt: $diodes antenna cells"
global_connect
detailed_placement
check_placement -verbose

# =============================================================================
# Global route
# =============================================================================

foreach {layer share} $block(grt_adjustments) {
  set_global_routing_layer_adjustment $layer $share
}
# A level may give the router more rounds to remove the last overflow
set grt_rounds {}
if { [info exists block(grt_rounds)] } {
  set grt_rounds [list -congestion_iterations $block(grt_rounds)]
}
global_route -congestion_report_file $build_dir/reports/congestion_grt.rpt -verbose {*}$grt_rounds

estimate_parasitics -global_routing
report_stage grt_first

# =============================================================================
# Repair on global routes
# =============================================================================

# A level that repairs hold again on its routed wires sets its own margin
# here. Just under zero, repair pads only the ends that miss, and not the
# many that meet hold narrowly, whose padding overfilled the strip's band
# and stopped the global router.
set hold_margin $block(hold_margin)
if { [info exists block(grt_hold_margin)] } {
  set hold_margin $block(grt_hold_margin)
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $block(hold_buffer_percent)
detailed_placement
check_placement -verbose
global_route -end_incremental

global_route -start_incremental
repair_antennas $kit(antenna_cell) -ratio_margin $block(antenna_margin)
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage grt

write_db $build_dir/grt.odb
