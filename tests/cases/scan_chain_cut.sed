# Cut one link of a chain: the first scan input in the netlist is tied low
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
