# -----------------------------------------------------------------------------
# report.tcl : timing and area figures of a stage
# -----------------------------------------------------------------------------

# Writes the stage's report, and its figures as one tab-separated line that
# the runs table takes up. Setup is read at the slow corner, hold at the fast.
proc report_stage { stage } {
  global build_dir
  set design [ord::get_db_block]
  set dbu    [$design getDefUnits]
  set report $build_dir/reports/$stage.rpt
  file mkdir $build_dir/reports

  # Area and utilization over the core, macros included
  set core [$design getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$design getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![$master isFiller] } {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
  }
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

  set wns  [sta::worst_slack_cmd max]
  set tns  [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]

  set out [open $report w]
  puts $out [format "%-24s %s" stage $stage]
  puts $out [format "%-24s %d" cells $cells]
  puts $out [format "%-24s %.0f" cell_area_um2 $cell_area]
  puts $out [format "%-24s %.0f" macro_area_um2 $macro_area]
  puts $out [format "%-24s %.0f" core_area_um2 $core_area]
  puts $out [format "%-24s %.1f" utilization_pct $utilization]
  puts $out [format "%-24s %.3f" setup_wns_ns [expr { min(0.0, $wns * 1e9) }]]
  puts $out [format "%-24s %.3f" setup_tns_ns [expr { $tns * 1e9 }]]
  puts $out [format "%-24s %.3f" worst_setup_slack_ns [expr { $wns * 1e9 }]]
  puts $out [format "%-24s %.3f" worst_hold_slack_ns [expr { $hold * 1e9 }]]

  # Worst paths of each kind, with the number of cells between start and end
  set shown [dict create]
  puts $out "\nWorst setup paths (slow corner)"
  puts $out [format "%-8s %-9s %-10s %5s  %-50s %s" kind slack_ns clock depth startpoint endpoint]
  foreach path_end [find_timing_paths -sort_by_slack -group_path_count 400 -endpoint_path_count 1] {
    set start [$path_end startpoint]
    set end   [$path_end endpoint]
    set kind [expr { [$start is_top_level_port] ? "in" : "reg" }]
    append kind [expr { [$end is_top_level_port] ? "-out" : "-reg" }]
    dict incr shown $kind
    if { [dict get $shown $kind] > 8 } { continue }
    set depth 0
    foreach point [lrange [$path_end points] 1 end] {
      set pin [$point pin]
      if { ![$pin is_top_level_port] && [get_property $pin direction] eq "output" } { incr depth }
    }
    set clock [$path_end endpoint_clock]
    set clock_name [expr { $clock eq "NULL" ? "-" : [get_name $clock] }]
    puts $out [format "%-8s %-9.3f %-10s %5d  %-50s %s" $kind [expr { [$path_end slack] * 1e9 }] \
      $clock_name $depth [get_full_name $start] [get_full_name $end]]
  }
  close $out

  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    -corner slow >> $report
  report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast >> $report

  set figures [open $build_dir/reports/$stage.tsv w]
  puts $figures [join [list $stage $cells [format %.0f $cell_area] [format %.1f $utilization] \
    [format %.3f [expr { min(0.0, $wns * 1e9) }]] [format %.3f [expr { $tns * 1e9 }]] \
    [format %.3f [expr { $hold * 1e9 }]]] \t]
  close $figures
  puts "report: $stage, setup WNS [format %.3f [expr { $wns * 1e9 }]] ns,\
    utilization [format %.1f $utilization] %, $cells cells"
}
