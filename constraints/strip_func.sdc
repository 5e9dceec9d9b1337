# -----------------------------------------------------------------------------
# strip_func.sdc : strip top level, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# Periods and budgets of the speed grade
source [file join [file dirname [info script]] grade.tcl]

# rdo_clk is core_clk divided by two outside the strip. Both are created at
# the same waveform origin with an exact 2:1 ratio, so every path between them
# is timed both ways like a path within one clock.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rdo_clk  -period $rdo_period -waveform [list 0.0 $core_period] [get_ports rdo_clk]
create_clock -name cfg_clk  -period 50.0    [get_ports cfg_clk]

# Each group's sample clock is forwarded by its own ADC.
foreach group {0 1 2 3} {
  create_clock -name smp_clk$group -period 10.0 [get_ports smp_clk$group]
}

# Uncertainty
set_clock_uncertainty -setup 0.300 [get_clocks smp_clk*]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $rdo_setup_uncertainty [get_clocks rdo_clk]
set_clock_uncertainty -setup 1.500 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# Functional mode: every clock mux passes its functional clock and the scan
# flops take their D pins.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: the shift enable is low.
set_case_analysis 0 [get_ports scan_en]

# The strip's own muxes for core_clk, rdo_clk and cfg_clk are held at their
# select pins as well. The groups' muxes lie inside the hardened block.
set_case_analysis 0 [clock_mux_selects 3]

# scan_clk is blocked at every mux in functional mode. Holding it low also
# disables the arcs that the group's timing views hang on its scan_clk pin.
set_case_analysis 0 [get_ports scan_clk]

# =============================================================================
# smp_clk0 to smp_clk3: samples
# =============================================================================

# Samples are valid 1.0 to 4.5 ns after the rising edge of their forwarded
# clock at the pin.
foreach group {0 1 2 3} {
  set sample_inputs [get_ports "smp_data$group* smp_ovr$group*"]
  set_input_delay -clock smp_clk$group -min 1.0 $sample_inputs
  set_input_delay -clock smp_clk$group -max 4.5 $sample_inputs
}

# =============================================================================
# rdo_clk: event port
# =============================================================================

# Budgets count from the mean rdo_clk arrival at the registers. The neighbor
# needs 0.8 ns of hold on the outputs.
set rdo_edge [at_mean_arrival rdo_clk]
set_input_delay  {*}$rdo_edge -min  1.0 [get_ports evt_ready]
set_input_delay  {*}$rdo_edge -max  8.0 [get_ports evt_ready]
set_output_delay {*}$rdo_edge -min -0.8 [get_ports {evt_data* evt_valid}]
set_output_delay {*}$rdo_edge -max  7.8 [get_ports {evt_data* evt_valid}]

# =============================================================================
# cfg_clk: register port
# =============================================================================

set cfg_edge [at_mean_arrival cfg_clk]
set_input_delay  {*}$cfg_edge -min  2.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$cfg_edge -max 20.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_edge -min  2.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_edge -max 20.0 [get_ports {reg_ack reg_rdata*}]

# =============================================================================
# Crossings between cfg_clk and core_clk
# =============================================================================

# The register port passes its request and acknowledge toggles through
# synchronizers, with the payload held behind them. The data path is bounded
# at one core period, the shorter of the two, and hold is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Acknowledge toggle and read data back to the front end.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# =============================================================================
# Crossing between rdo_clk and cfg_clk
# =============================================================================

# Only the scan chain of the two clocks passes from one to the other, through
# a lockup latch of rdo_clk. It is idle in functional mode, so it gets the
# crossing bound of one period of the shorter clock.
set_max_delay $rdo_period -ignore_clock_latency -from [get_clocks rdo_clk] -to [get_clocks cfg_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks rdo_clk] -to [get_clocks cfg_clk]

# =============================================================================
# Crossings between core_clk and smp_clk0 to smp_clk3
# =============================================================================

# These paths pass through a group's own crossings: the time-clear toggles,
# which the views of the group relate to its smp_clk pin. They get the
# group's bound of one core period. No path returns from a group's smp_clk
# to the strip's core_clk, since the group's sample domain reaches its
# ports only through its own synchronizers.
foreach group {0 1 2 3} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk$group]
  # Hold is meaningless between unrelated clocks.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk$group]
}

# =============================================================================
# Resets
# =============================================================================

# Each reset is asserted asynchronously and released through a synchronizer
# of its own domain, so its port is bounded at one period of that domain's
# clock and needs no hold check. The sample resets end at the group pins.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports smp_rst_n*]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports smp_rst_n*]

# Same rule at the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports core_rst_n]

# Same rule at the readout period.
set_max_delay $rdo_period -ignore_clock_latency -from [get_ports rdo_rst_n]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports rdo_rst_n]

# Same rule at the register port period.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports cfg_rst_n]

# =============================================================================
# Scan ports
# =============================================================================

# The chains are idle in functional mode. Their ports get the bound that the
# resets have in shift (half the scan period), so the nets are still buffered.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in*]
# The chain inputs carry no data in functional mode.
set_false_path -hold -from [get_ports scan_in*]

# Same bound on the chain outputs.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
# The chain outputs carry no data in functional mode.
set_false_path -hold -to [get_ports scan_out*]
