# -----------------------------------------------------------------------------
# settings_125.tcl : settings of the 125 MHz grade
# -----------------------------------------------------------------------------

# =============================================================================
# Group partition
# =============================================================================

# The group lets its fences go once it is placed, as the strip does. With
# them kept, the repair buffers of a net into the sample band were legalized
# outside the band, and each later round buffered the longer wires again:
# smp_rst_n reached its synchronizer through 70 buffers (7.8 ns), which
# broke the strip's bound of one sample period on that port (run g125-l02).
if { $block(name) eq "group" } {
  set block(release_fences) 1
}

# =============================================================================
# Scan clock
# =============================================================================

# With its fences let go, the group's two trees land within 0.18 ns of each
# other in shift as they are (run x03), so the core_clk tree's scan input
# gets no delay, and the strip keeps the scan_clk trunk and the group
# latencies with which this release was signed off. Release 1.0's group
# delays that input, which makes its latency from the scan_clk pin 0.26 ns
# longer and needs the faster trunk.
if { $block(name) eq "group" } {
  set block(shift_trees) {}
}
if { $block(name) eq "strip" } {
  set block(clock_port_trunks) {scan_clk 400 sg13g2_buf_16}
  set block(shift_blocks) {
    u_group0 scan_clk 1.85
    u_group1 scan_clk 1.85
    u_group2 scan_clk 1.85
    u_group3 scan_clk 1.85
  }
  set block(eco_clock_pins) [string map [list "link_valid 2.20" "link_valid 1.956"] $block(eco_clock_pins)]
}
