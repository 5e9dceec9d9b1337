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
# Parasitics and results
# =============================================================================

# The extraction is timed as read back from its file: timed straight from
# the extractor, the slow corner took the fast corner's wires.
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

set report [open $build_dir/reports/clocks_route.rpt w]
foreach clock $block(clocks) {
  clock_arrivals $clock max $report
  clock_arrivals $clock min $report
}
close $report
report_stage route

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $kit(fill_cells) $build_dir/final.v
