// Generated copy of release 1.1's rtl/fbs_ram_256x64.sv (8db8946) by scripts/release_reference.sh
// Single-port 256x64 RAM, clocked only in cycles that it reads or writes
module fbs_ram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // The macro's clock pin draws the same energy on every edge, enabled or not, so its clock stops in idle
  // cycles. Its output is defined only after a read, so holding it instead changes nothing that is read.
  fbs_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(ram_clk)
  );

  fakeram_256x64 u_mem (
    .clk    (ram_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
