# -----------------------------------------------------------------------------
# hold_buffers.tcl : hold buffer area of one level by crossing
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

set level   $::env(HOLD_LEVEL)
set corner  $::env(HOLD_CORNER)
set reports $::env(HOLD_REPORTS)
set mode    func
if { [info exists ::env(HOLD_MODE)] } {
  set mode $::env(HOLD_MODE)
}
if { $mode ni {func shift} } {
  error "hold_buffers: no mode $mode"
}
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
set ::env(FLOW_SDC) $root/constraints/${level}_$mode.sdc
source $root/flow/common/constraints.tcl

# A test case edits the layout before it is measured
if { [info exists ::env(HOLD_CASE)] } {
  source $::env(HOLD_CASE)
}

# =============================================================================
# Kinds and trees of path ends
# =============================================================================

set design [ord::get_db_block]
set dbu    [$design getDefUnits]

proc cell_of { pin } {
  return [get_cells -of_objects $pin]
}

proc end_kind { pin } {
  if { [get_property $pin is_port] } { return port }
  set cell [get_property [cell_of $pin] ref_name]
  if { $cell in $::kit(macros) } { return SRAM }
  if { $cell eq "brambling_group" } { return group }
  return register
}

# The tree of a register or SRAM pin is named after the functional clock of
# the clock mux that feeds it, so that in shift, where scan_clk drives every
# tree, a path between trees is still told apart. Trees are cached by the
# net at the clock pin.
set tree_of_net [dict create]
proc clock_pin_tree { clock_pin } {
  global tree_of_net
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  if { [dict exists $tree_of_net $net] } {
    return [dict get $tree_of_net $net]
  }
  # Walk back from driver to driver along the clock inputs
  set tree ""
  set pin $clock_pin
  for { set depth 0 } { $depth < 200 && $tree eq "" } { incr depth } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] != 1 } { break }
    set cell [cell_of $driver]
    if { [regexp {u_(smp|core|rdo|cfg)_cl(?:oc)?k_mux\.u_mux$} [get_full_name $cell] -> clock] } {
      set tree ${clock}_clk
      break
    }
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if { [sta::is_clock $input] } { set pin $input }
    }
    if { $pin eq "" } { break }
  }
  if { $tree eq "" } {
    error "hold_buffers: no clock mux feeds [get_full_name $clock_pin]"
  }
  dict set tree_of_net $net $tree
  return $tree
}

# A path pin's tree: its port, the group instance, or the tree of its
# cell's clock pin. An SRAM pin belongs to the clock of its own port.
set tree_of_pin [dict create]
proc pin_tree { pin kind {clock ""} } {
  global tree_of_pin
  if { $kind eq "port" } { return port }
  if { $kind eq "group" } { return group }
  set cell [cell_of $pin]
  set key [get_full_name $cell]
  if { $kind eq "SRAM" } {
    append key / [string index [get_name $pin] 0]
  }
  if { [dict exists $tree_of_pin $key] } {
    return [dict get $tree_of_pin $key]
  }
  set clock_pins {}
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    if { [sta::is_clock $input] } { lappend clock_pins $input }
  }
  if { $kind eq "SRAM" } {
    set side [string index [get_name $pin] 0]
    set clock_pins [get_pins -of_objects $cell -filter "name==${side}_CLK"]
  }
  # A path that starts inside logic takes the name of the clock that
  # launches it, if any
  if { [llength $clock_pins] == 0 } {
    if { $clock eq "" } { set clock unclocked }
    return $clock
  }
  if { [llength $clock_pins] != 1 } {
    error "hold_buffers: [get_full_name $pin] has [llength $clock_pins] clock pins"
  }
  dict set tree_of_pin $key [clock_pin_tree [lindex $clock_pins 0]]
  return [dict get $tree_of_pin $key]
}

# =============================================================================
# Crossing of a path
# =============================================================================

# Each path goes to one crossing, named by its ends and their trees. Scan
# paths end on a scan data pin, a lockup latch or a group's chain input, or
# start at a group's chain output.
proc port_crossing { name } {
  foreach {pattern crossing} {
    smp_data*  "sample capture inputs"
    smp_ovr*   "sample capture inputs"
    evt_*      "event port"
    reg_*      "register port"
    link_*     "link, bus and time-clear ports"
    cbus_*     "link, bus and time-clear ports"
    tclr_*     "link, bus and time-clear ports"
    smp_alive  "link, bus and time-clear ports"
    scan_in*   "scan chain ends"
    scan_out*  "scan chain ends"
    *_rst_n*   "reset ports"
  } {
    if { [string match $pattern $name] } { return $crossing }
  }
  error "hold_buffers: port $name has no crossing"
}

