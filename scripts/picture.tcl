# -----------------------------------------------------------------------------
# picture.tcl : small PNG of a placed or routed layout
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/kit.tcl

read_lef $kit(tech_lef)
read_lef $kit(stdcell_lef)
foreach lef [concat $kit(macro_lef) $::env(PICTURE_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and blockages only: wires, pins and rows would hide them.
# Where a cell is smaller than a pixel, the placement density is drawn.
set density false
if { [info exists ::env(PICTURE_DENSITY)] } {
  set density $::env(PICTURE_DENSITY)
}
# A routed layout is drawn with its wires instead
set wires false
if { [info exists ::env(PICTURE_WIRES)] } {
  set wires $::env(PICTURE_WIRES)
}
save_image -width $::env(PICTURE_WIDTH) \
  -display_option [list {Heat Maps/Placement Density} $density] \
  -display_option [list {Layers/*} $wires] \
  -display_option [list {Nets/*} $wires] \
  -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Misc/Instances/Names} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
