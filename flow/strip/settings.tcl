# -----------------------------------------------------------------------------
# settings.tcl : strip top floorplan, grid and placement settings
# -----------------------------------------------------------------------------

set block(top)  brambling_strip
set block(name) strip

# =============================================================================
# Floorplan
# =============================================================================

# Built up from the group in whole sites and rows: four groups of 1,920.00
# um, three channels of 20.16 um (42 sites) and 40.32 um at each end make
# 7,821.12 um (16,294 sites). A south margin of 15.12 um, the group's
# 948.78 um, a channel of 18.90 um and a north band of 415.80 um make
# 1,398.60 um (370 rows), so the strip is 5.59 times as long as it is tall.
set block(die)  {0 0 7821.12 1398.60}
set block(core) {4.80 3.78 7816.32 1394.82}

# Four groups west to east along the south edge
set block(groups)        {u_group0 u_group1 u_group2 u_group3}
set block(group_x)       40.32
set block(group_y)       15.12
set block(group_channel) 20.16

# Event buffer SRAMs against the north edge at the middle, west to east,
# with the north ports in the gap between them
set block(macro_row) {u_event_buffer.u_event_lo gap u_event_buffer.u_event_hi}
set block(pin_gap)   150.0
set block(orient)    R0
set block(halo)      {5.0 10.0}
set block(group_halo) 5.0

set block(pin_layers) {Metal2 Metal4}

# Sample ports, whose buffers stand in the first row under the groups
set block(sample_ports) {smp_[do]*}

# Scan outputs, whose buffers stand beside their pins on the west edge
set block(scan_ports)       {scan_out*}
set block(scan_port_column) 40.0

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
set block(channel_strap_layer)   Metal4
set block(channel_strap_width)   2.0
set block(channel_strap_spacing) 2.0
set block(macro_strap_layer) Metal5
set block(macro_strap_width) 2.0
set block(macro_strap_pitch) 20.0

# =============================================================================
# Placement
# =============================================================================

set block(density)       0.60

# The coincidence stage and merger are sized for 45 % density. At 60 % the
# coincidence stage's wires that turn under the SRAM pair at its west corner
# overflowed the global routes there. The link receivers keep 60 %, since a
# taller receiver under that corner left the logic under the SRAMs at 76 %
# (runs lp-x07 to lp-F3).
set block(fence_density)      0.45
set block(link_fence_density) 0.60

# The band strap at that corner takes most of Metal2 in its column with the
# via stacks that bring it down to the rails, and group 1's link receiver
# stands beside it, so no cell stands within 8 um of it below the SRAMs.
# With 4 um the repaired strip's detailed routes ended with 673 faults in
# that column (runs r08 and x1).
set block(corner_strap_clearance) 16.0

# Nets with more loads than this get buffer trees of these cells
set block(wide_net)    64
set block(tree_leaf)   sg13g2_buf_4
set block(tree_branch) sg13g2_buf_8

# The scan enable comes from the west edge, up to 7 mm from its loads, so
# its tree hangs on a trunk with a repeater every 500 um. Other nets that
# the constraints hold constant get trunks alike where they reach farther.
set block(tree_span)   500

# Ports that the constraints of every mode hold at a constant
set block(mode_ports)  {scan_en test_mode}

# Cells, SRAMs and groups over the core once placed: the groups and SRAMs
# alone take 70.9 %, and the strip's own cells about 3 points more
set block(place_utilization) {70.0 76.0}

# Logic under the SRAM pair: readout, buffer control and register port
set block(under_sram_pattern) {^u_(readout|event_buffer|reg_frontend|reg_bridge|top_regs|tclr_sequencer)\.}
set block(coincidence_pattern) {^u_coincidence\.}
set block(merger_pattern)     {^u_merger\.}
set block(link_pattern)       {^u_link%d\.}
set block(link_reach)         100.0

# =============================================================================
# Clock trees and scan
# =============================================================================

# Each clock of the strip's own logic enters through its mux
set block(clock_muxes) {
  core_clk u_core_clock_mux.u_mux
  rdo_clk  u_rdo_clock_mux.u_mux
  cfg_clk  u_cfg_clock_mux.u_mux
}

# core_clk also reaches the groups' own muxes, through a tree from its port
set block(clock_trunks) {core_clk}

set block(clocks) {core_clk rdo_clk cfg_clk}

# The library's fanout limit of 8 binds the leaves of the tree too
set block(cts_buffers)      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block(cts_root_buffer)  sg13g2_buf_16
set block(cts_cluster_size) 8
set block(cts_max_skew)     0.1
set block(gate_buffer)      sg13g2_buf_8
set block(cts_ndr)          half

