# -----------------------------------------------------------------------------
# group_func.sdc : group partition, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# Periods and budgets of the speed grade
source [file join [file dirname [info script]] grade.tcl]

# core_clk has the strip's value, exactly half of its rdo_clk period.
create_clock -name smp_clk  -period 10.0    [get_ports smp_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Uncertainty
set_clock_uncertainty -setup 0.300 [get_clocks smp_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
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

# The select of each clock mux is held at its pin as well, so the clock that
# passes does not depend on how test_mode is buffered.
set_case_analysis 0 [clock_mux_selects 2]

# =============================================================================
# smp_clk: samples
# =============================================================================

# Samples are valid 1.0 to 4.5 ns after the rising edge of smp_clk at the pin.
# The strip wires data and clock straight through, so the group keeps the
# strip's budget.
set sample_inputs [get_ports {smp_data* smp_ovr*}]
set_input_delay -clock smp_clk -min 1.0 $sample_inputs
set_input_delay -clock smp_clk -max 4.5 $sample_inputs

# =============================================================================
# core_clk: event link, configuration bus and time-clear
# =============================================================================

# Budgets count from the mean core_clk arrival at the registers. The strip
# takes the grade's input delay to drive a bus input and its output delay to
# take an output (5.0 and 5.5 ns at 115 MHz, which leave the group 3.4 ns
# from an input pin to its register and 2.9 ns from its output register to
# the pin). For hold, the group's pins change no earlier than its mean
# arrival and hold its outputs 0.3 ns past it.
set core_inputs [get_ports {link_ready cbus_req cbus_write cbus_addr* cbus_wdata*
                            tclr_halt tclr_req}]
set core_outputs [get_ports {link_data* link_trigger* link_last link_valid
                             link_horizon* cbus_ack cbus_rdata* tclr_ack
                             tclr_idle smp_alive}]

set core_edge [at_mean_arrival core_clk]

# Link, bus and time-clear
set_input_delay  {*}$core_edge -min  0.0 $core_inputs
set_input_delay  {*}$core_edge -max $group_input_delay $core_inputs
set_output_delay {*}$core_edge -min -0.3 $core_outputs
set_output_delay {*}$core_edge -max $group_output_delay $core_outputs

# =============================================================================
# Scan ports
# =============================================================================

# The chains are idle in functional mode. Their inputs keep the link budget
# against core_clk, and the first flop of the smp_clk chain falls under the
# crossing bounds below.
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_input_delay {*}$core_edge -max $group_input_delay [get_ports scan_in*]

# Each chain ends in a lockup latch that launches on the falling edge, so
# its output gets the bound of the strip's scan ports, not the link budget.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
# The chain outputs carry no data in functional mode.
set_false_path -hold -to [get_ports scan_out*]

# =============================================================================
# Crossings between smp_clk and core_clk
# =============================================================================

# The two clocks are unrelated. Every path between them is a Gray pointer, a
# toggle into a synchronizer or a held value behind one, so the data path is
# bounded at one core period, the shorter of the two, and hold is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# The core side returns read pointers, settings and the time-clear toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# =============================================================================
# Resets
# =============================================================================

# Each reset is asserted asynchronously and released through a synchronizer
# of its own domain, so its port is bounded at one period of that domain's
# clock and needs no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports smp_rst_n]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports smp_rst_n]

# Same as smp_rst_n, at the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports core_rst_n]
