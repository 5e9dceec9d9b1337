# -----------------------------------------------------------------------------
# group_shift.sdc : group partition, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# Periods and budgets of the speed grade
source [file join [file dirname [info script]] grade.tcl]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# =============================================================================
# Mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# Shift mode: both clock muxes pass scan_clk, so it drives the smp_clk and
# core_clk trees alike.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The select of each clock mux is held at its pin as well, so scan_clk
# reaches both trees whatever buffers test_mode.
set_case_analysis 1 [clock_mux_selects 2]

# =============================================================================
# scan_clk: scan chains
# =============================================================================

# Chain 0 runs on the smp_clk tree and chain 1 on the core_clk tree. Each
# scan_in comes from a lockup latch at the strip that opens on the falling
# edge, so it settles by 25 ns. Each scan_out goes to a tail register of the
# strip's tree and is held like a link output.
set scan_edge [at_mean_arrival scan_clk]

# Chain ends
set_input_delay  {*}$scan_edge -min  0.0 [get_ports scan_in*]
set_input_delay  {*}$scan_edge -max 25.0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -min -0.3 [get_ports scan_out*]
set_output_delay {*}$scan_edge -max 15.0 [get_ports scan_out*]

# =============================================================================
# scan_clk: event link, configuration bus and time-clear
# =============================================================================

# Paths between the group and the strip are timed in shift too. Every sink of
# the strip lands in the same insertion window as in functional mode, so these
# ports keep their functional budgets.
set core_inputs [get_ports {link_ready cbus_req cbus_write cbus_addr* cbus_wdata*
                            tclr_halt tclr_req}]
set core_outputs [get_ports {link_data* link_trigger* link_last link_valid
                             link_horizon* cbus_ack cbus_rdata* tclr_ack
                             tclr_idle smp_alive}]

# Link, bus and time-clear
set_input_delay  {*}$scan_edge -min  0.0 $core_inputs
set_input_delay  {*}$scan_edge -max $group_input_delay $core_inputs
set_output_delay {*}$scan_edge -min -0.3 $core_outputs
set_output_delay {*}$scan_edge -max $group_output_delay $core_outputs

# =============================================================================
# Samples
# =============================================================================

# The ADC keeps sampling on its own clock during shift, and the capture flops
# take their scan inputs, so the sample pins are bounded at one sample period
# without a clock and their hold is not timed against scan_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {smp_data* smp_ovr*}]
# Unrelated to scan_clk, and ignored by the flops while scan_en is high.
set_false_path -hold -from [get_ports {smp_data* smp_ovr*}]

# =============================================================================
# Resets
# =============================================================================

# In shift each reset reaches every flop of its domain through the bypass of
# its synchronizer. The tester holds the resets still while it shifts, so
# they are bounded at half the scan period and need no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {smp_rst_n core_rst_n}]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports {smp_rst_n core_rst_n}]
