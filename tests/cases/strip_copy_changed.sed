# Change one connection of the copied netlist: the first scan input is tied low
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
