# -----------------------------------------------------------------------------
# hold_area.tcl : hold buffer area by crossing against the budget
# -----------------------------------------------------------------------------

# Hold buffers are the cells that hold repair inserted (named hold*). Each
# is charged to the clocks of the registers that launch into it and of
# those that it feeds, or to the port at either end.
read_spef $build_dir/final.spef

set design [ord::get_db_block]
set dbu    [$design getDefUnits]

proc clocks_of { pins } {
  set names {}
  foreach pin $pins {
    if { [string first / [get_full_name $pin]] >= 0 &&
         [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      lappend names macro
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 && [string first / [get_full_name $pin]] >= 0 } {
      # A data pin takes the clock of its register's clock pin
      foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        set clocks [concat $clocks [get_property $other clocks]]
      }
    }
    if { [llength $clocks] == 0 } {
      set name [get_full_name $pin]
      lappend names [expr { [string first / $name] < 0 ? "port" : "unclocked" }]
    }
    foreach clock $clocks {
      lappend names [get_name $clock]
    }
  }
  return [lsort -unique $names]
}

set cell_area 0.0
set crossings [dict create]
set area_of [dict create]
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } { continue }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { ![string match hold* [$inst getName]] } { continue }
  set cell [get_cells [$inst getName]]
  set ends   [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only]
  set starts [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -startpoints_only]
  set key "[join [clocks_of $starts] ,] > [join [clocks_of $ends] ,]"
  dict incr crossings $key
  dict set area_of $key [expr { [dict exists $area_of $key] ? [dict get $area_of $key] + $area : $area }]
}

set total 0.0
set out [open $build_dir/reports/hold_area.rpt w]
puts $out [format "%-40s %8s %12s" crossing buffers area_um2]
dict for {key count} $crossings {
  puts $out [format "%-40s %8d %12.0f" $key $count [dict get $area_of $key]]
  set total [expr { $total + [dict get $area_of $key] }]
}
set share [expr { 100.0 * $total / $cell_area }]
puts $out [format "%-40s %8s %12.0f" total "" $total]
puts $out [format "%-40s %8s %12.0f" "standard cells" "" $cell_area]
puts $out [format "%-40s %8s %11.2f%%" "share (at most $block(hold_area_pct) %)" "" $share]
foreach corner {slow fast} {
  puts $out [format "%-40s %8s %12.3f" "worst hold slack, $corner (ns)" "" \
    [worst_slack -min -corner $corner]]
}
close $out
puts "hold_area: [format %.0f $total] um2 of hold buffers, [format %.2f $share] % of [format %.0f $cell_area] um2"
if { $share > $block(hold_area_pct) } {
  error "hold_area: hold buffers take [format %.2f $share] % of the cell area, over $block(hold_area_pct) %"
}
