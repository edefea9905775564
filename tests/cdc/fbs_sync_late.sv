// Two-flop synchronizer whose first stage may resolve one edge late, for simulation only
module fbs_sync (
  input  logic clk,
  input  logic reset,
  input  logic in,
  output logic out
);

  logic meta;
  logic late;
  logic in_last;
  int unsigned state;

  // Seed from +seed and the instance path, so each instance draws its own sequence
  initial begin
    string path;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    path = $sformatf("%m");
    state = seed * 32'd2654435761;
    foreach (path[i]) begin
      state = state * 32'd31 + 32'(path[i]);
    end
    if (state == 0) begin
      state = 1;
    end
  end

  function automatic logic coin();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[16];
  endfunction

  // A first stage whose input changed since the last edge keeps the old value for that edge about half
  // the time, as a flop that goes metastable and resolves to the old value does, never twice running. An
  // input that stood still over the whole cycle, as when the stages refill after a reset, is taken.
  always @(posedge clk) begin
    in_last <= in;
    if (reset) begin
      meta <= 1'b0;
      out <= 1'b0;
      late <= 1'b0;
    end else begin
      if (in !== meta && in !== in_last && !late && coin()) begin
        late <= 1'b1;
      end else begin
        meta <= in;
        late <= 1'b0;
      end
      out <= meta;
    end
  end

endmodule
