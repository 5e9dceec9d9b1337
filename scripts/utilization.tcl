# -----------------------------------------------------------------------------
# utilization.tcl : routed group and strip north band utilization
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

set level $::env(UTIL_LEVEL)
set def   $::env(UTIL_DEF)
if { ![file exists $def] || [file size $def] == 0 } {
  error "utilization: $def is missing or empty"
}

read_lef $kit(tech_lef)
read_lef $kit(stdcell_lef)
foreach lef $kit(macro_lef) {
  read_lef $lef
}
if { [info exists ::env(UTIL_LEF)] } {
  foreach lef $::env(UTIL_LEF) {
    read_lef $lef
  }
}
read_def $def

# A test case edits the layout before it is measured
if { [info exists ::env(UTIL_CASE)] } {
  source $::env(UTIL_CASE)
}

set design [ord::get_db_block]
set dbu    [$design getDefUnits]
set core   [$design getCoreArea]

proc um2 { area } {
  return [expr { $area / double($::dbu) / $::dbu }]
}

# Standard cells without fill, and macros, each within a box
proc cell_areas { lx ly ux uy } {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } { continue }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x < $lx || $x > $ux || $y < $ly || $y > $uy } { continue }
    set area [um2 [expr { double([$master getWidth]) * [$master getHeight] }]]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $macros]
}

# =============================================================================
# Group
# =============================================================================

# Standard cells and the three SRAMs over the core. The specification's
# 53 % passes when the reading rounds to it.
if { $level eq "group" } {
  set least 52.5
  set most  53.5
  set core_area [um2 [expr { double([$core dx]) * [$core dy] }]]
  lassign [cell_areas [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cells macros
  if { $cells == 0.0 || $macros == 0.0 } {
    error "utilization: $def holds no cells or no macros"
  }
  set utilization [expr { 100.0 * ($cells + $macros) / $core_area }]
  puts [format "utilization: group core %.2f by %.2f um, %.0f um2" \
    [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }] $core_area]
  puts [format "utilization: group standard cells %.0f um2, macros %.0f um2" $cells $macros]
  if { $utilization < $least || $utilization >= $most } {
    puts [format "utilization: FAIL group %.2f %% is outside %.1f to %.1f %%" $utilization $least $most]
    exit 1
  }
  puts [format "utilization: PASS group %.2f %%" $utilization]
  exit 0
}

# =============================================================================
# Strip north band
# =============================================================================

# The band runs the core's width from the groups' north edge to the core's
# north edge. Its density is reported, and no limit applies.
if { $level eq "strip" } {
  set north ""
  foreach inst [$design getInsts] {
    if { ![string match u_group* [$inst getName]] || ![[$inst getMaster] isBlock] } { continue }
    set top [[$inst getBBox] yMax]
    if { $north eq "" || $top > $north } { set north $top }
  }
  if { $north eq "" || $north >= [$core yMax] } {
    error "utilization: $def has no groups below a north band"
  }
  set band_area [um2 [expr { double([$core dx]) * ([$core yMax] - $north) }]]
  lassign [cell_areas [$core xMin] $north [$core xMax] [$core yMax]] cells macros
  if { $cells == 0.0 } {
    error "utilization: the north band of $def holds no cells"
  }
  puts [format "utilization: strip band %.2f by %.2f um, %.0f um2" \
    [expr { [$core dx] / double($dbu) }] [expr { ([$core yMax] - $north) / double($dbu) }] $band_area]
  puts [format "utilization: strip band standard cells %.0f um2, macros %.0f um2" $cells $macros]
  puts [format "utilization: strip band cells and macros %.2f %%, standard cells over the rest %.2f %%" \
    [expr { 100.0 * ($cells + $macros) / $band_area }] \
    [expr { 100.0 * $cells / ($band_area - $macros) }]]
  exit 0
}

error "utilization: no level $level"
