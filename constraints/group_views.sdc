# -----------------------------------------------------------------------------
# group_views.sdc : group timing views for both modes at once
# -----------------------------------------------------------------------------

# The strip times the group through one view in func and in shift, so the
# view carries the arcs of the functional clocks and those of scan_clk. This
# file serves only the views. Sign-off times each mode with its own
# constraints.

# =============================================================================
# Clocks
# =============================================================================

# Periods and budgets of the speed grade
source [file join [file dirname [info script]] grade.tcl]

create_clock -name smp_clk  -period 10.0    [get_ports smp_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name scan_clk -period 40.0    [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 0.300 [get_clocks smp_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# test_mode and scan_en stay free, so each clock mux passes both of its
# clocks and the scan flops keep the arcs of both inputs. A mux passes one
# clock at a time, so the functional clocks and scan_clk never meet.
set_clock_groups -physically_exclusive -group [get_clocks {smp_clk core_clk}] -group [get_clocks scan_clk]

# =============================================================================
# smp_clk: samples
# =============================================================================

set sample_inputs [get_ports {smp_data* smp_ovr*}]
set_input_delay -clock smp_clk -min 1.0 $sample_inputs
set_input_delay -clock smp_clk -max 4.5 $sample_inputs

# =============================================================================
# core_clk and scan_clk: event link, configuration bus and time-clear
# =============================================================================

set core_inputs [get_ports {link_ready cbus_req cbus_write cbus_addr* cbus_wdata*
                            tclr_halt tclr_req}]
set core_outputs [get_ports {link_data* link_trigger* link_last link_valid
                             link_horizon* cbus_ack cbus_rdata* tclr_ack
                             tclr_idle smp_alive}]

foreach clock {core_clk scan_clk} {
  set edge [at_mean_arrival $clock]
  set_input_delay  {*}$edge -add_delay -min  0.0 $core_inputs
  set_input_delay  {*}$edge -add_delay -max $group_input_delay $core_inputs
  set_output_delay {*}$edge -add_delay -min -0.3 $core_outputs
  set_output_delay {*}$edge -add_delay -max $group_output_delay $core_outputs
}

# =============================================================================
# scan_clk: scan chains
# =============================================================================

set scan_edge [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_edge -min  0.0 [get_ports scan_in*]
set_input_delay  {*}$scan_edge -max 25.0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -min -0.3 [get_ports scan_out*]
set_output_delay {*}$scan_edge -max 15.0 [get_ports scan_out*]

# =============================================================================
# Crossings and resets
# =============================================================================

# Between the two functional clocks every path is a synchronizer, a Gray
# pointer or a held value, bounded at one core period without hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
# The return direction, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# Resets are released through synchronizers, or held still in shift.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {smp_rst_n core_rst_n}]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports {smp_rst_n core_rst_n}]
