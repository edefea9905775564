// Registers: the APB slave on apb_clk, the configuration copy to the core and the counters.
// A write marks the configuration dirty, and the whole set then goes to the core through a
// holding register under a four-phase request and acknowledge, so the core takes either the
// old set or the complete new one. The counters run on core_clk. In a second handshake loop the register
// side asks for a copy over and over, and the core answers each request with a fresh snapshot of all four.
module fbs_cfg (
  input  logic        clk,
  input  logic        reset,
  input  logic        apb_clk,
  input  logic        apb_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Address bits 1:0 and write data above bit 15 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_ready,
  input  logic        core_enabled,
  input  logic        count_fault,
  input  logic        count_descriptor,
  input  logic        count_replay,
  input  logic        count_drop,

  output logic [2:0]  cfg_xfer_code,
  output logic [15:0] cfg_timeout,
  output logic [31:0] cfg_credits,
  output logic        cfg_enable
);

  localparam logic [15:0] TIMEOUT_RESET = 16'd64;

  localparam logic [9:0] WORD_CTRL = 10'd0;
  localparam logic [9:0] WORD_STATUS = 10'd1;
  localparam logic [9:0] WORD_XFER_CODE = 10'd2;
  localparam logic [9:0] WORD_BATCH_TIMEOUT = 10'd3;
  localparam logic [9:0] WORD_CREDITS0 = 10'd4;
  localparam logic [9:0] WORD_FAULTS = 10'd8;
  localparam logic [9:0] WORD_DROPPED = 10'd11;

  // Register side
  logic [2:0] xfer_code;
  logic [15:0] batch_timeout;
  logic [31:0] credits;
  logic dirty;
  logic enable_pending;
  logic request;
  logic acknowledge_sync;
  logic busy;
  logic start;
  logic ready_sync;
  logic enabled_sync;
  logic [1:0] status_seen;
  logic [1:0] status_held;
  logic [1:0] status_pair;
  logic core_ready_flop;
  logic core_enabled_flop;
  logic pready;

  logic [2:0] hold_xfer_code;
  logic [15:0] hold_timeout;
  logic [31:0] hold_credits;
  logic hold_enable;

  logic [31:0] count_copy [4];
  logic count_request;
  logic count_acknowledge_sync;

  logic [9:0] word;
  logic mapped;
  logic setup;
  logic respond;
  logic write_access;
  logic [31:0] read_value;

  // Core side
  logic request_sync;
  logic acknowledge;
  logic take;

  logic [31:0] count [4];
  logic [31:0] count_snapshot [4];
  logic [3:0] count_pulse;
  logic count_request_sync;
  logic count_acknowledge;
  logic count_take;

  // Access decode
  assign word = apb_paddr[11:2];
  assign mapped = word <= WORD_DROPPED;
  assign setup = apb_psel && !apb_penable;
  assign respond = setup || (apb_psel && apb_penable && !pready);
  assign write_access = apb_psel && apb_penable && apb_pwrite && pready && mapped;
  assign busy = dirty || (request && !acknowledge_sync);

  always_comb begin
    read_value = '0;
    if (word == WORD_CTRL) begin
      read_value[0] = status_pair[1];
    end
    if (word == WORD_STATUS) begin
      read_value[2:0] = {busy, status_pair};
    end
    if (word == WORD_XFER_CODE) begin
      read_value[2:0] = xfer_code;
    end
    if (word == WORD_BATCH_TIMEOUT) begin
      read_value[15:0] = batch_timeout;
    end
    for (int port = 0; port < 4; port++) begin
      if (word == WORD_CREDITS0 + 10'(port)) begin
        read_value[7:0] = credits[8*port +: 8];
      end
    end
    if (word >= WORD_FAULTS && word <= WORD_DROPPED) begin
      read_value = count_copy[word[1:0]];
    end
  end

  // Response, set in the setup phase. An access phase found waiting, as after a register
  // reset that cut it short, gets its response in the next cycle, so the master never hangs.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      pready <= respond;
      apb_pslverr <= respond && !mapped;
      apb_prdata <= (respond && !apb_pwrite) ? read_value : '0;
    end
  end

  assign apb_pready = pready && !apb_reset;

  // Configuration registers
  assign start = dirty && !request && !acknowledge_sync && !apb_reset;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      xfer_code <= '0;
      batch_timeout <= TIMEOUT_RESET;
      credits <= '0;
      dirty <= 1'b0;
      enable_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        dirty <= 1'b0;
        enable_pending <= 1'b0;
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
      end
      if (write_access && word != WORD_STATUS && word < WORD_FAULTS) begin
        dirty <= 1'b1;
      end
      if (write_access && word == WORD_CTRL && apb_pwdata[0]) begin
        enable_pending <= 1'b1;
      end
      if (write_access && word == WORD_XFER_CODE) begin
        xfer_code <= apb_pwdata[2:0];
      end
      if (write_access && word == WORD_BATCH_TIMEOUT) begin
        batch_timeout <= apb_pwdata[15:0];
      end
      for (int port = 0; port < 4; port++) begin
        if (write_access && word == WORD_CREDITS0 + 10'(port)) begin
          credits[8*port +: 8] <= apb_pwdata[7:0];
        end
      end
    end
  end

  // The register reset leaves the holding register alone, so a transfer that the reset cuts
  // short still hands the core a whole set
  always_ff @(posedge apb_clk) begin
    if (start) begin
      hold_xfer_code <= xfer_code;
      hold_timeout <= batch_timeout;
      hold_credits <= credits;
      hold_enable <= enable_pending;
    end
  end

  // Configuration handshake
  // The core reset leaves the handshake alone, so that a set taken just before the reset is not
  // taken again after it, enable command included
  fbs_sync u_request_sync (
    .clk  (clk),
    .reset(1'b0),
    .in   (request),
    .out  (request_sync)
  );

  fbs_sync u_acknowledge_sync (
    .clk  (apb_clk),
    .reset(apb_reset),
    .in   (acknowledge),
    .out  (acknowledge_sync)
  );

  assign take = request_sync && !acknowledge && core_ready && !reset;

  always_ff @(posedge clk) begin
    if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_xfer_code <= '0;
      cfg_timeout <= TIMEOUT_RESET;
      cfg_credits <= '0;
      cfg_enable <= 1'b0;
    end else begin
      if (take) begin
        cfg_xfer_code <= hold_xfer_code;
        cfg_timeout <= hold_timeout;
        cfg_credits <= hold_credits;
      end
      cfg_enable <= take && hold_enable;
    end
  end

  // Status, from flops so that no logic glitch reaches a synchronizer
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready_flop <= 1'b0;
      core_enabled_flop <= 1'b0;
    end else begin
      core_ready_flop <= core_ready;
      core_enabled_flop <= core_enabled;
    end
  end

  fbs_sync u_ready_sync (
    .clk  (apb_clk),
    .reset(apb_reset),
    .in   (core_ready_flop),
    .out  (ready_sync)
  );

  fbs_sync u_enabled_sync (
    .clk  (apb_clk),
    .reset(apb_reset),
    .in   (core_enabled_flop),
    .out  (enabled_sync)
  );

  // Both levels change at the same core edge on a core reset, and both synchronizers refill after a register
  // reset, but each resolves on its own, so their pair can pass through a state that the core never held
  // for one cycle. STATUS takes the pair only once it has stood for two samples.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      status_seen <= '0;
      status_held <= '0;
    end else begin
      status_seen <= {enabled_sync, ready_sync};
      status_held <= status_pair;
    end
  end

  assign status_pair = (status_seen == {enabled_sync, ready_sync}) ? status_seen : status_held;

  // Counters
  assign count_pulse = {count_drop, count_replay, count_descriptor, count_fault};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) begin
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        count[i] <= count[i] + 32'(count_pulse[i]);
      end
    end
  end

  // Counter copy loop
  // Neither reset clears the core's half of the loop, so the snapshot changes only when the core takes a
  // request, never while the register side can load it. The core takes requests in its reset too, so the
  // copies read the zeroed counters within one round.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      for (int i = 0; i < 4; i++) begin
        count_copy[i] <= '0;
      end
      count_request <= 1'b0;
    end else begin
      if (count_request && count_acknowledge_sync) begin
        count_copy <= count_snapshot;
        count_request <= 1'b0;
      end else if (!count_request && !count_acknowledge_sync) begin
        count_request <= 1'b1;
      end
    end
  end

  fbs_sync u_count_request_sync (
    .clk  (clk),
    .reset(1'b0),
    .in   (count_request),
    .out  (count_request_sync)
  );

  assign count_take = count_request_sync && !count_acknowledge;

  always_ff @(posedge clk) begin
    if (count_take) begin
      count_acknowledge <= 1'b1;
    end else if (!count_request_sync) begin
      count_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_take) begin
      count_snapshot <= count;
    end
  end

  fbs_sync u_count_acknowledge_sync (
    .clk  (apb_clk),
    .reset(apb_reset),
    .in   (count_acknowledge),
    .out  (count_acknowledge_sync)
  );

endmodule
