set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(u_a.u_icg.ENA)" {1e+07 0.03}
