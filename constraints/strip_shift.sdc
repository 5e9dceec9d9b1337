# -----------------------------------------------------------------------------
# strip_shift.sdc : strip top level, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# scan_clk enters at the west edge and drives the strip's own trees through
# its muxes and every group through its scan_clk pin.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# =============================================================================
# Mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# Shift mode: every clock mux passes scan_clk, in the strip and in the groups.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The strip's own muxes for core_clk, rdo_clk and cfg_clk are held at their
# select pins as well, so scan_clk reaches each of their trees whatever
# buffers test_mode.
set_case_analysis 1 [clock_mux_selects 3]

# The functional clocks are blocked at every mux in shift. Holding them low
# also disables the arcs that the group's timing views hang on its core_clk
# and smp_clk pins.
set_case_analysis 0 [get_ports {core_clk rdo_clk cfg_clk smp_clk*}]

# =============================================================================
# scan_clk: scan chains
# =============================================================================

# The tester drives and samples the chains at 25 MHz through the chip's test
# pads. Ten nanoseconds are left outside the strip at each end, and the
# strip's head and tail registers lie up to 7.8 mm from the west edge.
set scan_edge [at_mean_arrival scan_clk]

# Chain ends
set_input_delay  {*}$scan_edge -min  0.0 [get_ports scan_in*]
set_input_delay  {*}$scan_edge -max 10.0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -min  0.0 [get_ports scan_out*]
set_output_delay {*}$scan_edge -max 10.0 [get_ports scan_out*]

# =============================================================================
# scan_clk: event port and register port
# =============================================================================

# Every sink lands in the same insertion window as in functional mode, so the
# ports keep their functional budgets against scan_clk.

# Event port
set_input_delay  {*}$scan_edge -min  1.0 [get_ports evt_ready]
set_input_delay  {*}$scan_edge -max  8.0 [get_ports evt_ready]
set_output_delay {*}$scan_edge -min -0.8 [get_ports {evt_data* evt_valid}]
set_output_delay {*}$scan_edge -max  7.8 [get_ports {evt_data* evt_valid}]

# Register port
set_input_delay  {*}$scan_edge -min  2.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$scan_edge -max 20.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$scan_edge -min  2.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$scan_edge -max 20.0 [get_ports {reg_ack reg_rdata*}]

# =============================================================================
# Samples
# =============================================================================

# The ADCs keep sampling on their own clocks during shift, and the capture
# flops take their scan inputs, so the sample pins are bounded at one sample
# period without a clock and their hold is not timed against scan_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {smp_data* smp_ovr*}]
# Unrelated to scan_clk, and ignored by the flops while scan_en is high.
set_false_path -hold -from [get_ports {smp_data* smp_ovr*}]

# =============================================================================
# Resets
# =============================================================================

# In shift each reset reaches every flop of its domain through the bypass of
# its synchronizer. The tester holds the resets still while it shifts, so
# they are bounded at half the scan period and need no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {smp_rst_n* core_rst_n rdo_rst_n cfg_rst_n}]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports {smp_rst_n* core_rst_n rdo_rst_n cfg_rst_n}]