# Every core_clk, rdo_clk and cfg_clk sink lands 4.5 to 5.1 ns after its
# port at the slow corner, so the strip's own core_clk tree is delayed
# until its mean is 4.65 to 4.77 ns at placement. The routed trees came
# out about 0.1 ns later than that estimate (s11). The other clocks and
# the groups' pins are matched to that mean below.
set block(clock_insertion)    {core_clk 4.70 0.05}

# rdo_clk meets core_clk at the event buffer, and in shift cfg_clk shares
# the port-skew bar with both, so their short trees start late to land
# with the long core_clk tree
set block(clock_matches)      {rdo_clk core_clk cfg_clk core_clk}
set block(delay_cell)         {sg13g2_dlygate4sd3_1 0.5 sg13g2_dlygate4sd1_1}
set block(clock_match_margin) 0.1

# Each group's core_clk pin, with the group's own latency from its pin to
# its registers at the slow corner, as flat timing read it at the strip
# (1.07 to 1.24 ns, s11)
set block(block_clock_pins) {
  u_group0 core_clk core_clk 1.2
  u_group1 core_clk core_clk 1.2
  u_group2 core_clk core_clk 1.2
  u_group3 core_clk core_clk 1.2
}

# In shift scan_clk drives every mux and each group's scan_clk pin. The
# group's latency from that pin is longer than from its core_clk pin,
# because the pin's buffer drives both muxes and the lockup latches, and
# the group delays its core_clk tree's scan input to land with its smp_clk
# tree. Flat timing read 2.09 to 2.12 ns from the pin to the mean late
# arrival at the group's sinks at the slow corner (x03).
set block(shift_trees) {
  u_core_clock_mux.u_mux A1
  u_rdo_clock_mux.u_mux  A1
  u_cfg_clock_mux.u_mux  A1
}
set block(shift_blocks) {
  u_group0 scan_clk 2.11
  u_group1 scan_clk 2.11
  u_group2 scan_clk 2.11
  u_group3 scan_clk 2.11
}

# In shift every sink of the strip lands 4.5 to 5.1 ns after the scan_clk
# port, judged at the midpoint of early and late arrival. Around the mean
# late arrival of its tree, a group's or the strip's core_clk sinks spread
# from 0.35 ns earlier to 0.04 ns earlier at that midpoint (s14). Each
# tree's mean is therefore brought to 4.87 ns or up to one fine delay cell
# (0.18 to 0.25 ns) later, by matching to 4.97 ns with the 0.1 ns margin.
set block(shift_insertion) 4.97

# scan_clk runs from the west edge to the muxes and the groups' pins on a
# trunk of repeaters, one every 800 um, which repair leaves alone. Left to
# repair, the net got small buffers with slews of 0.8 ns and reached group 3
# at 4.3 ns, too late for the window (s11). With a repeater every 400 um,
# group 3's pin was reached so late that, once the groups delayed their
# core_clk trees in shift, its sinks could land no earlier than 0.24 ns
# after their target (x03). Each repeater costs more than its wire.
set block(clock_port_trunks) {scan_clk 800 sg13g2_buf_16}

set block(setup_margin)        0.4
set block(hold_margin)         0.1
set block(hold_buffer_percent) 10

# The fences go once the strip is placed, so that repair can put its
# buffers beside the pins that they serve
set block(release_fences)      1

# Hold buffers take at most this share of the standard-cell area
set block(hold_area_pct)       10

# The strip's own chains: input, output, the clocks of their flops in
# turn, and whether they end in a lockup latch
set block(chains) {
  {scan_in[8] scan_out[8] {core_clk}        0}
  {scan_in[9] scan_out[9] {rdo_clk cfg_clk} 0}
}

# Each group chain between the head and tail registers of its link in the
# RTL: strip ports, group, group pins, link instance and the fence of the
# group's link receiver, which the link joins
set block(block_chains) {
  {scan_in[0] scan_out[0] u_group0 scan_in[0] scan_out[0] u_scan_link0 link0}
  {scan_in[1] scan_out[1] u_group0 scan_in[1] scan_out[1] u_scan_link1 link0}
  {scan_in[2] scan_out[2] u_group1 scan_in[0] scan_out[0] u_scan_link2 link1}
  {scan_in[3] scan_out[3] u_group1 scan_in[1] scan_out[1] u_scan_link3 link1}
  {scan_in[4] scan_out[4] u_group2 scan_in[0] scan_out[0] u_scan_link4 link2}
  {scan_in[5] scan_out[5] u_group2 scan_in[1] scan_out[1] u_scan_link5 link2}
  {scan_in[6] scan_out[6] u_group3 scan_in[0] scan_out[0] u_scan_link6 link3}
  {scan_in[7] scan_out[7] u_group3 scan_in[1] scan_out[1] u_scan_link7 link3}
}

