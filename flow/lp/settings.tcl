# -----------------------------------------------------------------------------
# settings.tcl : power settings of release 1.3
# -----------------------------------------------------------------------------

# =============================================================================
# Placement
# =============================================================================

# The group lets its fences go once it is placed, as the strip does, so that
# the tree builder clusters registers and repair places its buffers where
# their pins stand. With the fences kept, the leaves of the trees spanned
# the fences' edges and took 8 and 16 times buffers (run lp-l01).
if { $block(name) eq "group" } {
  set block(release_fences) 1
}

# =============================================================================
# Clock trees
# =============================================================================

# Leaves of 2, 4 and 8 times buffers. The release's list of 4, 8 and 16
# times buffers took 8 and 16 times buffers for 380 of the group's 441
# leaves, which drew 6.8 of its 10.1 mW of clock power (run r05-eco). The
# root buffer stays 16 times.
set block(cts_buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# A gate's buffer keeps the release's 8 times cell. The registers behind a
# gate can stand far apart: with 4 times buffers one of the group's gates
# drove a register 750 um from the others at a slew of 176 ps (limit 150
# ps at the typical corner, run lp-l07).

# =============================================================================
# Repair
# =============================================================================

# The group's repair keeps 0.1 ns of setup in hand rather than 0.2 ns. At
# 0.2 ns the repair on the global routes resized 522 cells and added 301
# buffers on paths that met, which took the routed group to 53.04 % with
# setup at +0.96 ns (runs lp-l09 and lp-V1).
if { $block(name) eq "group" } {
  set block(setup_margin) 0.1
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
