// Generated copy of release 1.1's rtl/fbs_sd.sv (8db8946) by scripts/release_reference.sh
// Sort and dedup: a batch of faults held in ascending order of {asid, vpn}.
// Each fault taken from the buffer is registered and its key broadcast to every entry, which
// compares it with its own key. An equal entry merges the fault's engine and access, otherwise
// the entries above the insertion point shift up by one and the insertion point takes the
// fault. A batch closes when full or at its timeout, and then drains from entry 0, one entry
// per cycle, with the next batch starting to load in the cycle of the last drain.
module fbs_sd
  import fbs_pkg::BATCH_DEPTH;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        head_valid,
  // The info bits travel with the fault but are not sorted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] head_fault,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        head_pop,

  input  logic [2:0]  cfg_xfer_code,
  input  logic [15:0] cfg_timeout,

  output logic        drain_valid,
  output logic [7:0]  drain_asid,
  output logic [35:0] drain_vpn,
  output logic [15:0] drain_engines,
  output logic [1:0]  drain_access,
  output logic        drain_last,
  output logic [2:0]  drain_code,
  output logic [13:0] drain_batch,
  input  logic        drain_enable
);

  localparam int COUNT_WIDTH = $clog2(BATCH_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(BATCH_DEPTH);

  // Broadcast register
  logic [43:0] load_key;
  logic [15:0] load_engines;
  logic [1:0] load_access;
  logic load_valid;

  // Entries
  logic [43:0] entry_key [BATCH_DEPTH];
  logic [15:0] entry_engines [BATCH_DEPTH];
  logic [1:0] entry_access [BATCH_DEPTH];
  logic [BATCH_DEPTH-1:0] entry_valid;
  logic [BATCH_DEPTH-1:0] entry_valid_next;

  // Batch state
  logic open;
  logic started;
  logic closed;
  logic draining;
  logic last;
  logic [COUNT_WIDTH-1:0] taken;
  logic [15:0] remaining;
  logic [2:0] code;
  logic [13:0] batch;

  logic take;
  logic first;
  logic running;
  logic [COUNT_WIDTH-1:0] taken_next;
  logic [15:0] remaining_next;
  logic expire;
  logic close;
  logic drain_shift;
  logic drain_end;

  logic [BATCH_DEPTH-1:0] less;
  logic [BATCH_DEPTH-1:0] equal;
  logic merge;
  logic insert;
  logic array_enable;
  logic array_clk;

  // Loading
  assign drain_shift = draining && drain_enable;
  assign drain_end = drain_shift && last;
  assign head_pop = head_valid && (open || drain_end);
  assign take = head_pop;
  assign first = take && !started;
  assign running = started || first;
  assign taken_next = first ? COUNT_WIDTH'(1) : taken + COUNT_WIDTH'(take);
  assign remaining_next = first ? cfg_timeout : remaining - 16'd1;
  assign expire = first ? cfg_timeout == 16'd0 : remaining == 16'd1;
  assign close = running && (expire || taken_next == FULL);

  always_ff @(posedge clk) begin
    if (take) begin
      load_key <= head_fault[63:20];
      load_engines <= 16'd1 << head_fault[19:16];
      load_access <= head_fault[15:14];
    end
  end

  // Compare with every entry
  for (genvar i = 0; i < BATCH_DEPTH; i++) begin : g_compare
    assign less[i] = entry_valid[i] && entry_key[i] < load_key;
    assign equal[i] = entry_valid[i] && entry_key[i] == load_key;
  end

  assign merge = |equal;
  assign insert = load_valid && !merge;

  // Array
  assign array_enable = load_valid || drain_shift;

  fbs_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (array_enable),
    .scan_en  (scan_en),
    .gated_clk(array_clk)
  );

  for (genvar i = 0; i < BATCH_DEPTH; i++) begin : g_entry
    logic below_less;

    if (i == 0) begin : g_bottom
      assign below_less = 1'b1;
    end else begin : g_upper
      assign below_less = less[i-1];
    end

    always_ff @(posedge array_clk) begin
      if (drain_shift) begin
        if (i < BATCH_DEPTH - 1) begin
          entry_key[i] <= entry_key[(i+1)%BATCH_DEPTH];
          entry_engines[i] <= entry_engines[(i+1)%BATCH_DEPTH];
          entry_access[i] <= entry_access[(i+1)%BATCH_DEPTH];
        end
      end else if (load_valid && equal[i]) begin
        entry_engines[i] <= entry_engines[i] | load_engines;
        if (load_access > entry_access[i]) begin
          entry_access[i] <= load_access;
        end
      end else if (insert && !less[i]) begin
        if (below_less) begin
          entry_key[i] <= load_key;
          entry_engines[i] <= load_engines;
          entry_access[i] <= load_access;
        end else begin
          entry_key[i] <= entry_key[(i+BATCH_DEPTH-1)%BATCH_DEPTH];
          entry_engines[i] <= entry_engines[(i+BATCH_DEPTH-1)%BATCH_DEPTH];
          entry_access[i] <= entry_access[(i+BATCH_DEPTH-1)%BATCH_DEPTH];
        end
      end
    end
  end

  always_comb begin
    if (drain_shift) begin
      entry_valid_next = entry_valid >> 1;
    end else if (insert) begin
      entry_valid_next = {entry_valid[BATCH_DEPTH-2:0], 1'b1};
    end else begin
      entry_valid_next = entry_valid;
    end
  end

  // A batch drains only after its last insert, so the two never share a cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(load_valid && drain_shift));
    end
  end

  // Batch control
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
      entry_valid <= '0;
      open <= 1'b1;
      started <= 1'b0;
      closed <= 1'b0;
      draining <= 1'b0;
      last <= 1'b0;
      taken <= '0;
      remaining <= '0;
      code <= '0;
      batch <= '0;
    end else begin
      load_valid <= take;
      entry_valid <= entry_valid_next;
      last <= entry_valid_next[0] && !entry_valid_next[1];
      if (close) begin
        open <= 1'b0;
      end else if (drain_end) begin
        open <= 1'b1;
      end
      started <= running && !close;
      closed <= close;
      if (closed) begin
        draining <= 1'b1;
      end else if (drain_end) begin
        draining <= 1'b0;
      end
      if (running) begin
        taken <= taken_next;
        remaining <= remaining_next;
      end
      if (first) begin
        code <= cfg_xfer_code;
      end
      if (drain_end) begin
        batch <= batch + 14'd1;
      end
    end
  end

  // Entry 0 drains
  assign drain_valid = draining;
  assign drain_asid = entry_key[0][43:36];
  assign drain_vpn = entry_key[0][35:0];
  assign drain_engines = entry_engines[0];
  assign drain_access = entry_access[0];
  assign drain_last = last;
  assign drain_code = code;
  assign drain_batch = batch;

endmodule
