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
