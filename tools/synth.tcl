# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level at the slow corner
# -----------------------------------------------------------------------------

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default eq "" } { error "synth.tcl: $name is not set" }
  return $default
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir $out_dir/stages

# =============================================================================
# Libraries
# =============================================================================

set_thread_count [setting THREADS]

# The first library sets the units, so the standard cells come before the
# SRAM views.
read_liberty [setting STDCELL_SLOW_LIB]
foreach lib [setting MACRO_SLOW_LIBS] {
  read_liberty $lib
}

# The technology LEF gives the wire estimate; without it the library's wire
# load model more than doubles the area of a large IHP block.
read_lef -tech [setting TECH_LEF]
read_lef [setting STDCELL_LEF]
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}

# Clock gates, tri-state drivers, latches and probes stay in the wrappers
# that instantiate them. Scan flops are swapped in after the floorplan, and
# delay cells are left to hold repair.
set_dont_use {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}

# =============================================================================
# Design
# =============================================================================

# Registers pair by name with the RTL, and each stores the source's value,
# never its complement, so the equivalence and sign-off checks can follow
# them. Constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES none] {
  if { $module ne "none" } { lappend read_options -blackbox $module }
}
read_rtl {*}$read_options {*}[setting SYNTH_SOURCES]

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# The enable of each instantiated clock gate is built as written. Where it
# also opens the gate in reset, synthesis would otherwise drop that term,
# which holds only because the registers behind are reset too, and the
# equivalence check cannot prove it.
set gate_enables [get_nets -quiet -of_objects [get_pins -quiet -hierarchical */u_icg/GATE]]
if { [llength $gate_enables] > 0 } {
  set_dont_touch $gate_enables
}

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $out_dir/stages

report_results               > $out_dir/results.rpt
report_estimate              > $out_dir/estimate.rpt
report_cell_usage -flat      > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check            > $out_dir/self_check.rpt

write_register_record $out_dir/registers.tsv
write_netlist         $out_dir/synth.v
