// Behavioural model of the kit's integrated clock gate, for the proofs
//
// This is a plain model written for the proofs, not the kit's model. The enable, or the scan enable,
// is caught by a latch that is open while the clock is low, and the gated clock is the clock ANDed
// with the latch. The only clock gate is in the sort array, which the open-run proof cuts, so there
// the front end reads this model only to parse the sort array, and a check of the proof fails if an
// instance of it remains.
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