proc sram_crossing { pin tree } {
  set name [get_full_name [cell_of $pin]]
  foreach {pattern memories} {*u_ring* "ring SRAMs" *u_event* "event SRAMs" *u_templates* "template SRAM"} {
    if { [string match $pattern $name] } {
      return "$memories, $tree port"
    }
  }
  error "hold_buffers: SRAM $name has no crossing"
}

proc path_crossing { path_end } {
  set start_pin [[[$path_end path] start_path] pin]
  set end_pin   [$path_end pin]
  set start_kind [end_kind $start_pin]
  # A group's arcs start at its clock pin, so its output pin is taken
  if { $start_kind eq "group" } {
    foreach pin [lreverse [[$path_end path] pins]] {
      if { [get_property $pin direction] eq "output" } {
        set start_pin $pin
        break
      }
    }
  }
  set end_kind   [end_kind $end_pin]
  set start_tree [pin_tree $start_pin $start_kind [lindex [[[$path_end path] start_path] tag] 3]]
  set end_tree   [pin_tree $end_pin $end_kind]
  set end_name   [get_name $end_pin]
  set start_name [get_name $start_pin]

  if { $start_kind eq "port" && [string match smp_* $start_name] } {
    return [port_crossing $start_name]
  }
  if { $end_kind eq "SRAM" } {
    return [sram_crossing $end_pin $end_tree]
  }
  if { $start_kind eq "SRAM" } {
    return [sram_crossing $start_pin $start_tree]
  }
  if { $start_kind eq "port" } {
    return [port_crossing $start_name]
  }
  if { $end_kind eq "port" } {
    return [port_crossing $end_name]
  }

  set scan [expr { $end_name eq "SCD"
                   || [get_property [cell_of $end_pin] ref_name] eq $::kit(lockup_latch)
                   || ($end_kind eq "group" && [string match scan_in* $end_name])
                   || ($start_kind eq "group" && [string match scan_out* $start_name]) }]
  if { $scan } {
    if { $start_tree eq $end_tree } { return "scan chain within one tree" }
    return "scan chain, $start_tree to $end_tree"
  }
  if { $end_kind eq "group" } {
    return "links and bus, $start_tree to group"
  }
  if { $start_kind eq "group" } {
    return "links and bus, group to $end_tree"
  }
  if { $start_tree eq $end_tree } {
    return "within $start_tree"
  }
  return "$start_tree to $end_tree"
}

# =============================================================================
# Worst hold slack by crossing
# =============================================================================

# The four worst hold paths of every endpoint give each crossing its worst
# slack. The setup paths show the crossings whose hold the constraints do
# not time, which are reported as such and not as slack.
set crossing_slack [dict create]
set crossing_ends  [dict create]
set timed_paths [find_timing_paths -path_delay min -group_path_count 1000000 \
                   -endpoint_path_count 4 -unique_paths_to_endpoint]
if { [llength $timed_paths] == 0 } {
  error "hold_buffers: the $level has no timed hold path in $mode"
}
foreach path_end $timed_paths {
  set crossing [path_crossing $path_end]
  set slack [expr { [$path_end slack] * 1e9 }]
  if { ![dict exists $crossing_slack $crossing] || $slack < [dict get $crossing_slack $crossing] } {
    dict set crossing_slack $crossing $slack
  }
  dict lappend crossing_ends $crossing [get_full_name [$path_end pin]]
}

set setup_crossings {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 4 -unique_paths_to_endpoint] {
  lappend setup_crossings [path_crossing $path_end]
}
set setup_crossings [lsort -unique $setup_crossings]

# =============================================================================
# Buffers by crossing
# =============================================================================

