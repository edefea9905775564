// Generated copy of release 1.1's rtl/fbs_clock_gate.sv (8db8946) by scripts/release_reference.sh
// Integrated clock gate, passing the clock in scan shift
module fbs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA (enable),
    .SE  (scan_en),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
