# -----------------------------------------------------------------------------
# group_unconstrained.sdc : group clocks alone, without port delays
# -----------------------------------------------------------------------------

create_clock -name smp_clk  -period 10.0    [get_ports smp_clk]
create_clock -name core_clk -period 8.69565 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
