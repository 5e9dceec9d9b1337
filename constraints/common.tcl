# -----------------------------------------------------------------------------
# common.tcl : derates, port drivers and loads for every mode
# -----------------------------------------------------------------------------

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Port drivers and loads
# =============================================================================

# Every block-to-block port sees one buffer and one load. The timing views of
# a hardened level are written with NO_PORT_DRIVERS set, because the clock
# port's driver would otherwise be counted into every arc of the model.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# =============================================================================
# Clock arrival
# =============================================================================

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock muxes
# =============================================================================

# Each clock_mux wrapper holds one kit mux named u_mux. The layout is read
# flat, so the select is named at the leaf pin, whatever joins the levels of
# its name.
proc clock_mux_selects {expected} {
  set selects [get_pins -hierarchical *u_mux/S]
  if {[llength $selects] != $expected} {
    error "found [llength $selects] clock mux selects, expected $expected"
  }
  return $selects
}
