# -----------------------------------------------------------------------------
# place.tcl : group global and detailed placement
# -----------------------------------------------------------------------------

set stage_input pdn.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/fence.tcl

set design [ord::get_db_block]
set dbu    [$design getDefUnits]
lassign $block(core) core_lx core_ly core_ux core_uy

# =============================================================================
# Capture row
# =============================================================================

# The flops that take the samples straight from the ports stand in the
# first row, each over its own port, so that every capture path is the
# same short wire.
set capture 0
foreach bterm [$design getBTerms] {
  set name [$bterm getName]
  if { ![string match smp_data* $name] && ![string match smp_ovr* $name] } { continue }
  set pin_x [expr { [lindex [$bterm getFirstPinLocation] 1] / double($dbu) }]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isSequential] } { continue }
    set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
    set x [expr { $core_lx + round(($pin_x - $width / 2 - $core_lx) / $kit(site_width)) * $kit(site_width) }]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($core_ly * $dbu) }]
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    incr capture
  }
}
puts "place: $capture capture flops in the first row"
if { $capture == 0 } { error "place: no capture flops found at the sample ports" }

# =============================================================================
# Fences
# =============================================================================

# The sample domain fills a band along the south edge: each channel's CFD
# and baseline under its half of a ring macro, the counter, arbiter and FIFO
# writer between the rings. The fitter stands under u_templates. The rest of
# the core domain, and the registers that drive macro pins, are left free
# between the band and the macro row.
foreach register [clocked_by $block(sample_clock)] {
  set owner($register) sample
}
for { set channel 0 } { $channel < 4 } { incr channel } {
  foreach pattern $block(channel_patterns) {
    foreach register [registers_named [format $pattern $channel]] {
      set owner($register) channel$channel
    }
  }
}
foreach register [registers_named $block(fitter_pattern)] {
  set owner($register) fitter
}
set members [fence_members owner]

lassign [macro_box [lindex $block(channel_macro) 0]] ring0_lx ring0_ly ring0_ux ring0_uy
lassign [macro_box [lindex $block(channel_macro) 3]] ring1_lx ring1_ly ring1_ux ring1_uy
lassign [macro_box u_templates] templates_lx templates_ly templates_ux templates_uy
lassign $block(halo) halo_x halo_y
set ring0_mid [expr { ($ring0_lx + $ring0_ux) / 2.0 }]
set ring1_mid [expr { ($ring1_lx + $ring1_ux) / 2.0 }]

set columns [list \
  channel0 $core_lx   $ring0_mid \
  channel1 $ring0_mid $ring0_ux \
  sample   $ring0_ux  $ring1_lx \
  channel2 $ring1_lx  $ring1_mid \
  channel3 $ring1_mid $core_ux]

# The band is as tall as its fullest column needs, in whole rows
set band $block(least_band)
foreach {fence lx ux} $columns {
  if { ![dict exists $members $fence] } { error "place: fence $fence has no cells" }
  set height [expr { [cell_area [dict get $members $fence]] / ($ux - $lx) / $block(fence_density) }]
  set band [expr { max($band, $height) }]
}
set band [expr { ceil($band / $kit(row_height)) * $kit(row_height) }]
set band_uy [expr { $core_ly + $band }]
foreach {fence lx ux} $columns {
  make_fence $fence [list [list $lx [expr { $core_ly + $kit(row_height) }] $ux $band_uy]] [dict get $members $fence]
}

# The fitter hangs from u_templates across to the pin gap, and widens to
# both sides where the height down to the band is not enough.
set fitter_area [cell_area [dict get $members fitter]]
set fitter_uy [expr { $templates_ly - $halo_y }]
set fitter_lx [expr { $templates_lx - $halo_x }]
set fitter_ux [expr { $ring1_lx - $halo_x }]
set spare [expr { $fitter_area / $block(fence_density) / ($fitter_uy - $band_uy) - ($fitter_ux - $fitter_lx) }]
if { $spare > 0 } {
  set fitter_lx [expr { $fitter_lx - $spare / 2 }]
  set fitter_ux [expr { $fitter_ux + $spare / 2 }]
}
set height [expr { $fitter_area / $block(fence_density) / ($fitter_ux - $fitter_lx) }]
set fitter_ly [expr { max($band_uy, $fitter_uy - ceil($height / $kit(row_height)) * $kit(row_height)) }]
make_fence fitter [list [list $fitter_lx $fitter_ly $fitter_ux $fitter_uy]] [dict get $members fitter]

# =============================================================================
# Global placement
# =============================================================================

# Every port that switches meets a buffer of its own before any logic
source $flow_dir/common/trees.tcl
buffer_ports -inputs -outputs -buffer_cell $kit(port_buffer)
keep_port_buffers

# A first placement without timing gives the chains and the trees of the
# wide nets their locations. The timing-driven pass would otherwise string
# the wide nets out as chains of repair buffers, up to 50 deep on a reset.
global_placement -density $block(density)

# =============================================================================
# Scan chains and wide nets
# =============================================================================

source $flow_dir/common/stitch.tcl

# The shift enable, the resets and other wide nets get buffer trees, with
# leaves that drive as many pins as the library allows
buffer_wide_nets $block(wide_net) $kit(max_fanout) $block(tree_leaf) $block(tree_branch) $block(tree_span)
global_connect

global_placement -timing_driven -density $block(density)

# =============================================================================
# Repair and legalization
# =============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement

# =============================================================================
# Legality and congestion
# =============================================================================

check_placement -verbose
check_routability -report_file $build_dir/reports/congestion.rpt

# =============================================================================
# Results
# =============================================================================

report_stage place

write_db      $build_dir/placed.odb
write_def     $build_dir/placed.def
write_verilog $build_dir/placed.v
