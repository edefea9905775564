set "::so::activity(core_clk)" {1.6e+09 0.5}
set "::so::activity(d_in\[0\])" {1e+08 0.5}
set "::so::activity(d_in\[1\])" {5e+07 0.25}
set "::so::activity(clkbuf_0_core_clk.A)" {1.6e+09 0.5}
set "::so::activity(clkbuf_0_core_clk.Y)" {1.6e+09 0.5}
set "::so::activity(u_fb.valid\$_DFF_P_.CLK)" {1.6e+09 0.5}
set "::so::activity(u_fb.valid\$_DFF_P_.D)" {2e+08 0.2}
set "::so::activity(u_fb.valid\$_DFF_P_.QN)" {2e+08 0.8}
set "::so::activity(_1_.Y)" {2e+08}
set "::so::activity(u_fb.u_bank0.u_mem.clk)" {1.6e+09 0.5}
set "::so::activity(u_fb.u_bank0.u_mem.ce_in)" {2e+08 0.8}
set "::so::activity(u_fb.u_bank0.u_mem.addr_in\[0\])" {5e+07 0.25}
set "::so::activity(u_fb.u_bank0.u_mem.addr_in\[1\])" {2e+08 0.2}
set "::so::activity(output1.Y)" {1e+08 0.5}
