# -----------------------------------------------------------------------------
# settings.tcl : strip top floorplan, grid and placement settings
# -----------------------------------------------------------------------------

set block(top)  brambling_strip
set block(name) strip

# =============================================================================
# Floorplan
# =============================================================================

# Die of 16292 sites by 361 rows, with one row and ten sites of margin
set block(die)  {0 0 7820.16 1364.58}
set block(core) {4.80 3.78 7815.36 1360.80}

# Four groups west to east along the south edge, two rows up, with 20 um
# channels between them and 40 um at the ends
set block(groups)        {u_group0 u_group1 u_group2 u_group3}
set block(group_x)       40.0
set block(group_y)       7.56
set block(group_channel) 20.0

# Event buffer SRAMs against the north edge at the middle, west to east,
# with the north ports in the gap between them
set block(macro_row) {u_event_buffer.u_event_lo gap u_event_buffer.u_event_hi}
set block(pin_gap)   150.0
set block(orient)    R0
set block(halo)      {5.0 10.0}
set block(group_halo) 5.0

set block(pin_layers) {Metal2 Metal4}

# Edge of each port, the first pattern that matches deciding
set block(pin_sides) {
  {smp_*     south group}
  {scan_*    west}
  {test_mode west}
  {*         north gap}
}

# =============================================================================
# Power grid
# =============================================================================

# TopMetal2 straps run the length of the strip and cross the groups'
# TopMetal1 supply pins; TopMetal1 straps feed the rails of the north band
set block(rail_width)        0.44
set block(strap_layer)       TopMetal2
set block(strap_width)       8.0
set block(strap_pitch)       75.6
set block(strap_offset)      20.0
set block(band_strap_layer)  TopMetal1
set block(band_strap_width)  4.0
set block(band_strap_pitch)  75.6
set block(band_strap_offset) 13.6
set block(macro_strap_layer) Metal5
set block(macro_strap_width) 2.0
set block(macro_strap_pitch) 20.0

# =============================================================================
# Placement
# =============================================================================

set block(density)       0.60
set block(fence_density) 0.60

# Cells, SRAMs and groups over the core once placed: the groups and SRAMs
# alone take 69 %
set block(place_utilization) {68.0 75.0}

# Logic under the SRAM pair: readout, buffer control and register port
set block(under_sram_pattern) {^u_(readout|event_buffer|reg_frontend|reg_bridge|top_regs|tclr_sequencer)\.}
set block(coincidence_pattern) {^u_coincidence\.}
set block(merger_pattern)     {^u_merger\.}
set block(link_pattern)       {^u_link%d\.}
set block(link_reach)         100.0

# =============================================================================
# Routing
# =============================================================================

set block(signal_layers) Metal2-TopMetal1
set block(clock_layers)  Metal2-TopMetal1
