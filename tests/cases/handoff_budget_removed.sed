# Drop the group's output budget against core_clk in functional mode
/^set_output_delay {\*}\$core_edge -max  5\.5 \$core_outputs$/d