# First stages of the synchronizers, which no chain ends on
set block(sync_first_stage) {\.stage1(\[[0-9]+\])?(\$|$)}

# =============================================================================
# Routing
# =============================================================================

set block(signal_layers) Metal2-TopMetal1
set block(clock_layers)  Metal2-TopMetal1

# The global router keeps the whole of every layer. Holding back 30 % of
# Metal2 and 10 % of Metal3 left 152 to 306 overflowed edges at the west
# corner of the SRAM pair, where the coincidence stage's wires turn down
# under the macros. The router gets more rounds to remove the last of it.
set block(grt_adjustments) {Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0}
set block(grt_rounds)      200

# Diodes beside each gate that a group drives
set block(antenna_diodes) block_loads

# Antenna ratios are repaired to this many percent below the limit
set block(antenna_margin) 30

# Hold is repaired once more on the extracted wires, in both modes, so the
# global routes pad only the ends that miss
set block(grt_hold_margin) -0.001

# =============================================================================
# ECO
# =============================================================================

# The routed layout is repaired in both modes at once, on the extracted
# wires scaled as sign-off scales them. Slew and load are repaired to this
# many percent below their limits, setup and hold to these margins in ns.
set block(eco_modes) {
  func  constraints/strip_func.sdc
  shift constraints/strip_shift.sdc
}
set block(eco_cap_margin)   20
set block(eco_slew_margin)  20
set block(eco_setup_margin) 0.15
set block(eco_hold_margin)  0.1

# A net still over a limit once routed is split by this buffer
set block(eco_split_buffer) sg13g2_buf_4

# Hold uncertainty of every clock in both modes, as the constraints set it
set block(hold_uncertainty) 0.050

# The stage times the routed strip on sign-off's extraction (flow step
# extract.tcl), because the clock windows leave less room than the two
# extractions differ by at the clock pins
set block(eco_spef) routed_rcx.spef

# Every core_clk and scan_clk sink must land 4.5 to 5.1 ns after its port,
# judged at the midpoint of early and late arrival at the slow corner. On
# the sign-off extraction of r01, the strip's own core_clk sinks spread
# from 0.20 ns before their mean to 0.22 ns after it, and a group's from
# 0.08 ns before to 0.10 ns after, so every mean of func is set to 4.80 ns.
# In shift the strip's sinks spread 0.20 ns before to 0.22 ns after their
# mean, and a group's 0.14 ns before to 0.18 ns after (x03), so a group's
# mean may lie from 4.64 to 4.92 ns and the strip's from 4.70 to 4.88 ns.
# The targets are 4.74 and 4.79 ns, below the group's middle, because
# sign-off found the means up to 0.054 ns (c04-clocks) and 0.08 ns
# (r08-signoff) later than this stage predicted. The skew is then about
# 0.42 ns. A group's registers follow its clock
# pin by 1.389 ns in func (r01) and 2.20 ns in shift (x03, 0.24 to 0.26 ns
# more than before the group's own shift matching), at the midpoint, and
# its arc from the pin to link_valid follows the pin's slew.
set block(eco_clock_pins) {
  func  u_core_clock_mux.u_mux A0       {}                 4.80
  func  u_group0               core_clk {link_valid 1.389} 4.80
  func  u_group1               core_clk {link_valid 1.389} 4.80
  func  u_group2               core_clk {link_valid 1.389} 4.80
  func  u_group3               core_clk {link_valid 1.389} 4.80
  shift u_core_clock_mux.u_mux A1       {}                 4.79
  shift u_rdo_clock_mux.u_mux  A1       {}                 4.79
  shift u_cfg_clock_mux.u_mux  A1       {}                 4.79
  shift u_group0               scan_clk {link_valid 2.20}  4.74
  shift u_group1               scan_clk {link_valid 2.20}  4.74
  shift u_group2               scan_clk {link_valid 2.20}  4.74
  shift u_group3               scan_clk {link_valid 2.20}  4.74
}
set block(eco_clock_cells)  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
                             sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set block(eco_clock_margin) 0.03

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