# Hold repair names its buffers hold<n>. Each is charged to the clocks that
# launch and capture the worst hold path through it, and to the kind of
# start and end of that path. It also counts on every crossing of the hold
# paths through it, or of its setup paths where hold is not timed.
set cell_area 0.0
set buffers [dict create]
set area_of [dict create]
set slack_of [dict create]
set crossing_buffers [dict create]
set crossing_area [dict create]
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } { continue }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { ![string match hold* [$inst getName]] } { continue }

  # A buffer whose output drives no net lies on no path
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  set connected [llength [get_nets -quiet -of_objects $output]]
  set path_ends {}
  if { $connected } {
    set path_ends [find_timing_paths -through $output -path_delay min \
                     -group_path_count 1000 -endpoint_path_count 4 -unique_paths_to_endpoint]
  }
  set path_end ""
  foreach through $path_ends {
    if { $path_end eq "" || [$through slack] < [$path_end slack] } { set path_end $through }
  }
  if { $path_end eq "" } {
    set key "no timed path in $mode"
    set slack ""
    if { $connected } {
      set path_ends [find_timing_paths -through $output -path_delay max \
                       -group_path_count 1000 -endpoint_path_count 4 -unique_paths_to_endpoint]
    }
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

  set crossings {}
  foreach through $path_ends {
    lappend crossings [path_crossing $through]
  }
  if { [llength $crossings] == 0 } {
    set crossings [list "no timed path"]
  }
  foreach crossing [lsort -unique $crossings] {
    dict incr crossing_buffers $crossing
    dict set crossing_area $crossing \
      [expr { [dict exists $crossing_area $crossing] ? [dict get $crossing_area $crossing] + $area : $area }]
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
set out [open $reports/hold_${level}_${mode}_$corner.rpt w]
puts $out "Hold buffers of the $level in $mode at $corner, by the worst hold path through each"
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

# Crossings named for the level are listed even where no path exists, so
# that an empty row is a finding and not an omission.
set named {
  group {
    "sample capture inputs"
    "smp_clk to core_clk" "core_clk to smp_clk"
    "ring SRAMs, smp_clk port" "ring SRAMs, core_clk port"
    "link, bus and time-clear ports"
    "scan chain, smp_clk to core_clk" "scan chain, core_clk to smp_clk"
  }
  strip {
    "sample capture inputs"
    "core_clk to rdo_clk" "rdo_clk to core_clk"
    "cfg_clk to core_clk" "core_clk to cfg_clk" "cfg_clk to rdo_clk" "rdo_clk to cfg_clk"
    "event SRAMs, core_clk port" "event SRAMs, rdo_clk port"
    "event port" "register port"
    "links and bus, core_clk to group" "links and bus, group to core_clk"
    "scan chain, core_clk to group" "scan chain, group to core_clk" "scan chain, rdo_clk to cfg_clk"
  }
}
set crossings [dict get $named $level]
foreach crossing [lsort [concat [dict keys $crossing_slack] [dict keys $crossing_buffers] $setup_crossings]] {
  if { $crossing ni $crossings } { lappend crossings $crossing }
}

# Slack is a figure where hold is timed, no-hold where only setup paths
# exist, and no-path where the crossing has no path at all.
puts $out ""
puts $out "Crossings of the $level in $mode at $corner"
puts $out ""
puts $out [format "%-44s %8s %10s %10s %9s" crossing buffers "area (um2)" "slack (ns)" endpoints]
foreach crossing $crossings {
  set slack no-path
  if { [dict exists $crossing_slack $crossing] } {
    set slack [format %.3f [dict get $crossing_slack $crossing]]
  } elseif { $crossing in $setup_crossings } {
    set slack no-hold
  }
  set ends 0
  if { [dict exists $crossing_ends $crossing] } {
    set ends [llength [lsort -unique [dict get $crossing_ends $crossing]]]
  }
  set number 0
  set area 0.0
  if { [dict exists $crossing_buffers $crossing] } {
    set number [dict get $crossing_buffers $crossing]
    set area [dict get $crossing_area $crossing]
  }
  puts $out [format "%-44s %8d %10.0f %10s %9d" $crossing $number $area $slack $ends]
}
puts $out [format "%-44s %8d %10.0f %10.3f %9d" "level total" $count $total $worst \
             [llength [lsort -unique [concat {*}[dict values $crossing_ends]]]]]
puts $out [format "%-44s %8s %10.0f" "standard cells of the level" "" $cell_area]
puts $out [format "%-44s %8s %9.2f %%" "share, at most $limit %" "" $share]
close $out

puts [format "hold_buffers: %-5s %-5s %-7s %4d buffers  %6.0f um2  %5.2f %% of %.0f um2  worst hold %.3f ns" \
  $level $mode $corner $count $total $share $cell_area $worst]
if { $share > $limit } {
  puts [format "hold_buffers: FAIL %s %s: %.2f %% is over %.1f %% in %s" $level $corner $share $limit $mode]
  exit 1
}
puts "hold_buffers: PASS $level $mode $corner"
