# -----------------------------------------------------------------------------
# cts.tcl : clock trees, timing and hold repair in functional mode
# -----------------------------------------------------------------------------

source $flow_dir/common/report.tcl
source $flow_dir/common/clocks.tcl

set design [ord::get_db_block]
set dbu    [$design getDefUnits]
lassign $block(core) core_lx core_ly core_ux core_uy

# =============================================================================
# Fences
# =============================================================================

# A level may let its fences go once it is placed. Repair places its
# buffers legally at once, so a buffer for a pin inside an exclusive fence
# stood outside it, on the strip up to 166 um from the SRAM pin that it
# served, and each later round of repair added another (s12).
if { [info exists block(release_fences)] && $block(release_fences) } {
  foreach group [$design getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$design getRegions] {
    odb::dbRegion_destroy $region
  }
}

# =============================================================================
# Clock muxes and gates
# =============================================================================

# Each tree starts at its clock mux, which stands at the core's edge next
# to the clock's port, so that the wire from the port is short.
foreach {port mux} $block(clock_muxes) {
  lassign [[$design findBTerm $port] getFirstPinLocation] placed x y
  set y [expr { min(max($y / double($dbu), $core_ly), $core_uy - $kit(row_height)) }]
  set inst [$design findInst $mux]
  $inst setLocation $x [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

source $flow_dir/common/trees.tcl
split_clock_gates $kit(clock_gate) $block(cts_cluster_size) $block(gate_buffer)
global_connect
detailed_placement

# =============================================================================
# Clock trees
# =============================================================================

# The trees are built behind the muxes, and from the ports of clocks that
# also reach blocks, and stop at the gates' buffers. They are bounded in
# skew, or the builder spends skew on timing and the port registers drift
# from the clock's mean.
set roots {}
foreach {port mux} $block(clock_muxes) {
  lappend roots [[[[$design findInst $mux] findITerm X] getNet] getName]
}
foreach port $block(clock_trunks) {
  lappend roots [[[$design findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $roots -buf_list $block(cts_buffers) -root_buf $block(cts_root_buffer) \
  -sink_clustering_size $block(cts_cluster_size) -max_skew $block(cts_max_skew) -apply_ndr $block(cts_ndr)

# =============================================================================
# Constraints behind the tree
# =============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl

estimate_parasitics -placement

# A clock whose sinks must land in a window after its port is delayed
# ahead of its mux until its mean arrival is within margin of the window's
# middle. The other clocks and the blocks are matched to it below.
foreach {clock target margin} $block(clock_insertion) {
  delay_pin [dict get $block(clock_muxes) $clock] A0 \
    [list expr "$target - \[mean_arrival $clock\]"] $block(delay_cell) $margin
}

# Clocks that meet another on timed paths start later where their trees
# are shorter
foreach {clock reference} $block(clock_matches) {
  match_clock $clock [dict get $block(clock_muxes) $clock] $reference $block(delay_cell) $block(clock_match_margin)
}

# Blocks' clock pins are delayed alike, so that their registers land with
# this level's
foreach {inst pin clock latency} $block(block_clock_pins) {
  match_block_pin $inst $pin $clock $latency $block(delay_cell) $block(clock_match_margin)
}

# =============================================================================
# Repair
# =============================================================================

repair_design
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin) -max_buffer_percent $block(hold_buffer_percent)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# Results
# =============================================================================

set report [open $build_dir/reports/clocks_cts.rpt w]
foreach clock $block(clocks) {
  clock_arrivals $clock max $report
  clock_arrivals $clock min $report
}
close $report
report_stage cts

write_db  $build_dir/cts_func.odb
