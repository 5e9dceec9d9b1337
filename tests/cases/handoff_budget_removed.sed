# Drop the group's output budget against core_clk in functional mode
/^set_output_delay {\*}\$core_edge -max \$group_output_delay \$core_outputs$/d
