// Generated copy of release 1.1's rtl/fbs_fb.sv (8db8946) by scripts/release_reference.sh
// Fault buffer: 1,024 faults in arrival order, kept as 256 lines of four across four banks.
// The write side gathers a line in the write line register and writes all four banks in the
// cycle of its fourth fault, or in the next cycle when a read has the banks. The read side reads
// a whole line into the read line register and hands out one fault per cycle. A head still in
// the write line register is taken from there, and its line moves to the read line register
// when the next line starts.
module fbs_fb (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        fault_valid,
  input  logic [63:0] fault_data,
  output logic        fault_ready,

  output logic        head_valid,
  output logic [63:0] head_fault,
  input  logic        head_pop
);

  localparam logic [10:0] CAPACITY = 11'd1024;

  // Positions count faults modulo 2,048, so a line number has one lap bit above the bank row
  logic [10:0] write_position;
  logic [10:0] read_position;
  logic [10:0] occupancy;

  logic [63:0] write_line [4];
  logic [8:0] write_line_number;
  logic write_pending;

  logic [63:0] read_line [4];
  logic read_line_valid;
  logic bank_data_valid;

  logic [63:0] bank_read_data [4];
  logic [63:0] bank_write_data [4];
  logic bank_enable;
  logic bank_write;
  logic [7:0] bank_address;

  logic fault_in;
  logic line_complete;
  logic line_start;
  logic [8:0] head_line;
  logic [8:0] following_line;
  logic [1:0] head_slot;
  logic head_in_write_line;
  logic last_of_line;
  logic [8:0] head_line_next;
  logic read_now;
  logic write_now;
  logic move_write_line;
  logic [10:0] occupancy_next;

  assign fault_in = fault_valid && fault_ready;
  assign line_complete = fault_in && write_position[1:0] == 2'd3;
  assign line_start = fault_in && write_position[1:0] == 2'd0;

  // Head
  assign head_line = read_position[10:2];
  assign head_slot = read_position[1:0];
  assign following_line = head_line + 9'd1;
  assign head_in_write_line = head_line == write_line_number && occupancy != 11'd0;
  assign head_valid = read_line_valid || bank_data_valid || head_in_write_line;

  always_comb begin
    if (read_line_valid) begin
      head_fault = read_line[head_slot];
    end else if (bank_data_valid) begin
      head_fault = bank_read_data[head_slot];
    end else begin
      head_fault = write_line[head_slot];
    end
  end

  assign last_of_line = head_pop && head_slot == 2'd3;
  assign head_line_next = last_of_line ? following_line : head_line;

  // Bank arbitration
  assign read_now = (read_line_valid || bank_data_valid)
                  && last_of_line
                  && following_line != write_line_number;
  assign write_now = (line_complete || write_pending) && !read_now;
  assign bank_enable = read_now || write_now;
  assign bank_write = !read_now;
  assign bank_address = read_now ? following_line[7:0] : write_line_number[7:0];

  // A line that meets a read is written from the register in the next cycle, which is always
  // free because reads are at least four cycles apart
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bank_write_data[i] = write_line[i];
    end
    if (!write_pending) begin
      bank_write_data[3] = fault_data;
    end
  end

  // Banks
  fbs_ram_256x64 u_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(bank_write_data[0]),
    .read_data (bank_read_data[0])
  );

  fbs_ram_256x64 u_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(bank_write_data[1]),
    .read_data (bank_read_data[1])
  );

  fbs_ram_256x64 u_bank2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(bank_write_data[2]),
    .read_data (bank_read_data[2])
  );

  fbs_ram_256x64 u_bank3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(bank_write_data[3]),
    .read_data (bank_read_data[3])
  );

  // Write side
  assign move_write_line = line_start && head_line_next == write_line_number;

  // Each slot of the line is clocked only in the cycle that it takes a fault
  for (genvar k = 0; k < 4; k++) begin : g_write_slot
    logic slot_clk;
    logic [63:0] slot;

    fbs_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (fault_in && write_position[1:0] == 2'(k)),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= fault_data;
    end

    assign write_line[k] = slot;
  end

  // Read side
  logic read_line_clk;

  fbs_clock_gate u_read_line_clock_gate (
    .clk      (clk),
    .enable   (move_write_line || bank_data_valid),
    .scan_en  (scan_en),
    .gated_clk(read_line_clk)
  );

  always_ff @(posedge read_line_clk) begin
    if (move_write_line) begin
      read_line <= write_line;
    end else begin
      read_line <= bank_read_data;
    end
  end

  // Reads are at least four cycles apart, so a line held back by a read finds the banks free
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_pending && read_now));
    end
  end

  // Control
  assign occupancy_next = occupancy + {10'd0, fault_in} - {10'd0, head_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_position <= '0;
      read_position <= '0;
      occupancy <= '0;
      write_line_number <= '1;
      write_pending <= 1'b0;
      read_line_valid <= 1'b0;
      bank_data_valid <= 1'b0;
      fault_ready <= 1'b0;
    end else begin
      if (fault_in) begin
        write_position <= write_position + 11'd1;
      end
      if (head_pop) begin
        read_position <= read_position + 11'd1;
      end
      occupancy <= occupancy_next;
      if (line_start) begin
        write_line_number <= write_position[10:2];
      end
      write_pending <= line_complete && read_now;
      read_line_valid <= move_write_line || ((read_line_valid || bank_data_valid) && !last_of_line);
      bank_data_valid <= read_now;
      fault_ready <= occupancy_next != CAPACITY;
    end
  end

endmodule
