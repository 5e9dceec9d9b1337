# -----------------------------------------------------------------------------
# flat_design.tcl : strip and groups linked flat, one corner and mode
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set groups  {u_group0 u_group1 u_group2 u_group3}
file mkdir $reports

if { ![info exists kit(lib,$corner)] } {
  error "flat: no corner $corner in the kit"
}
if { $mode ni {func shift} } {
  error "flat: no mode $mode"
}

# =============================================================================
# Files of each level
# =============================================================================

source $root/scripts/level_files.tcl
lassign [level_files $::env(FLAT_GROUP) $corner] group_netlist group_def group_spef
lassign [level_files $::env(FLAT_STRIP) $corner] strip_netlist strip_def strip_spef
puts "flat: $mode at $corner"
puts "flat: group $group_netlist, $group_spef"
puts "flat: strip $strip_netlist, $strip_spef"

# =============================================================================
# Libraries and netlists
# =============================================================================

foreach lib $kit(lib,$corner) {
  read_liberty $lib
}
read_verilog $group_netlist
read_verilog $strip_netlist
link_design brambling_strip

foreach group $groups {
  set cell [get_cells -quiet $group]
  if { [llength $cell] != 1 || [get_property $cell ref_name] ne "brambling_group" } {
    error "flat: $group is not an instance of brambling_group"
  }
  if { [llength [get_cells -quiet $group/*]] == 0 } {
    error "flat: $group has no cells, so the group's netlist was not linked"
  }
}

# =============================================================================
# Parasitics
# =============================================================================

read_spef $strip_spef
foreach group $groups {
  read_spef -path $group $group_spef
}

check_annotation

# =============================================================================
# Constraints
# =============================================================================

# The strip's constraints count the clock muxes of its own level, and read
# flat they find the two of each group as well. The count is raised by those
# once common.tcl has defined the query. The groups' selects follow test_mode
# through their pins, so holding them changes nothing.
proc raise_mux_count { command code result operation } {
  if { [info procs ::clock_mux_selects] eq "" || [info procs ::level_mux_selects] ne "" } {
    return
  }
  rename ::clock_mux_selects ::level_mux_selects
  proc ::clock_mux_selects { expected } {
    return [::level_mux_selects [expr { $expected + 2 * [llength $::groups] }]]
  }
}
trace add execution source leave raise_mux_count

set ::clock_tree_built 1
set ::env(FLOW_SDC) $root/constraints/strip_$mode.sdc
source $root/flow/common/constraints.tcl
trace remove execution source leave raise_mux_count
set_propagated_clock [all_clocks]

# Crossings inside each group
#
# The group's own constraints bound its crossings from smp_clk to core_clk
# (Gray pointers and synchronized toggles) by one core period. The strip's
# constraints see the group as a timing view, in which no such path exists,
# so the bound is added here, as the group's constraints give it.
if { $mode eq "func" } {
  foreach group $groups {
    set sample_clock [get_clocks smp_clk[string range $group end end]]
    set_max_delay 8.69565 -ignore_clock_latency -from $sample_clock -to [get_clocks core_clk]
    # Hold is meaningless between unrelated clocks.
    set_false_path -hold -from $sample_clock -to [get_clocks core_clk]
  }
}

# A test case edits the design or the constraints before the checks
if { [info exists ::env(FLAT_CASE)] } {
  source $::env(FLAT_CASE)
}
