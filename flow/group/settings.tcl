# -----------------------------------------------------------------------------
# settings.tcl : group partition floorplan, grid and placement settings
# -----------------------------------------------------------------------------

set block(top)  brambling_group
set block(name) group

# =============================================================================
# Floorplan
# =============================================================================

# The core is sized at RTL freeze from the routed area of the first full
# pass (run g14-route): 571,391 um2 of standard cells and 381,020 um2 of
# macros at 53 % need 1.797 mm2, which the core's width of 1,910.40 um
# reaches at 249 rows (941.22 um, 52.97 %). The die is 4000 sites by 251
# rows, with one row and ten sites of margin.
set block(die)        {0 0 1920.0 948.78}
set block(core)       {4.80 3.78 1915.20 945.00}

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

# Nets with more loads than this get buffer trees of these cells
set block(wide_net)    64
set block(tree_leaf)   sg13g2_buf_4
set block(tree_branch) sg13g2_buf_8

# The group's trees lie close to their drivers and need no repeaters
set block(tree_span)   0

# Cells and macros over the core once placed. The clock tree, repair and
# hold buffers add about 7.6 % to the placed cells (g14), so 51 % placed
# predicts 53.3 % routed and 48 % predicts 50.1 %.
set block(place_utilization) {48.0 51.0}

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
# Clock trees and repair
# =============================================================================

set block(clocks) {smp_clk core_clk}

# Each clock enters through its mux, where the tree starts
set block(clock_muxes) {
  smp_clk  u_smp_clk_mux.u_mux
  core_clk u_core_clk_mux.u_mux
}

# Ports whose clock also reaches blocks, and gets a tree of its own
set block(clock_trunks) {}

# The library's fanout limit of 8 binds the leaves of the tree too
set block(cts_buffers)      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block(cts_root_buffer)  sg13g2_buf_16
set block(cts_cluster_size) 8
set block(cts_max_skew)     0.1
set block(gate_buffer)      sg13g2_buf_8
set block(cts_ndr)          half

# The group's trees are as short as they come: the strip's trunks bring
# its sinks into the insertion window
set block(clock_insertion)    {}

# No clock of the group meets another on a timed path in functional mode
set block(clock_matches)      {}
set block(delay_cell)         {sg13g2_dlygate4sd3_1 0.5 sg13g2_dlygate4sd1_1}
set block(clock_match_margin) 0.1
set block(block_clock_pins)   {}

# In shift scan_clk reaches the smp_clk mux at the south edge about 0.2 ns
# after the core_clk mux, and the smp_clk tree behind it is the longer.
# With both trees hung on scan_clk as they are, a group's sinks spread
# over 0.65 to 0.70 ns at the slow corner, over the 0.6 ns skew limit (run
# r08-signoff). The core_clk tree's scan input is therefore delayed until
# its mean lands with the smp_clk tree's.
set block(shift_trees) {
  u_smp_clk_mux.u_mux  A1
  u_core_clk_mux.u_mux A1
}
set block(shift_blocks) {}
set block(shift_insertion) 0

# At 0.05 ns of hold margin the extracted layout missed hold by 0.023 ns at
# the fast corner into the ring's address pins (g15-signoff), since the
# wires that routing adds are slower to estimate at the fast corner
set block(setup_margin)        0.2
set block(hold_margin)         0.10
set block(hold_buffer_percent) 10

# Hold buffers take at most this share of the standard-cell area
set block(hold_area_pct)       10

# =============================================================================
# Scan
# =============================================================================

# One chain in each clock tree: input, output, the clocks of its flops in
# turn, and whether it ends in a lockup latch for the strip's tail register
set block(chains) {
  {scan_in[0] scan_out[0] {smp_clk}  1}
  {scan_in[1] scan_out[1] {core_clk} 1}
}

# First stages of the synchronizers, which no chain ends on
set block(sync_first_stage) {\.stage1(\[[0-9]+\])?(\$|$)}

# =============================================================================
# Routing
# =============================================================================

set block(signal_layers) Metal2-Metal5
set block(clock_layers)  Metal2-Metal5

# Capacity held back from the global router on each layer. Metal2 is
# crowded by the cells' pins and Metal3 by the rows; with more held back
# (0.65, 0.5 and 0.15 above) the route overflowed at the fences' corners.
set block(grt_adjustments) {Metal2 0.35 Metal3 0.2 Metal4 0.05 Metal5 0.05}

# Diodes beside the first gate of every input, where the strip's wires end
set block(antenna_diodes) inputs

# Antenna ratios are repaired to this many percent below the limit
set block(antenna_margin) 30

# =============================================================================
# ECO
# =============================================================================

# The routed layout is checked in both modes on the extracted wires, scaled
# as sign-off scales them, and only what misses a limit is repaired. The
# group met every limit at its first routed pass with margins of zero, so
# none is added here.
set block(eco_modes) {
  func  constraints/group_func.sdc
  shift constraints/group_shift.sdc
}
set block(eco_cap_margin)   0
set block(eco_slew_margin)  0
set block(eco_setup_margin) 0.0
set block(eco_hold_margin)  0.0

# A net still over a limit once routed is split by this buffer
set block(eco_split_buffer) sg13g2_buf_4

# Hold uncertainty of every clock in both modes, as the constraints set it
set block(hold_uncertainty) 0.050

# =============================================================================
# Speed grades
# =============================================================================

# A grade other than the release's 115 MHz changes the settings in a file
# of its own
if { [info exists ::env(GRADE)] && $::env(GRADE) ne "115" } {
  source [file dirname [info script]]/../grade/settings_$::env(GRADE).tcl
}

# A derivative of the release changes the settings in a folder of its own
if { [info exists ::env(VARIANT)] && $::env(VARIANT) ne "" } {
  source [file dirname [info script]]/../$::env(VARIANT)/settings.tcl
}
