# -----------------------------------------------------------------------------
# settings.tcl : group partition floorplan, grid and placement settings
# -----------------------------------------------------------------------------

set block(top)  brambling_group
set block(name) group

# =============================================================================
# Floorplan
# =============================================================================

# Die of 4000 sites by 242 rows, with one row and ten sites of margin
set block(die)        {0 0 1920.0 914.76}
set block(core)       {4.80 3.78 1915.20 910.98}

# Macro row against the north edge, west to east; gap is the pin gap
set block(macro_row)  {u_ring0 u_templates gap u_ring1}
set block(pin_gap)    100.0
set block(orient)     R0
set block(halo)       {5.0 10.0}

# Pin gap cells are held to half density, to leave its tracks to the ports
set block(gap_density) 50

# Sample ports under their channels: channel c lies under u_ring0 for c < 2
# and under u_ring1 otherwise, in the half of that macro given here
set block(channel_macro) {u_ring0 u_ring0 u_ring1 u_ring1}
set block(channel_half)  {0 1 0 1}
set block(south_ports)   {smp_clk smp_rst_n}
set block(pin_layers)    {Metal2 Metal4}

# Edge of each port, the first pattern that matches deciding
set block(pin_sides) {
  {smp_data* south channel}
  {smp_ovr*  south channel}
  {smp_clk   south}
  {smp_rst_n south}
  {*         north gap}
}

# =============================================================================
# Power grid
# =============================================================================

set block(rail_width)    0.44
set block(strap_layer)   TopMetal1
set block(strap_width)   4.0
set block(strap_pitch)   75.6
set block(strap_offset)  13.6
set block(macro_strap_layer) Metal5
set block(macro_strap_width) 2.0
set block(macro_strap_pitch) 20.0

# =============================================================================
# Placement
# =============================================================================

set block(density)       0.60

# Cells and macros over the core once placed, before the clock tree and
# repair add some 17 % to the cells: above 49 % the routed layout would
# miss the 53 % target
set block(place_utilization) {42.0 49.0}

# Fences are sized for their cells at this density, which leaves room for
# scan, the clock tree and repair
set block(fence_density) 0.50
set block(least_band)    60.0

# Registers of the sample band by their clock, and each channel's CFD and
# baseline by instance name (%d is the channel)
set block(sample_clock)     smp_clk
set block(channel_patterns) {{^g_cfd\[%d\]\.} {^u_capture\.g_channel\[%d\]\.}}
set block(fitter_pattern)   {^u_fit\.u_fitter\.}

# =============================================================================
# Routing
# =============================================================================

set block(signal_layers) Metal2-Metal5
set block(clock_layers)  Metal2-Metal5
