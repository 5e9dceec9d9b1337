# -----------------------------------------------------------------------------
# pdn.tcl : strip power grid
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
# Strip grid
# =============================================================================

# TopMetal2 straps run the whole length and are the strip's supply pins.
# TopMetal1 straps bring them down to the rails of the north band.
define_pdn_grid -name core -voltage_domains CORE -pins $block(strap_layer)
add_pdn_stripe -grid core -layer Metal1 -width $block(rail_width) -followpins
add_pdn_stripe -grid core -layer $block(band_strap_layer) -width $block(band_strap_width) \
  -pitch $block(band_strap_pitch) -offset $block(band_strap_offset)
add_pdn_stripe -grid core -layer $block(strap_layer) -width $block(strap_width) \
  -pitch $block(strap_pitch) -offset $block(strap_offset) -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $block(band_strap_layer)]
add_pdn_connect -grid core -layers [list $block(band_strap_layer) $block(strap_layer)]

# The first row, under the groups, holds the sample port buffers. Its rails
# are fed by straps in the channels between the groups and at the east end,
# which meet the TopMetal2 straps there.
set design [ord::get_db_block]
set dbu [$design getDefUnits]
set group_width [expr { [[[$design findInst [lindex $block(groups) 0]] getMaster] getWidth] / double($dbu) }]
set channel_middle [expr { $block(group_x) + $group_width + $block(group_channel) / 2.0 }]
set pair [expr { 2 * $block(channel_strap_width) + $block(channel_strap_spacing) }]
add_pdn_stripe -grid core -layer $block(channel_strap_layer) -width $block(channel_strap_width) \
  -spacing $block(channel_strap_spacing) -pitch [expr { $group_width + $block(group_channel) }] \
  -offset [expr { $channel_middle - [lindex $block(core) 0] - $pair / 2.0 }]
add_pdn_connect -grid core -layers [list Metal1 $block(channel_strap_layer)]
add_pdn_connect -grid core -layers [list $block(channel_strap_layer) $block(strap_layer)]

# =============================================================================
# Group and SRAM grids
# =============================================================================

# The groups' TopMetal1 supply pins meet the TopMetal2 straps by vias alone
define_pdn_grid -name group -macro -cells brambling_group -grid_over_boundary
add_pdn_connect -grid group -layers [list TopMetal1 $block(strap_layer)]

define_pdn_grid -name sram -macro -cells $kit(macros) -grid_over_boundary \
  -halo [concat $block(halo) $block(halo)]
add_pdn_stripe -grid sram -layer $block(macro_strap_layer) -width $block(macro_strap_width) \
  -pitch $block(macro_strap_pitch) -offset [expr { $block(macro_strap_pitch) / 2 }]
add_pdn_connect -grid sram -layers [list Metal4 $block(macro_strap_layer)]
add_pdn_connect -grid sram -layers [list $block(macro_strap_layer) $block(band_strap_layer)]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/pdn_$net.rpt
}

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
