# -----------------------------------------------------------------------------
# place.tcl : strip global and detailed placement
# -----------------------------------------------------------------------------

set stage_input pdn.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/fence.tcl

set design [ord::get_db_block]
set dbu    [$design getDefUnits]
set row    $kit(row_height)
lassign $block(core) core_lx core_ly core_ux core_uy
lassign $block(halo) halo_x halo_y

# =============================================================================
# Fences
# =============================================================================

# The north band starts above the groups' halo, in whole rows
set group_top 0
foreach name $block(groups) {
  set box [[$design findInst $name] getBBox]
  set group_top [expr { max($group_top, [$box yMax] / double($dbu)) }]
}
set band_ly [expr { $core_ly + ceil(($group_top + $block(group_halo) - $core_ly) / $row) * $row }]

lassign [macro_box [lindex $block(macro_row) 0]] west_lx west_ly west_ux west_uy
lassign [macro_box [lindex $block(macro_row) 2]] east_lx east_ly east_ux east_uy
set sram_ly [expr { min($west_ly, $east_ly) - $halo_y }]

# Readout, buffer control and register port under the SRAM pair; the
# coincidence stage west of it and the merger east of it, each over the
# full band; each link receiver above its group's pin gap. Merger and
# coincidence are not split across the pair, because every path inside
# them would then cross it.
foreach register [registers_named $block(under_sram_pattern)] {
  set owner($register) under_sram
}
foreach register [registers_named $block(coincidence_pattern)] {
  set owner($register) coincidence
}
foreach register [registers_named $block(merger_pattern)] {
  set owner($register) merger
}
for { set group 0 } { $group < [llength $block(groups)] } { incr group } {
  foreach register [registers_named [format $block(link_pattern) $group]] {
    set owner($register) link$group
  }
}
set members [fence_members owner]

set link_boxes {}
set links_uy $band_ly

# The link receiver of a group stands over the group's north pins, and
# reaches a little past them to both sides. A level may size these fences
# for a density of their own, since a taller receiver leaves less height to
# the logic under the SRAMs.
set link_density $block(fence_density)
if { [info exists block(link_fence_density)] } {
  set link_density $block(link_fence_density)
}
for { set group 0 } { $group < [llength $block(groups)] } { incr group } {
  set inst [$design findInst [lindex $block(groups) $group]]
  set pins_lx 1e9
  set pins_ux 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } { continue }
    set box [$iterm getBBox]
    if { [$box yMax] < [[$inst getBBox] yMax] } { continue }
    set pins_lx [expr { min($pins_lx, [$box xMin] / double($dbu)) }]
    set pins_ux [expr { max($pins_ux, [$box xMax] / double($dbu)) }]
  }
  set lx [expr { $pins_lx - $block(link_reach) }]
  set ux [expr { $pins_ux + $block(link_reach) }]
  set cells [dict get $members link$group]
  set height [expr { [cell_area $cells] / $link_density / ($ux - $lx) }]
  set height [expr { max(4 * $row, ceil($height / $row) * $row) }]
  set box [list $lx $band_ly $ux [expr { $band_ly + $height }]]
  make_fence link$group [list $box] $cells
  lappend link_boxes $box
  set links_uy [expr { max($links_uy, $band_ly + $height) }]
}

# A fence over a link receiver starts above it
proc above_links { box } {
  lassign $box lx ly ux uy
  foreach link $::link_boxes {
    lassign $link link_lx link_ly link_ux link_uy
    if { $link_lx < $ux && $lx < $link_ux } { set ly [expr { max($ly, $link_uy) }] }
  }
  return [list $lx $ly $ux $uy]
}

make_fence under_sram [list [above_links [list [expr { $west_lx - $halo_x }] $band_ly [expr { $east_ux + $halo_x }] $sram_ly]]] \
  [dict get $members under_sram]

# Sized for the height left above the link receivers
set band_height [expr { $core_uy - $links_uy }]
set width [expr { [cell_area [dict get $members coincidence]] / $block(fence_density) / $band_height }]
set width [expr { ceil($width / $kit(site_width)) * $kit(site_width) }]
make_fence coincidence [list [above_links [list [expr { $west_lx - $halo_x - $width }] $band_ly [expr { $west_lx - $halo_x }] $core_uy]]] \
  [dict get $members coincidence]
set width [expr { [cell_area [dict get $members merger]] / $block(fence_density) / $band_height }]
set width [expr { ceil($width / $kit(site_width)) * $kit(site_width) }]
make_fence merger [list [above_links [list [expr { $east_ux + $halo_x }] $band_ly [expr { $east_ux + $halo_x + $width }] $core_uy]]] \
  [dict get $members merger]

# Under the SRAM pair's west corner the coincidence stage's wires turn
# towards the macros, and the via stacks of the band strap there leave Metal2
# few tracks. A level may keep cells out of a column of this width around
# that strap, below the SRAMs, to leave its tracks to the wires.
if { [info exists block(corner_strap_clearance)] } {
  set strap_x {}
  foreach net [$design getNets] {
    if { [$net getSigType] ni {POWER GROUND} } { continue }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne $block(band_strap_layer) || [$wire getDX] > [$wire getDY] } { continue }
        set x [expr { ([$wire xMin] + [$wire xMax]) / 2.0 / $dbu }]
        if { $strap_x eq "" || abs($x - $west_lx) < abs($strap_x - $west_lx) } { set strap_x $x }
      }
    }
  }
  set half [expr { $block(corner_strap_clearance) / 2.0 }]
  create_blockage -region [list [expr { $strap_x - $half }] $band_ly [expr { $strap_x + $half }] $sram_ly]
  puts "place: no cells within $half um of the band strap at $strap_x um, below the SRAMs"
}

