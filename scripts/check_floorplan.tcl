# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed level against its floorplan and scan targets
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl
source $root/flow/$::env(CHECK_BLOCK)/settings.tcl

read_lef $kit(tech_lef)
read_lef $kit(stdcell_lef)
foreach lef $kit(macro_lef) {
  read_lef $lef
}
if { [info exists ::env(CHECK_LEF)] } {
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

# A test case edits the design or the settings before the checks
if { [info exists ::env(CHECK_CASE)] } {
  source $::env(CHECK_CASE)
}

set design [ord::get_db_block]
set dbu    [$design getDefUnits]
set row    [expr { round($kit(row_height) * $dbu) }]
set die    [$design getDieArea]
set core   [$design getCoreArea]
set results {}

proc verdict { check faults } {
  global results
  foreach fault [lrange $faults 0 9] {
    puts "check_floorplan: $check: $fault"
  }
  if { [llength $faults] > 10 } {
    puts "check_floorplan: $check: and [expr { [llength $faults] - 10 }] more"
  }
  set state [expr { [llength $faults] == 0 ? "PASS" : "FAIL" }]
  puts [format "check_floorplan: %-4s %s" $state $check]
  lappend results $state
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

# Macros by the wrapper instance that holds them, and blocks by name
set macros {}
foreach inst [$design getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
proc macro_of { wrapper } {
  foreach inst $::macros {
    set name [plain [$inst getName]]
    if { $name eq $wrapper || [string match "$wrapper.*" $name] } { return $inst }
  }
  return ""
}

# =============================================================================
# Frame
# =============================================================================

# Die, core, every macro's place and orientation and every pin's shapes, one
# line each. CHECK_FRAME_OUT writes them and ends the run, and CHECK_FRAME
# holds the level to those of another layout, for a derivative that drops
# into its place.
set frame [list [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                [format "core %d %d %d %d" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach macro $macros {
  set box [$macro getBBox]
  lappend frame [format "macro %s %s %d %d %s" [plain [$macro getName]] [[$macro getMaster] getName] \
                   [$box xMin] [$box yMin] [$macro getOrient]]
}
foreach bterm [$design getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend frame [format "pin %s %s %d %d %d %d" [plain [$bterm getName]] [[$box getTechLayer] getName] \
                       [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set frame [lsort $frame]
if { [info exists ::env(CHECK_FRAME_OUT)] } {
  set channel [open $::env(CHECK_FRAME_OUT) w]
  puts $channel [join $frame \n]
  close $channel
  puts "check_floorplan: wrote the frame of [llength $frame] lines to $::env(CHECK_FRAME_OUT)"
  exit 0
}

# =============================================================================
# Utilization
# =============================================================================

# Cells and macros over the core, against the figure that the plan
# predicts for a placed layout
set area 0.0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } { continue }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set utilization [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
lassign $block(place_utilization) least most
set faults {}
if { $utilization < $least || $utilization > $most } {
  lappend faults [format "%.1f %% is outside %.1f to %.1f %%" $utilization $least $most]
}
puts [format "check_floorplan: utilization %.1f %%" $utilization]
verdict utilization $faults

# =============================================================================
# Halos
# =============================================================================

# Each macro keeps its halo, and no row or cell stands in it. A hardened
# level has its own, smaller halo.
set faults {}
foreach macro $macros {
  set name [plain [$macro getName]]
  lassign $block(halo) halo_x halo_y
  if { [[$macro getMaster] getName] ni $kit(macros) } {
    set halo_x $block(group_halo)
    set halo_y $block(group_halo)
  }
  set halo_x [expr { round($halo_x * $dbu) }]
  set halo_y [expr { round($halo_y * $dbu) }]
  set halo [$macro getHalo]
  if { $halo eq "NULL" || [$halo xMin] < $halo_x || [$halo yMin] < $halo_y ||
       [$halo xMax] < $halo_x || [$halo yMax] < $halo_y } {
    lappend faults "$name has no halo of [expr { $halo_x / $dbu }] by [expr { $halo_y / $dbu }] um"
  }
  set box [$macro getBBox]
  set keepout [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
                    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  lassign $keepout lx ly ux uy
  foreach row_object [$design getRows] {
    set row_box [$row_object getBBox]
    if { [$row_box xMin] < $ux && $lx < [$row_box xMax] && [$row_box yMin] < $uy && $ly < [$row_box yMax] } {
      lappend faults "row [$row_object getName] enters the halo of $name"
    }
  }
  foreach inst [$design getInsts] {
    if { [[$inst getMaster] isBlock] } { continue }
    set cell [$inst getBBox]
    if { [$cell xMin] < $ux && $lx < [$cell xMax] && [$cell yMin] < $uy && $ly < [$cell yMax] } {
      lappend faults "[plain [$inst getName]] stands in the halo of $name"
    }
  }
}
verdict halos $faults

# =============================================================================
# Macro row and orientation
# =============================================================================

# The macros stand west to east in the planned order, each against the
# north edge of the core, in the planned orientation
set faults {}
set west_edge [$core xMin]
foreach wrapper $block(macro_row) {
  if { $wrapper eq "gap" } { continue }
  set macro [macro_of $wrapper]
  if { $macro eq "" } {
    lappend faults "no macro in $wrapper"
    continue
  }
  set box [$macro getBBox]
  if { [$box xMin] < $west_edge } {
    lappend faults "$wrapper is out of the planned order"
  }
  set west_edge [$box xMax]
  if { [$core yMax] - [$box yMax] >= $row } {
    lappend faults "$wrapper is not against the north edge"
  }
}
verdict macro_row $faults

# The groups stand in a row along the south edge, west to east, with
# channels of at most 30 um between them
if { [info exists block(groups)] } {
  set faults {}
  set east_edge ""
  foreach name $block(groups) {
    set group [$design findInst $name]
    if { $group eq "NULL" } {
      lappend faults "no group $name"
      continue
    }
    set box [$group getBBox]
    if { [$box yMin] - [$die yMin] > round($block(group_y) * $dbu) } {
      lappend faults "$name is not against the south edge"
    }
    if { $east_edge ne "" } {
      set channel [expr { ([$box xMin] - $east_edge) / double($dbu) }]
      if { $channel < 0 || $channel > 30.0 } {
        lappend faults [format "channel west of %s is %.1f um" $name $channel]
      }
    }
    set east_edge [$box xMax]
  }
  verdict group_row $faults
}

set faults {}
foreach macro $macros {
  if { [$macro getOrient] ne $block(orient) } {
    lappend faults "[plain [$macro getName]] is [$macro getOrient], not $block(orient)"
  }
}
verdict orientation $faults

# =============================================================================
# Pin sides
# =============================================================================

# The pin gap lies between the macros on either side of it in the row
set gap_at  [lsearch $block(macro_row) gap]
set gap_lx  [[[macro_of [lindex $block(macro_row) [expr { $gap_at - 1 }]]] getBBox] xMax]
set gap_ux  [[[macro_of [lindex $block(macro_row) [expr { $gap_at + 1 }]]] getBBox] xMin]

set faults {}
foreach bterm [$design getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [plain [$bterm getName]]
  lassign [$bterm getFirstPinLocation] placed x y
  if { !$placed } {
    lappend faults "$name is not placed"
    continue
  }
  foreach rule $block(pin_sides) {
    lassign $rule pattern side span
    if { [string match $pattern $name] } { break }
  }
  set edge [dict get [list south [$die yMin] north [$die yMax] west [$die xMin] east [$die xMax]] $side]
  set along [expr { $side in {south north} ? $y : $x }]
  if { $along != $edge && abs($along - $edge) > $dbu } {
    lappend faults "$name is not on the $side edge"
    continue
  }
  if { $span eq "gap" && ($x < $gap_lx || $x > $gap_ux) } {
    lappend faults "$name is outside the pin gap"
  }
  if { $span eq "group" } {
    # through the port's input buffer, where it has one
    set loads [[$bterm getNet] getITerms]
    foreach iterm $loads {
      if { [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] } {
        set output [[$iterm getInst] findITerm X]
        lappend loads {*}[[$output getNet] getITerms]
      }
    }
    set under 0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      if { [[[$iterm getInst] getMaster] isBlock] && $x >= [$box xMin] && $x <= [$box xMax] } {
        set under 1
      }
    }
    if { !$under } {
      lappend faults "$name is not under the group that it feeds"
    }
  }
  if { $span eq "channel" } {
    regexp {\[([0-9]+)\]} $name -> bit
    set channel [expr { [string match smp_ovr* $name] ? $bit : $bit / 12 }]
    set box [[macro_of [lindex $block(channel_macro) $channel]] getBBox]
    set half [expr { [$box getDX] / 2 }]
    set lx [expr { [$box xMin] + [lindex $block(channel_half) $channel] * $half }]
    if { $x < $lx || $x > $lx + $half } {
      lappend faults "$name is not under its channel's half of [lindex $block(channel_macro) $channel]"
    }
  }
}
verdict pin_sides $faults

# =============================================================================
# Routing layers
# =============================================================================

# The flow's layers agree with the locked limits of the level
set faults {}
set limits [open $root/signoff/$block(name).limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> top_supply_layer
foreach {kind range} [list signal $block(signal_layers) clock $block(clock_layers)] {
  lassign [split $range -] bottom top
  if { $top ne $top_layer } {
    lappend faults "$kind routing ends on $top, the limits on $top_layer"
  }
  if { [[[ord::get_db_tech] findLayer $bottom] getRoutingLevel] < 1 } {
    lappend faults "$kind routing starts below Metal1"
  }
}
if { $block(strap_layer) ne $top_supply_layer } {
  lappend faults "supply pins on $block(strap_layer), the limits on $top_supply_layer"
}
verdict routing_layers $faults

# =============================================================================
# Scan flops
# =============================================================================

# Every flop is a scan flop whose enable comes from scan_en through buffers
# and an even number of inverters
set plain_flops {}
foreach {plain_master scan_master} $kit(scan_map) {
  lappend plain_flops $plain_master
  lappend scan_flops $scan_master
}
set faults {}
set count 0
foreach inst [$design getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in $plain_flops } {
    lappend faults "[plain [$inst getName]] is a plain $master"
  }
  if { $master ni $scan_flops } { continue }
  incr count
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  for { set hops 0 } { $hops < 40 && $net ne "NULL" } { incr hops } {
    if { [$net getBTerms] ne "" } { break }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    set driver_master [expr { $driver eq "" ? "" : [[$driver getMaster] getName] }]
    if { [string match sg13g2_inv* $driver_master] } {
      incr inversions
    } elseif { ![string match sg13g2_buf* $driver_master] } {
      set net NULL
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if { $net eq "NULL" || $inversions % 2 != 0 || [plain [[lindex [$net getBTerms] 0] getName]] ne "scan_en" } {
    lappend faults "[plain [$inst getName]] takes its scan enable from elsewhere"
  }
}
if { $count == 0 } {
  lappend faults "no scan flops"
}
puts "check_floorplan: $count scan flops"
verdict scan_flops $faults

# =============================================================================
# Frame against a reference
# =============================================================================

if { [info exists ::env(CHECK_FRAME)] } {
  set channel [open $::env(CHECK_FRAME)]
  set reference [lsort [split [string trim [read $channel]] \n]]
  close $channel
  set faults {}
  foreach line $reference {
    if { $line ni $frame } { lappend faults "missing: $line" }
  }
  foreach line $frame {
    if { $line ni $reference } { lappend faults "not in the reference: $line" }
  }
  puts "check_floorplan: frame of [llength $frame] lines against [llength $reference]"
  verdict frame $faults
}

if { "FAIL" in $results } {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
