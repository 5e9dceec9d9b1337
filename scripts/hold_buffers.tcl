# -----------------------------------------------------------------------------
# hold_buffers.tcl : hold buffer area of one level by crossing
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

set level   $::env(HOLD_LEVEL)
set corner  $::env(HOLD_CORNER)
set reports $::env(HOLD_REPORTS)
set limit   10.0
file mkdir $reports

source $root/scripts/level_files.tcl
lassign [level_files $::env(HOLD_FOLDER) $corner] netlist def spef

# =============================================================================
# Layout, libraries and constraints
# =============================================================================

foreach lib $kit(lib,$corner) {
  read_liberty $lib
}
if { [info exists ::env(HOLD_LIB)] } {
  read_liberty $::env(HOLD_LIB)
}
read_lef $kit(tech_lef)
read_lef $kit(stdcell_lef)
foreach lef $kit(macro_lef) {
  read_lef $lef
}
if { [info exists ::env(HOLD_LEF)] } {
  read_lef $::env(HOLD_LEF)
}
read_def $def
read_spef $spef
check_annotation

set ::clock_tree_built 1
set ::env(FLOW_SDC) $root/constraints/${level}_func.sdc
source $root/flow/common/constraints.tcl

# A test case edits the layout before it is measured
if { [info exists ::env(HOLD_CASE)] } {
  source $::env(HOLD_CASE)
}

# =============================================================================
# Buffers by crossing
# =============================================================================

# Hold repair names its buffers hold<n>. Each is charged to the clocks that
# launch and capture the worst hold path through it, and to the kind of
# start and end of that path.
set design [ord::get_db_block]
set dbu    [$design getDefUnits]

proc end_kind { pin } {
  if { [get_property $pin is_port] } { return port }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { $cell in $::kit(macros) } { return SRAM }
  if { $cell eq "brambling_group" } { return group }
  return register
}

set cell_area 0.0
set buffers [dict create]
set area_of [dict create]
set slack_of [dict create]
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } { continue }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { ![string match hold* [$inst getName]] } { continue }

  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  set path_end [lindex [find_timing_paths -through $output -path_delay min \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  if { $path_end eq "" } {
    set key "no timed path in func"
    set slack ""
  } else {
    set start [[$path_end path] start_path]
    set launch  [lindex [$start tag] 3]
    set capture [get_name [$path_end target_clk]]
    set key [format "%-9s > %-9s %8s > %s" $launch $capture \
               [end_kind [$start pin]] [end_kind [$path_end pin]]]
    set slack [expr { [$path_end slack] * 1e9 }]
  }
  dict incr buffers $key
  dict set area_of $key [expr { [dict exists $area_of $key] ? [dict get $area_of $key] + $area : $area }]
  if { $slack ne "" && (![dict exists $slack_of $key] || $slack < [dict get $slack_of $key]) } {
    dict set slack_of $key $slack
  }
}
if { $cell_area == 0.0 } {
  error "hold_buffers: $def holds no standard cells"
}

# =============================================================================
# Report
# =============================================================================

set total 0.0
set count 0
set out [open $reports/hold_${level}_$corner.rpt w]
puts $out "Hold buffers of the $level at $corner, by the worst hold path through each"
puts $out ""
puts $out [format "%-45s %8s %10s %12s" "launch > capture, start > end" buffers "area (um2)" "slack (ns)"]
foreach key [lsort [dict keys $buffers]] {
  set slack ""
  if { [dict exists $slack_of $key] } {
    set slack [format %.3f [dict get $slack_of $key]]
  }
  puts $out [format "%-45s %8d %10.0f %12s" $key [dict get $buffers $key] [dict get $area_of $key] $slack]
  set total [expr { $total + [dict get $area_of $key] }]
  incr count [dict get $buffers $key]
}
set share [expr { 100.0 * $total / $cell_area }]
set worst [worst_slack -min]
puts $out ""
puts $out [format "%-45s %8d %10.0f" total $count $total]
puts $out [format "%-45s %8s %10.0f" "standard cells of the level" "" $cell_area]
puts $out [format "%-45s %8s %9.2f %%" "share, at most $limit %" "" $share]
puts $out [format "%-45s %8s %10.3f" "worst hold slack (ns)" "" $worst]
close $out

puts [format "hold_buffers: %-5s %-7s %4d buffers  %6.0f um2  %5.2f %% of %.0f um2  worst hold %.3f ns" \
  $level $corner $count $total $share $cell_area $worst]
if { $share > $limit } {
  puts [format "hold_buffers: FAIL %s %s: %.2f %% is over %.1f %%" $level $corner $share $limit]
  exit 1
}
puts "hold_buffers: PASS $level $corner"