# =============================================================================
# Global placement
# =============================================================================

# Every port that switches meets a buffer of its own before any logic
source $flow_dir/common/trees.tcl
buffer_ports -inputs -outputs -buffer_cell $kit(port_buffer)
keep_port_buffers

# =============================================================================
# Sample buffers
# =============================================================================

# Each sample port's buffer stands in the first row, straight under the
# group pin that it feeds, and the row is fenced for them alone.
set sample_buffers {}
foreach bterm [$design getBTerms] {
  if { ![string match $block(sample_ports) [$bterm getName]] } { continue }
  lassign [$bterm getFirstPinLocation] placed pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } { continue }
    set width [[$inst getMaster] getWidth]
    set x [expr { round($core_lx * $dbu) + round(($pin_x - $width / 2.0 - $core_lx * $dbu) / ($kit(site_width) * $dbu)) * round($kit(site_width) * $dbu) }]
    $inst setLocation $x [expr { round($core_ly * $dbu) }]
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    lappend sample_buffers $inst
  }
}
puts "place: [llength $sample_buffers] sample port buffers in the first row"
make_fence samples [list [list $core_lx $core_ly $core_ux [expr { $core_ly + $row }]]] $sample_buffers

# =============================================================================
# Scan output buffers
# =============================================================================

# The scan outputs' buffers are fenced beside their pins on the west edge. A
# buffer between a chain's tail at its group and a pin up to 7 mm away could
# stand anywhere along the way, and the kept buffer's wire to its pin was
# then beyond repair (run x02). The scan inputs' buffers stay free, since
# their own wires to the chains' heads are kept from repair in the same way.
set scan_buffers {}
set scan_pins_y {}
foreach bterm [$design getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $block(scan_ports) {
    if { [string match $pattern $name] } { set matched 1 }
  }
  if { !$matched } { continue }
  lassign [$bterm getFirstPinLocation] placed pin_x pin_y
  lappend scan_pins_y [expr { $pin_y / double($dbu) }]
  foreach iterm [[$bterm getNet] getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] } { lappend scan_buffers [$iterm getInst] }
  }
}
set scan_boxes {}
foreach pin_y [lsort -real $scan_pins_y] {
  set ly [expr { $core_ly + floor(($pin_y - $core_ly) / $row) * $row - 2 * $row }]
  set uy [expr { $ly + 5 * $row }]
  if { [llength $scan_boxes] > 0 && $ly <= [lindex $scan_boxes end 3] } {
    lset scan_boxes end 3 $uy
  } else {
    lappend scan_boxes [list $core_lx $ly [expr { $core_lx + $block(scan_port_column) }] $uy]
  }
}
make_fence scan_ports $scan_boxes $scan_buffers

# A first placement without timing gives the chains and the trees of the
# wide nets their locations, then the timed placement runs from the start
global_placement -density $block(density)

# Every SRAM input that a tie cell holds gets a tie cell of its own at its
# pin, before the timed placement buffers the constant nets. One tie cell
# served the event buffer's mask pins and more, and the timed placement
# strung inverters along its net, which left a slew of 0.69 ns at
# u_event_lo's mask pins against their limit of 0.60 ns (run x02).
set macro_ties 0
foreach inst [$design getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } { continue }
  set fence [$design findGroup under_sram]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } { continue }
    set master ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $kit(tie_cells) } {
        set master [[$other getInst] getMaster]
      }
    }
    if { $master eq "" } { continue }
    set name "macro_tie_$macro_ties"
    set tie [odb::dbInst_create $design $master $name]
    set tie_net [odb::dbNet_create $design "${name}_net"]
    foreach tie_iterm [$tie getITerms] {
      if { [$tie_iterm isOutputSignal] } { $tie_iterm connect $tie_net }
    }
    $iterm disconnect
    $iterm connect $tie_net
    set box [$iterm getBBox]
    $tie setLocation [$box xMin] [expr { [$box yMin] - round(2 * $row * $dbu) }]
    $tie setPlacementStatus PLACED
    if { $fence ne "NULL" && [string match u_event_buffer.* [$inst getName]] } { $fence addInst $tie }
    incr macro_ties
  }
}
puts "place: $macro_ties SRAM inputs get a tie cell of their own"

# =============================================================================
# Scan chains and wide nets
# =============================================================================

source $flow_dir/common/stitch.tcl

buffer_wide_nets $block(wide_net) $kit(max_fanout) $block(tree_leaf) $block(tree_branch) $block(tree_span)
global_connect

# The timing-driven placement buffered scan_clk as data, with slews of
# 0.8 ns, so its net is kept from it and gets its trunk below
foreach {port span cell} $block(clock_port_trunks) {
  clock_port_net $port
}

global_placement -timing_driven -density $block(density)

# The trunks to the trees go in where the trees now stand
build_trunks
trunk_constant_nets $block(mode_ports) $block(tree_span) $block(tree_branch)
foreach {port span cell} $block(clock_port_trunks) {
  clock_port_trunk $port $span $cell
}
global_connect

# =============================================================================
# Repair and legalization
# =============================================================================

# Repair leaves the nets behind ports that the constraints hold constant
# alone, and the scan enable reaches logic all along the strip, so the mode
# ports are let go while slew and load are repaired
estimate_parasitics -placement
set mode_ports [get_ports $block(mode_ports)]
foreach port $mode_ports {
  set case_value([get_full_name $port]) [sta::pin_sim_logic_value [sta::get_port_pin $port]]
}
unset_case_analysis $mode_ports
repair_design
foreach port $mode_ports {
  set_case_analysis $case_value([get_full_name $port]) $port
}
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
