# -----------------------------------------------------------------------------
# eco_repair.tcl : group repairs after the functional ECO
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input routed.odb
source [file dirname [info script]]/setup.tcl

# The release met sign-off with no margin on the stage's extraction. The
# ECO's new nets read up to 0.014 ns worse in sign-off's extraction than in
# the stage's (run f01-eco), so its repair keeps small margins.
set block(eco_setup_margin) 0.05
set block(eco_hold_margin)  0.03

# The released nets that the ECO left alone are held, so that the repair
# buffers only the ECO's own nets. Without this it buffered the group's
# long core_rst_n net for its fanout, which took 0.8 ns from the strip's
# reset budget (run f01-eco).
set touched [dict create]
set names [open $build_dir/reports/eco_nets.txt]
foreach name [split [string trim [read $names]] "\n"] {
  dict set touched $name 1
}
close $names
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $touched [$net getName]] } { continue }
  lappend held_nets [get_nets -quiet [$net getName]]
}
set_dont_touch $held_nets
puts "eco: [dict size $touched] nets of the ECO may be repaired, [llength $held_nets] released nets are held"

source $flow_dir/common/eco.tcl
