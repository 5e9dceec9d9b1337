set "::so::activity(u_a.q$_DFF_P_.CLK)" {2.3e+08 0.5}
set ::so::activity(u_a.q) 12
