# -----------------------------------------------------------------------------
# grade.tcl : clock periods and group budgets of each speed grade
# -----------------------------------------------------------------------------

# The grade is chosen by the GRADE variable of the flow or the sign-off
# configuration. Without it every SDC reads the release grade of 115 MHz,
# with exactly the values that releases 1.0 and 1.1 were built with.
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  set grade 115
}

# =============================================================================
# core_clk and rdo_clk
# =============================================================================

# rdo_clk is core_clk divided by two. Setup uncertainty is 3 % of each period.
switch -- $grade {
  115 {
    set core_period            8.69565
    set rdo_period             17.3913
    set core_setup_uncertainty 0.261
    set rdo_setup_uncertainty  0.522
  }
  125 {
    set core_period            8.0
    set rdo_period             16.0
    set core_setup_uncertainty 0.240
    set rdo_setup_uncertainty  0.480
  }
  default {
    error "grade.tcl: unknown speed grade '$grade'"
  }
}

# =============================================================================
# Group link, bus and time-clear budgets
# =============================================================================

# The part of a core period that the strip takes outside a group's pins,
# counted from the mean core_clk arrival at the registers: to drive a group
# input (input delay) and to take a group output (output delay). The 125 MHz
# split leaves each level about 0.3 ns on release 1.1's layouts, but for the
# strip's bus nets to the end groups, which its own layout rebuffers (run
# b125, specification section 12.2).
switch -- $grade {
  115 {
    set group_input_delay  5.0
    set group_output_delay 5.5
  }
  125 {
    set group_input_delay  4.9
    set group_output_delay 5.7
  }
}
