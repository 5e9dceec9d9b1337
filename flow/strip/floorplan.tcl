# -----------------------------------------------------------------------------
# floorplan.tcl : strip outline, group row, SRAM pair, ports and scan flops
# -----------------------------------------------------------------------------

set stage_input ""
source [file dirname [info script]]/setup.tcl

set design [ord::get_db_block]
set dbu    [$design getDefUnits]
set row    $kit(row_height)
set site   $kit(site_width)
lassign $block(core) core_lx core_ly core_ux core_uy
lassign $block(die) die_lx die_ly die_ux die_uy

# =============================================================================
# Outline and tracks
# =============================================================================

initialize_floorplan -site $kit(site) -die_area $block(die) -core_area $block(core)

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
align_tracks
set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)

# =============================================================================
# Group row
# =============================================================================

# Each group stands over its own ADCs, in order from the west
set x $block(group_x)
foreach name $block(groups) {
  set group [$design findInst $name]
  if { $group eq "NULL" } { error "floorplan: no group $name" }
  set width [expr { [[$group getMaster] getWidth] / double($dbu) }]
  set height [expr { [[$group getMaster] getHeight] / double($dbu) }]
  place_macro -macro_name $name -location [list $x $block(group_y)] -orientation R0 -exact
  $group setPlacementStatus FIRM
  set halo [expr { round($block(group_halo) * $dbu) }]
  $group setHalo $halo $halo $halo $halo
  set group_left($name) $x
  puts [format "floorplan: %-10s at %8.2f %8.2f" $name $x $block(group_y)]
  set x [expr { $x + $width + $block(group_channel) }]
}
set group_top [expr { $block(group_y) + $height }]

# =============================================================================
# SRAM pair
# =============================================================================

# The two halves of the event buffer face south against the north edge,
# either side of the pin gap at the middle of the strip
set middle [expr { ($die_lx + $die_ux) / 2.0 }]
foreach inst [$design getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach wrapper $block(macro_row) {
    if { [string match "$wrapper.*" [$inst getName]] } { set macro($wrapper) $inst }
  }
}
lassign $block(macro_row) west gap east
foreach wrapper [list $west $east] side {-1 1} {
  set inst $macro($wrapper)
  set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  set lx [expr { $side < 0 ? $middle - $block(pin_gap) / 2 - $width : $middle + $block(pin_gap) / 2 }]
  set lx [expr { $core_lx + round(($lx - $core_lx) / $site) * $site }]
  set ly [expr { $core_ly + floor(($core_uy - $height - $core_ly) / $row) * $row }]
  place_macro -macro_name [$inst getName] -location [list $lx $ly] -orientation $block(orient) -exact
  $inst setPlacementStatus FIRM
  lassign $block(halo) halo_x halo_y
  $inst setHalo [expr { round($halo_x * $dbu) }] [expr { round($halo_y * $dbu) }] \
    [expr { round($halo_x * $dbu) }] [expr { round($halo_y * $dbu) }]
  set sram_left($wrapper) $lx
  set sram_right($wrapper) [expr { $lx + $width }]
  puts [format "floorplan: %-28s at %8.2f %8.2f %s" [$inst getName] $lx $ly $block(orient)]
}
set gap_lx $sram_right($west)
set gap_ux $sram_left($east)

# =============================================================================
# Rows and blockages
# =============================================================================

cut_rows -halo_width_x [lindex $block(halo) 0] -halo_width_y [lindex $block(halo) 1] -row_min_width 10

# No cell stands beside or below the groups: the channels between them
# carry the groups' south wires and fill alone. The rows west of the first
# group, which no strap reaches, are removed. One row along the south edge,
# under the groups from the first to the last, holds the buffers of the
# sample ports. The channels keep their rows, because the legality check
# fails on a die whose rows leave out whole heights.
set rows_uy [expr { round(($group_top + $block(group_halo)) * $dbu) }]
set site_object [[lindex [$design getRows] 0] getSite]
foreach row_object [$design getRows] {
  set box [$row_object getBBox]
  if { [$box yMin] < round(($core_ly + $row) * $dbu) ||
       ([$box yMin] < $rows_uy && [$box xMax] <= round($block(group_x) * $dbu)) } {
    odb::dbRow_destroy $row_object
  }
}
set site_dbu [expr { round($site * $dbu) }]
set sample_row_x [expr { round($block(group_x) * $dbu) }]
set sample_row_sites [expr { (round($x * $dbu) - round($block(group_channel) * $dbu) - $sample_row_x) / $site_dbu }]
odb::dbRow_create $design ROW_SAMPLES $site_object $sample_row_x [expr { round($core_ly * $dbu) }] R0 HORIZONTAL \
  $sample_row_sites $site_dbu
create_blockage -region [list $core_lx [expr { $core_ly + $row }] $core_ux [expr { $group_top + $block(group_halo) }]]

# =============================================================================
# Ports
# =============================================================================

# Each sample port lies straight under the group pin that it feeds
foreach bterm [$design getBTerms] {
  set name [$bterm getName]
  if { ![string match smp_* $name] } { continue }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } { set target $iterm }
  }
  if { $target eq "" } { error "floorplan: $name reaches no group" }
  set box [[lindex [[$target getMTerm] getMPins] 0] getBBox]
  set x [expr { $group_left([[$target getInst] getName]) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  place_pin -pin_name $name -layer [lindex $block(pin_layers) 0] -location [list $x $die_ly] \
    -force_to_die_boundary
}

# Scan ports on the west edge, every other port in the pin gap
set west_ports {}
set north_ports {}
foreach bterm [$design getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [$bterm getName]
  if { [string match smp_* $name] } { continue }
  if { [string match scan_* $name] || $name eq "test_mode" } {
    lappend west_ports $name
  } else {
    lappend north_ports $name
  }
}
# The scan ports stand on the west edge beside the north band, where their
# buffers find rows
set_io_pin_constraint -pin_names $west_ports \
  -region left:[format %.2f-%.2f [expr { $group_top + $block(group_halo) + $row }] [expr { $core_uy - $row }]]
set_io_pin_constraint -pin_names $north_ports \
  -region top:[format %.2f-%.2f [expr { $gap_lx + $block(group_halo) }] [expr { $gap_ux - $block(group_halo) }]]
place_pins -hor_layers {Metal3 Metal5} -ver_layers $block(pin_layers) -min_distance 1 -min_distance_in_tracks

# =============================================================================
# Scan flops
# =============================================================================

source $flow_dir/common/scan.tcl

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
