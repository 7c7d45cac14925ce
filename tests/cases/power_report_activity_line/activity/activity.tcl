set "::so::activity(clk)" {2.30415e+08}
set "::so::activity(d)" {1e+07 0.5}
set "::so::activity(u_unit.u_gate.u_cell.CLK)" {2.30415e+08 0.49999}
set "::so::activity(u_unit.u_gate.u_cell.GATE)" {0 1}
set "::so::activity(u_unit.u_gate.u_cell.GCLK)" {2.30415e+08 0.49999}
set "::so::activity(u_unit.data\[0\]\$_DFF_P_.CLK)" {2.30415e+08 0.49999}
set "::so::activity(u_unit.data\[0\]\$_DFF_P_.Q)" {1e+07 0.5}
