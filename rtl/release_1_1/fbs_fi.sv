// Generated copy of release 1.1's rtl/fbs_fi.sv (8db8946) by scripts/release_reference.sh
// Fault ingress: four streams into one fault per cycle.
// Each stream lands in a two-entry skid buffer whose ready comes from a flop, so a stream can
// send back to back while its ready lags one cycle. A round-robin arbiter offers the head of
// one skid buffer per cycle to the fault buffer, searching from the stream after the last one
// served.
module fbs_fi
  import fbs_pkg::STREAMS;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  ports_open,

  input  logic [STREAMS-1:0]    fi_valid,
  input  logic [STREAMS*64-1:0] fi_data,
  output logic [STREAMS-1:0]    fi_ready,

  output logic                  fault_valid,
  output logic [63:0]           fault_data,
  input  logic                  fault_ready,

  output logic                  count_fault
);

  logic [63:0] entry [STREAMS][2];
  logic [STREAMS-1:0] write_pointer;
  logic [STREAMS-1:0] read_pointer;
  logic [1:0] occupancy [STREAMS];
  logic [STREAMS-1:0] room;
  logic [STREAMS-1:0] pending;
  logic [1:0] start;

  logic [STREAMS-1:0] accept;
  logic [STREAMS-1:0] pop;
  logic [1:0] select;
  logic take;

  // Ports
  assign fi_ready = room & {STREAMS{ports_open}};
  assign accept = fi_valid & fi_ready;

  // Round robin
  always_comb begin
    select = start;
    for (int offset = STREAMS - 1; offset >= 0; offset--) begin
      if (pending[2'(start + 2'(offset))]) begin
        select = 2'(start + 2'(offset));
      end
    end
  end

  assign fault_valid = |pending;
  assign fault_data = entry[select][read_pointer[select]];
  assign take = fault_valid && fault_ready;

  always_comb begin
    pop = '0;
    pop[select] = take;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= '0;
      count_fault <= 1'b0;
    end else begin
      if (take) begin
        start <= select + 2'd1;
      end
      count_fault <= take;
    end
  end

  // Skid buffers
  for (genvar i = 0; i < STREAMS; i++) begin : g_stream
    logic [1:0] occupancy_next;

    assign occupancy_next = occupancy[i] + {1'b0, accept[i]} - {1'b0, pop[i]};

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer[i] <= 1'b0;
        read_pointer[i] <= 1'b0;
        occupancy[i] <= '0;
        pending[i] <= 1'b0;
        room[i] <= 1'b0;
      end else begin
        if (accept[i]) begin
          write_pointer[i] <= ~write_pointer[i];
        end
        if (pop[i]) begin
          read_pointer[i] <= ~read_pointer[i];
        end
        occupancy[i] <= occupancy_next;
        pending[i] <= occupancy_next != 2'd0;
        room[i] <= occupancy_next != 2'd2;
      end
    end

    // Each entry is clocked only in the cycle that it takes a fault
    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic entry_clk;
      logic [63:0] data;

      fbs_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (accept[i] && write_pointer[i] == 1'(k)),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= fi_data[64*i +: 64];
      end

      assign entry[i][k] = data;
    end
  end

endmodule
