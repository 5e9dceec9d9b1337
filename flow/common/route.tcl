# -----------------------------------------------------------------------------
# route.tcl : fill, detailed route and extraction
# -----------------------------------------------------------------------------

source $flow_dir/common/report.tcl
source $flow_dir/common/clocks.tcl
source $flow_dir/common/reroute.tcl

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

route_again $build_dir/reports/route_drc.rpt
check_antennas -report_file $build_dir/reports/antenna.rpt

# =============================================================================
# Parasitics and clock arrivals
# =============================================================================

# The extraction is timed as read back from its file: timed straight from
# the extractor, the slow corner took the fast corner's wires.
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef

# The clock arrivals are read in the stage's own mode. The repairs of the
# ECO stage leave the trees alone.
set report [open $build_dir/reports/clocks_route.rpt w]
foreach clock $block(clocks) {
  clock_arrivals $clock max $report
  clock_arrivals $clock min $report
}
close $report

# =============================================================================
# Results
# =============================================================================

report_stage route

write_db      $build_dir/routed.odb
write_def     $build_dir/routed.def
write_verilog -remove_cells $kit(fill_cells) $build_dir/routed.v
