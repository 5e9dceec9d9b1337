# -----------------------------------------------------------------------------
# strip_views.sdc : strip timing views for both modes at once
# -----------------------------------------------------------------------------

# The chip times the strip through one view in func and in shift, so the
# view carries the arcs of the functional clocks and those of scan_clk. This
# file serves only the views. Sign-off times each mode with its own
# constraints.

# =============================================================================
# Clocks
# =============================================================================

# Periods and budgets of the speed grade
source [file join [file dirname [info script]] grade.tcl]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rdo_clk  -period $rdo_period -waveform [list 0.0 $core_period] [get_ports rdo_clk]
create_clock -name cfg_clk  -period 50.0    [get_ports cfg_clk]
create_clock -name scan_clk -period 40.0    [get_ports scan_clk]

foreach group {0 1 2 3} {
  create_clock -name smp_clk$group -period 10.0 [get_ports smp_clk$group]
}

# Uncertainty
set_clock_uncertainty -setup 0.300 [get_clocks smp_clk*]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $rdo_setup_uncertainty [get_clocks rdo_clk]
set_clock_uncertainty -setup 1.500 [get_clocks cfg_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# test_mode and scan_en stay free, so each clock mux of the strip and of the
# groups passes both of its clocks and the scan flops keep the arcs of both
# inputs. A mux passes one clock at a time, so the functional clocks and
# scan_clk never meet.
set_clock_groups -physically_exclusive \
  -group [get_clocks {core_clk rdo_clk cfg_clk smp_clk*}] -group [get_clocks scan_clk]

# =============================================================================
# smp_clk0 to smp_clk3: samples
# =============================================================================

foreach group {0 1 2 3} {
  set sample_inputs [get_ports "smp_data$group* smp_ovr$group*"]
  set_input_delay -clock smp_clk$group -min 1.0 $sample_inputs
  set_input_delay -clock smp_clk$group -max 4.5 $sample_inputs
}

# =============================================================================
# rdo_clk and scan_clk: event port
# =============================================================================

foreach clock {rdo_clk scan_clk} {
  set edge [at_mean_arrival $clock]
  set_input_delay  {*}$edge -add_delay -min  1.0 [get_ports evt_ready]
  set_input_delay  {*}$edge -add_delay -max  8.0 [get_ports evt_ready]
  set_output_delay {*}$edge -add_delay -min -0.8 [get_ports {evt_data* evt_valid}]
  set_output_delay {*}$edge -add_delay -max  7.8 [get_ports {evt_data* evt_valid}]
}

# =============================================================================
# cfg_clk and scan_clk: register port
# =============================================================================

foreach clock {cfg_clk scan_clk} {
  set edge [at_mean_arrival $clock]
  set_input_delay  {*}$edge -add_delay -min  2.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
  set_input_delay  {*}$edge -add_delay -max 20.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
  set_output_delay {*}$edge -add_delay -min  2.0 [get_ports {reg_ack reg_rdata*}]
  set_output_delay {*}$edge -add_delay -max 20.0 [get_ports {reg_ack reg_rdata*}]
}

# =============================================================================
# scan_clk: scan chains
# =============================================================================

set scan_edge [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_edge -min  0.0 [get_ports scan_in*]
set_input_delay  {*}$scan_edge -max 10.0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -min  0.0 [get_ports scan_out*]
set_output_delay {*}$scan_edge -max 10.0 [get_ports scan_out*]

# =============================================================================
# Crossings
# =============================================================================

# The register port's toggles pass through synchronizers with the payload
# held behind them, bounded at one core period without hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge toggle and read data, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Only the idle scan chain passes from rdo_clk to cfg_clk, through a lockup
# latch, bounded at one readout period.
set_max_delay $rdo_period -ignore_clock_latency -from [get_clocks rdo_clk] -to [get_clocks cfg_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks rdo_clk] -to [get_clocks cfg_clk]

# The time-clear toggles end in each group's own synchronizers.
foreach group {0 1 2 3} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk$group]
  # Hold is meaningless between unrelated clocks.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk$group]
}

# =============================================================================
# Resets
# =============================================================================

# Each reset keeps the bound of its domain's period from functional mode,
# which is tighter than the half scan period that holds in shift.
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
