// Generated copy of release 1.1's rtl/fbs_sync.sv (8db8946) by scripts/release_reference.sh
// Two-flop synchronizer
module fbs_sync (
  input  logic clk,
  input  logic reset,
  input  logic in,
  output logic out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (reset) begin
      meta <= 1'b0;
      out <= 1'b0;
    end else begin
      meta <= in;
      out <= meta;
    end
  end

endmodule
