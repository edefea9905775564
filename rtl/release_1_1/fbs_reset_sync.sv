// Generated copy of release 1.1's rtl/fbs_reset_sync.sv (8db8946) by scripts/release_reference.sh
// Two-flop reset synchronizer with active-high output
module fbs_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic meta;

  // Both edges of the reset pass through the two flops, so assertion is synchronous too
  always_ff @(posedge clk) begin
    meta <= ~reset_n;
    reset <= meta;
  end

endmodule
