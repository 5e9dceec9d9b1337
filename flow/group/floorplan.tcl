# -----------------------------------------------------------------------------
# floorplan.tcl : group outline, macro row, ports and scan flops
# -----------------------------------------------------------------------------

set stage_input ""
source [file dirname [info script]]/setup.tcl

set design [ord::get_db_block]
set row    $kit(row_height)
set site   $kit(site_width)
lassign $block(core) core_lx core_ly core_ux core_uy

# =============================================================================
# Outline and tracks
# =============================================================================

initialize_floorplan -site $kit(site) -die_area $block(die) -core_area $block(core)

# The cells' pins lie on a 0.48 by 0.42 grid, which the kit's default tracks
# miss on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
align_tracks
set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)

# =============================================================================
# Macro row
# =============================================================================

# Macros are found by the wrapper instance that holds them. Those west of
# the pin gap are packed from the west edge and those east of it from the
# east edge, so the pin gap takes what the row leaves over.
foreach inst [$design getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach wrapper $block(macro_row) {
    if { [string match "$wrapper.*" [$inst getName]] } { set macro($wrapper) $inst }
  }
}
foreach wrapper $block(macro_row) {
  if { $wrapper ne "gap" && ![info exists macro($wrapper)] } {
    error "floorplan: no macro found in $wrapper"
  }
}

lassign $block(halo) halo_x halo_y
set gap_at [lsearch $block(macro_row) gap]
set west   [lrange $block(macro_row) 0 [expr { $gap_at - 1 }]]
set east   [lreverse [lrange $block(macro_row) [expr { $gap_at + 1 }] end]]
set dbu    [$design getDefUnits]

set x $core_lx
foreach wrapper $west {
  set master [$macro($wrapper) getMaster]
  set width($wrapper)  [expr { [$master getWidth] / double($dbu) }]
  set height($wrapper) [expr { [$master getHeight] / double($dbu) }]
  set left($wrapper)   $x
  set x [expr { $x + $width($wrapper) + 2 * $halo_x }]
}
set x $core_ux
foreach wrapper $east {
  set master [$macro($wrapper) getMaster]
  set width($wrapper)  [expr { [$master getWidth] / double($dbu) }]
  set height($wrapper) [expr { [$master getHeight] / double($dbu) }]
  set left($wrapper)   [expr { $core_lx + floor(($x - $width($wrapper) - $core_lx) / $site) * $site }]
  set x [expr { $left($wrapper) - 2 * $halo_x }]
}

# Each macro's top is flush with the core, its pin edge on a row boundary
set macro_bottom $core_uy
foreach wrapper [concat $west $east] {
  set bottom($wrapper) [expr { $core_ly + floor(($core_uy - $height($wrapper) - $core_ly) / $row) * $row }]
  set macro_bottom [expr { min($macro_bottom, $bottom($wrapper)) }]
  place_macro -macro_name [$macro($wrapper) getName] -location [list $left($wrapper) $bottom($wrapper)] \
    -orientation $block(orient) -exact
  $macro($wrapper) setPlacementStatus FIRM
  puts [format "floorplan: %-12s %-40s at %8.2f %8.2f %s" $wrapper [$macro($wrapper) getName] \
    $left($wrapper) $bottom($wrapper) $block(orient)]
}

set gap_lx [expr { $left([lindex $west end]) + $width([lindex $west end]) + $halo_x }]
set gap_ux [expr { $left([lindex $east end]) - $halo_x }]
puts [format "floorplan: pin gap %.2f um wide" [expr { $gap_ux - $gap_lx }]]
if { $gap_ux - $gap_lx < $block(pin_gap) } {
  error "floorplan: pin gap narrower than $block(pin_gap) um"
}

# =============================================================================
# Halos and blockages
# =============================================================================

# The halo is kept on each macro, where the floorplan check reads it, and no
# row is left inside it.
foreach wrapper [concat $west $east] {
  set inst $macro($wrapper)
  $inst setHalo [expr { round($halo_x * $dbu) }] [expr { round($halo_y * $dbu) }] \
    [expr { round($halo_x * $dbu) }] [expr { round($halo_y * $dbu) }]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

create_blockage -region [list $gap_lx $macro_bottom $gap_ux $core_uy] -max_density $block(gap_density)

# =============================================================================
# Ports
# =============================================================================

# Each channel's samples and overrange flag are spread under its half of a
# ring macro, in bit order, so that the capture flops can stand in a row
# right above them.
set die_ly [lindex $block(die) 1]
set die_uy [lindex $block(die) 3]
for { set channel 0 } { $channel < 4 } { incr channel } {
  set wrapper [lindex $block(channel_macro) $channel]
  set half    [lindex $block(channel_half) $channel]
  set span    [expr { $width($wrapper) / 2.0 }]
  set start   [expr { $left($wrapper) + $half * $span }]
  set ports {}
  for { set bit 0 } { $bit < 12 } { incr bit } {
    lappend ports "smp_data\[[expr { 12 * $channel + $bit }]\]"
  }
  lappend ports "smp_ovr\[$channel\]"
  set pitch [expr { $span / [llength $ports] }]
  set index 0
  foreach port $ports {
    set x [expr { $start + ($index + 0.5) * $pitch }]
    place_pin -pin_name $port -layer [lindex $block(pin_layers) 0] -location [list $x $die_ly] \
      -force_to_die_boundary
    incr index
  }
}

# The sample clock and reset enter at the middle of the south edge, between
# the two groups of channels.
set middle [expr { ([lindex $block(die) 0] + [lindex $block(die) 2]) / 2.0 }]
set index 0
foreach port $block(south_ports) {
  set x [expr { $middle + ($index - ([llength $block(south_ports)] - 1) / 2.0) * 4.8 }]
  place_pin -pin_name $port -layer [lindex $block(pin_layers) 0] -location [list $x $die_ly] \
    -force_to_die_boundary
  incr index
}

# Every other port stands in the pin gap on the north edge
set north {}
foreach bterm [$design getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [$bterm getName]
  if { [string match smp_data* $name] || [string match smp_ovr* $name] } { continue }
  if { $name in $block(south_ports) } { continue }
  lappend north $name
}
set_io_pin_constraint -pin_names $north -region top:[format %.2f-%.2f [expr { $gap_lx + 2 }] [expr { $gap_ux - 2 }]]
place_pins -hor_layers Metal3 -ver_layers $block(pin_layers) -min_distance 1 -min_distance_in_tracks

# =============================================================================
# Scan flops
# =============================================================================

source $flow_dir/common/scan.tcl

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
