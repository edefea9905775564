module fbs (core_clk,
    d_in,
    q_out);
 input core_clk;
 input [1:0] d_in;
 output q_out;

 wire clknet_0_core_clk;
 wire net1;
 wire net2;
 wire rd0;
 wire rd1;

 BUFx4_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 SDFHx1_ASAP7_75t_L \u_fb.valid$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(net1),
    .QN(net2),
    .SE(1'b0),
    .SI(1'b0));
 AND2x2_ASAP7_75t_L _1_ (.A(d_in[0]),
    .B(net2),
    .Y(net1));
 test_ram_4x2 \u_fb.u_bank0.u_mem  (.clk(clknet_0_core_clk),
    .ce_in(net2),
    .addr_in({net1,
    d_in[1]}),
    .rd_out({rd1,
    rd0}));
 BUFx2_ASAP7_75t_L output1 (.A(rd0),
    .Y(q_out));
endmodule
