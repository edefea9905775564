// Cut models of the two SRAM macro models, for the open-run proof
//
// These models take the place of the macro models in the proof. Each one passes on to a black box
// only the inputs that decide what the macro stores and returns: an address or write data counts
// only while its enable is set, and write data only under its mask. The proof turns each black box
// into ports of the design, so that both copies read the same free read data and the miter compares
// the masked inputs in every cycle. If the masked inputs of the two copies are equal in every
// cycle, both copies of the real macro hold the same rows and return the same read data, so the
// cut loses nothing. It also covers every value that the macro models leave unknown.

// Cut point of the single-port 256x64 RAM: enables, address and write data, and the read data
module proof_cut_ram_256x64 (
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

// Cut point of the two-port 128x64 register file
module proof_cut_regfile_128x64 (
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);
endmodule

// Single-port 256x64 RAM: a write needs both enables, and a read the enable alone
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

  proof_cut_ram_256x64 u_cut (
    .enable    (ce_in),
    .write     (write),
    .address   (ce_in ? addr_in : 8'd0),
    .write_data(write ? wd_in : 64'd0),
    .read_data (rd_out)
  );

endmodule

// Two-port 128x64 register file: the write address, mask and data count only during a write, and the
// read address only during a read. Both addresses count when a read and a write meet.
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

  proof_cut_regfile_128x64 u_cut (
    .read_enable  (ren_in),
    .read_address (ren_in ? raddr_in : 7'd0),
    .write_enable (wen_in),
    .write_address(wen_in ? waddr_in : 7'd0),
    .write_data   (wen_in ? (wdata_in & wmask_in) : 64'd0),
    .write_mask   (wen_in ? wmask_in : 64'd0),
    .read_data    (rdata_out)
  );

endmodule
