// Behavioural model of the kit's integrated clock gate, for the proofs
//
// This is a plain model written for the proofs, not the kit's model. The enable, or the scan enable,
// is caught by a latch that is open while the clock is low, and the gated clock is the clock ANDed
// with the latch. The open-run proof keeps the cell as a black box and takes only its ports from here.
// It reads each gate as a clock enable, which is exact for the behaviour written below.
module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
