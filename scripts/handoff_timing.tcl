# -----------------------------------------------------------------------------
# handoff_timing.tcl : hand-off views timed against the sign-off figures
# -----------------------------------------------------------------------------

package require json

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl
source $root/scripts/level_files.tcl

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set folder  $::env(HANDOFF_FOLDER)
set reports $::env(HANDOFF_REPORTS)
set top     brambling_$level
file mkdir $reports

if { $level ni {group strip} || $mode ni {func shift} || ![info exists kit(lib,$corner)] } {
  error "handoff_timing: no level $level, mode $mode or corner $corner"
}

# Sign-off and this session read the same extraction, constraints and
# reference registers, so their slacks agree to the timer's rounding. A
# larger difference means that a file, a constraint or a setting differs.
set tolerance 0.005

# =============================================================================
# Sign-off figures
# =============================================================================

set report_file $::env(HANDOFF_SIGNOFF)
if { ![file exists $report_file] } {
  error "handoff_timing: no sign-off report $report_file"
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
set prefix [dict get {slow slow typical typ fast fast} $corner]
foreach check {setup hold} {
  set keys [lsearch -all -inline -glob [dict keys [dict get $report figures]] \
              ${check}_slack_${mode}_${prefix}_*_ns]
  if { [llength $keys] != 1 } {
    error "handoff_timing: $report_file holds no single figure ${check}_slack_${mode}_${prefix}_*_ns"
  }
  set signoff($check) [dict get $report figures [lindex $keys 0]]
}

# =============================================================================
# Hand-off views in a session of their own
# =============================================================================

# Only the kit's libraries and the hand-off folder are read. The strip takes
# the group from its timing view of the same corner.
set libs $kit(lib,$corner)
if { $level eq "strip" } {
  lappend libs $folder/group/brambling_group_$corner.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $folder/$level/$top.v
link_design $top

set sdc $folder/$level/${top}_$mode.sdc
if { [info exists ::env(HANDOFF_SDC)] } {
  set sdc $::env(HANDOFF_SDC)
}
puts "handoff_timing: $level $mode $corner, $sdc"

# The constraints are read before the parasitics, so that the port loads
# are in place when the nets are annotated.
read_sdc $sdc
read_spef $folder/$level/${top}_$corner.spef
check_annotation

# As sign-off times: on-chip variation, recovery, removal and gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# =============================================================================
# Comparison
# =============================================================================

set name ${level}_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $reports/${name}_hold.rpt

set faults {}
foreach {check side} {setup max hold min} {
  set path_ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                   -sort_by_slack]
  if { [llength $path_ends] == 0 } {
    error "handoff_timing: no $check path in $level $mode at $corner"
  }
  set worst [lindex $path_ends 0]
  set slack [expr { [$worst slack] * 1e9 }]
  set difference [expr { $slack - $signoff($check) }]
  puts [format "handoff_timing: %-5s %-5s %-7s %-5s hand-off %+7.3f ns  sign-off %+7.3f ns  difference %+7.3f ns  at %s" \
          $level $mode $corner $check $slack $signoff($check) $difference [get_full_name [$worst pin]]]
  if { abs($difference) > $tolerance } {
    lappend faults [format "%s differs from sign-off by %+.3f ns" $check $difference]
  }
}

if { [llength $faults] > 0 } {
  puts "handoff_timing: FAIL $level $mode $corner: [join $faults {, }], over $tolerance ns"
  exit 1
}
puts "handoff_timing: PASS $level $mode $corner within $tolerance ns"
