# -----------------------------------------------------------------------------
# checks.tcl : constraint, macro and supply checks of a placed level
# -----------------------------------------------------------------------------

set design [ord::get_db_block]
set dbu    [$design getDefUnits]
set faults {}

# =============================================================================
# Constraints
# =============================================================================

if { ![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops] } {
  lappend faults "constraints leave endpoints or clocks open"
}

# =============================================================================
# Macros
# =============================================================================

# Inside the die, on the manufacturing grid and clear of each other
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set die  [$design getDieArea]
set macros {}
foreach inst [$design getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend faults "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} } {
    lappend faults "macro $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

if { [catch { check_placement -verbose } message] } {
  lappend faults "placement is not legal: $message"
}

# =============================================================================
# Supplies
# =============================================================================

foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt } message] } {
    lappend faults "supply $net is not one connected grid: $message"
  }
}
set floating 0
foreach inst [$design getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr floating
    }
  }
}
if { $floating > 0 } {
  lappend faults "$floating supply pins are not connected"
}

foreach fault $faults {
  puts "checks: FAIL $fault"
}
if { [llength $faults] > 0 } {
  error "checks: [llength $faults] faults"
}
puts "checks: constraints, macros and supplies pass"
