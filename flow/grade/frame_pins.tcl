# -----------------------------------------------------------------------------
# frame_pins.tcl : ports placed as in a reference layout
# -----------------------------------------------------------------------------

set stage_input floorplan.odb
source [file dirname [info script]]/../$::env(FLOW_LEVEL)/setup.tcl

set design [ord::get_db_block]
set dbu    [$design getDefUnits]

# =============================================================================
# Reference pins
# =============================================================================

# One line a pin shape, as scripts/check_floorplan.tcl writes a frame
set pins {}
set channel [open $::env(FLOW_FRAME)]
foreach line [split [read $channel] \n] {
  if { [lindex $line 0] ne "pin" } { continue }
  lassign $line kind name layer lx ly ux uy
  if { [dict exists $pins $name] } {
    dict set pins $name {}
  } else {
    dict set pins $name [list $layer $lx $ly $ux $uy]
  }
}
close $channel

# =============================================================================
# Ports
# =============================================================================

# Every signal port takes its reference shape. A supply port has several
# shapes and is drawn by the power grid.
set count 0
foreach bterm [$design getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [string map {\\ {}} [$bterm getName]]
  if { ![dict exists $pins $name] } {
    error "frame_pins: $name is not a port of the reference"
  }
  set shape [dict get $pins $name]
  if { $shape eq "" } {
    error "frame_pins: $name has more than one shape in the reference"
  }
  lassign $shape layer lx ly ux uy
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ($lx + $ux) / 2.0 / $dbu }] [expr { ($ly + $uy) / 2.0 / $dbu }]] \
    -pin_size [list [expr { ($ux - $lx) / double($dbu) }] [expr { ($uy - $ly) / double($dbu) }]]
  dict unset pins $name
  incr count
}
foreach name [dict keys $pins] {
  if { [dict get $pins $name] ne "" } {
    error "frame_pins: the reference port $name is missing here"
  }
}
puts "frame_pins: $count ports placed as in $::env(FLOW_FRAME)"

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
