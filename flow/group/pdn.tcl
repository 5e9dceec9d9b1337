# -----------------------------------------------------------------------------
# pdn.tcl : group power grid
# -----------------------------------------------------------------------------

set stage_input floorplan.odb
source [file dirname [info script]]/setup.tcl

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard cell grid
# =============================================================================

# Metal1 rails are joined straight to the TopMetal1 straps, which are also
# the block's supply pins. Metal2 to Metal5 carry no straps and stay free
# for signals.
define_pdn_grid -name core -voltage_domains CORE -pins $block(strap_layer)
add_pdn_stripe -grid core -layer Metal1 -width $block(rail_width) -followpins
add_pdn_stripe -grid core -layer $block(strap_layer) -width $block(strap_width) \
  -pitch $block(strap_pitch) -offset $block(strap_offset) -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $block(strap_layer)]

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAMs bring their supplies up on Metal4 stripes. Metal5 straps across
# each macro pick them up and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $kit(macros) -grid_over_boundary \
  -halo [concat $block(halo) $block(halo)]
add_pdn_stripe -grid sram -layer $block(macro_strap_layer) -width $block(macro_strap_width) \
  -pitch $block(macro_strap_pitch) -offset [expr { $block(macro_strap_pitch) / 2 }]
add_pdn_connect -grid sram -layers [list Metal4 $block(macro_strap_layer)]
add_pdn_connect -grid sram -layers [list $block(macro_strap_layer) $block(strap_layer)]

pdngen

# =============================================================================
# Checks
# =============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/pdn_$net.rpt
}

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
