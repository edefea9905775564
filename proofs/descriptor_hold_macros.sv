// Proof models of the two SRAM macro models, for the descriptor-hold proof
//
// The register file keeps its read register, which changes only at an edge of its read clock. An edge with
// the read enable low loads unknown data in the macro model, and here it loads the same free value as a read,
// so the proof does not rest on the macro model's X. Whether such an edge can come is left to the wrapper's
// clock gate, which the proof reads as a clock enable.
//
// Row contents are cut. A black box takes the inputs that decide what the macro stores and which row it reads,
// each masked by its enable, and gives the row read at the edge. The proof compares the masked inputs of the
// two copies in every cycle and gives both copies the same free row. Equal masked inputs in every cycle give
// equal rows, so the cut loses nothing.

// Cut point of the single-port 256x64 RAM
module descriptor_hold_cut_ram (
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

// Cut point of the two-port 128x64 register file
module descriptor_hold_cut_regfile (
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_row
);
endmodule

// The RAM's output is defined only after a read and the tracker reads it only then, so a free output in
// every cycle covers it.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic write;

  assign write = ce_in & we_in;

  descriptor_hold_cut_ram u_cut (
    .enable    (ce_in),
    .write     (write),
    .address   (ce_in ? addr_in : 8'd0),
    .write_data(write ? wd_in : 64'd0),
    .read_data (rd_out)
  );

endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] read_row;

  descriptor_hold_cut_regfile u_cut (
    .read_enable  (ren_in),
    .read_address (ren_in ? raddr_in : 7'd0),
    .write_enable (wen_in),
    .write_address(wen_in ? waddr_in : 7'd0),
    .write_data   (wen_in ? (wdata_in & wmask_in) : 64'd0),
    .write_mask   (wen_in ? wmask_in : 64'd0),
    .read_row     (read_row)
  );

  // Read register
  always_ff @(posedge rclk) begin
    rdata_out <= read_row;
  end

endmodule
