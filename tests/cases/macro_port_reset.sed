# -----------------------------------------------------------------------------
# macro_port_reset.sed : template enable flop cleared by the core reset
# -----------------------------------------------------------------------------
/u_fit\.u_fitter\.tmpl_en\$_DFF/,/RESET_B/s/\.RESET_B([^)]*)/.RESET_B(core_rst_n)/
