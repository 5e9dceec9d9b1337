# -----------------------------------------------------------------------------
# fourstate_reset_removed.sed : one ready counter bit left without reset
# -----------------------------------------------------------------------------
/u_control\.warm_count\[0\]\$_DFF/,/RESET_B/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
