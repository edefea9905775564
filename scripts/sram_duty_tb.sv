// SRAM port duties over one bench run: for each SRAM port, the share of core clock edges at which its
// enable, and so its gated clock, is high. The bench runs unchanged below this module. Each port prints
// one line, "DUTY <port> <edges high> <edges>", which scripts/sram_duty.py checks against the ceilings in
// scripts/sram_duty.tsv.
module sram_duty_tb;
  timeunit 1ns;
  timeprecision 1ps;

  fbs_tb bench ();

  localparam int PORTS = 17;

  longint edges = 0;
  longint high [PORTS];
  logic [PORTS-1:0] enables;

  // The enables as each wrapper's clock gate sees them, in the order of the plan's table of SRAM ports
  assign enables[0] = bench.dut.u_fb.u_bank0.enable;
  assign enables[1] = bench.dut.u_fb.u_bank1.enable;
  assign enables[2] = bench.dut.u_fb.u_bank2.enable;
  assign enables[3] = bench.dut.u_fb.u_bank3.enable;
  assign enables[4] = bench.dut.u_ms.u_dq_lo.read_enable;
  assign enables[5] = bench.dut.u_ms.u_dq_lo.write_enable;
  assign enables[6] = bench.dut.u_ms.u_dq_hi.read_enable;
  assign enables[7] = bench.dut.u_ms.u_dq_hi.write_enable;
  assign enables[8] = bench.dut.u_ms.u_trk.enable;
  assign enables[9] = bench.dut.u_pt.u_way0.read_enable;
  assign enables[10] = bench.dut.u_pt.u_way1.read_enable;
  assign enables[11] = bench.dut.u_pt.u_way2.read_enable;
  assign enables[12] = bench.dut.u_pt.u_way3.read_enable;
  assign enables[13] = bench.dut.u_pt.u_way0.write_enable;
  assign enables[14] = bench.dut.u_pt.u_way1.write_enable;
  assign enables[15] = bench.dut.u_pt.u_way2.write_enable;
  assign enables[16] = bench.dut.u_pt.u_way3.write_enable;

  string names [PORTS] = '{
    "fb_bank0", "fb_bank1", "fb_bank2", "fb_bank3",
    "dq_lo_read", "dq_lo_write", "dq_hi_read", "dq_hi_write",
    "tracker",
    "table_way0_read", "table_way1_read", "table_way2_read", "table_way3_read",
    "table_way0_write", "table_way1_write", "table_way2_write", "table_way3_write"
  };

  initial
    for (int p = 0; p < PORTS; p++)
      high[p] = 0;

  // An enable that is unknown at an edge counts as high, as the gated clock may then pulse
  always @(posedge bench.core_clk) begin
    edges <= edges + 1;
    for (int p = 0; p < PORTS; p++)
      if (enables[p] !== 1'b0)
        high[p] <= high[p] + 1;
  end

  final
    for (int p = 0; p < PORTS; p++)
      $display("DUTY %s %0d %0d", names[p], high[p], edges);

endmodule
