// Fault batcher and migration scheduler
module fbs
  import fbs_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Fault ingress
  input  logic [STREAMS-1:0] fi_valid,
  output logic [STREAMS-1:0] fi_ready,
  input  logic [64*STREAMS-1:0] fi_data,

  // Copy engines
  output logic [PORTS-1:0] ce_valid,
  output logic [128*PORTS-1:0] ce_desc,
  input  logic [PORTS-1:0] ce_credit,

  // Map-done
  input  logic md_valid,
  output logic md_ready,
  input  logic [7:0] md_tag,

  // Replay
  output logic rp_valid,
  input  logic rp_ready,
  output logic [7:0] rp_asid,
  output logic [35:0] rp_vpn,
  output logic [ENGINES-1:0] rp_engines,

  // Registers
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // Resets
  logic core_reset;
  logic apb_reset;
  logic init_busy;
  logic ports_open;

  fbs_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .reset(core_reset)
  );

  fbs_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .reset_n(apb_rst_n),
    .reset(apb_reset)
  );

  assign ports_open = !core_reset & !init_busy;

  // Scan chains are stitched after placement.
  logic [SCAN_CHAINS-1:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // Ingress and fault buffer
  logic fault_valid;
  logic [63:0] fault_data;
  logic fault_ready;
  logic head_valid;
  logic [63:0] head_fault;
  logic head_pop;
  logic count_fault;

  fbs_fi u_fi (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .ports_open(ports_open),
    .fi_valid(fi_valid),
    .fi_data(fi_data),
    .fi_ready(fi_ready),
    .fault_valid(fault_valid),
    .fault_data(fault_data),
    .fault_ready(fault_ready),
    .count_fault(count_fault)
  );

  fbs_fb u_fb (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .fault_valid(fault_valid),
    .fault_data(fault_data),
    .fault_ready(fault_ready),
    .head_valid(head_valid),
    .head_fault(head_fault),
    .head_pop(head_pop)
  );

  // Sort array
  logic [2:0] cfg_xfer_code;
  logic [15:0] cfg_timeout;
  logic [31:0] cfg_credits;
  logic cfg_enable;
  logic drain_valid;
  logic [7:0] drain_asid;
  logic [35:0] drain_vpn;
  logic [ENGINES-1:0] drain_engines;
  logic [1:0] drain_access;
  logic drain_last;
  logic [2:0] drain_code;
  logic [13:0] drain_batch;
  logic drain_enable;

  fbs_sd u_sd (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_fault(head_fault),
    .head_pop(head_pop),
    .cfg_xfer_code(cfg_xfer_code),
    .cfg_timeout(cfg_timeout),
    .drain_valid(drain_valid),
    .drain_asid(drain_asid),
    .drain_vpn(drain_vpn),
    .drain_engines(drain_engines),
    .drain_access(drain_access),
    .drain_last(drain_last),
    .drain_code(drain_code),
    .drain_batch(drain_batch),
    .drain_enable(drain_enable)
  );

  // In-flight table
  logic clear_request;
  logic [7:0] clear_asid;
  logic [35:0] clear_vpn;
  logic [7:0] clear_tag;
  logic clear_last;
  logic clear_accept;
  logic replay_write;
  logic replay_valid;
  logic [7:0] replay_asid;
  logic [35:0] replay_vpn;
  logic [ENGINES-1:0] replay_engines;
  logic release_valid;
  logic [7:0] release_tag;
  logic run_valid;
  logic run_ending;
  logic [7:0] run_asid;
  logic [35:0] run_next_vpn;
  logic run_writable;
  logic [7:0] run_tag;
  logic tag_ready;
  logic [7:0] tag_candidate;
  logic slot_ready;
  logic descriptor_issued;
  logic allocate;
  logic allocate_extend;
  logic batch_end;
  logic [7:0] lookup_asid;
  logic [35:0] lookup_vpn;
  logic [35:0] lookup_next_vpn;
  logic [ENGINES-1:0] lookup_engines;
  logic [1:0] lookup_access;
  logic [13:0] lookup_batch;

  fbs_pt u_pt (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .drain_valid(drain_valid),
    .drain_asid(drain_asid),
    .drain_vpn(drain_vpn),
    .drain_engines(drain_engines),
    .drain_access(drain_access),
    .drain_last(drain_last),
    .drain_code(drain_code),
    .drain_batch(drain_batch),
    .drain_enable(drain_enable),
    .clear_request(clear_request),
    .clear_asid(clear_asid),
    .clear_vpn(clear_vpn),
    .clear_tag(clear_tag),
    .clear_last(clear_last),
    .clear_accept(clear_accept),
    .replay_write(replay_write),
    .replay_valid(replay_valid),
    .replay_asid(replay_asid),
    .replay_vpn(replay_vpn),
    .replay_engines(replay_engines),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .run_valid(run_valid),
    .run_ending(run_ending),
    .run_asid(run_asid),
    .run_next_vpn(run_next_vpn),
    .run_writable(run_writable),
    .run_tag(run_tag),
    .tag_ready(tag_ready),
    .tag_candidate(tag_candidate),
    .slot_ready(slot_ready),
    .descriptor_issued(descriptor_issued),
    .allocate(allocate),
    .allocate_extend(allocate_extend),
    .batch_end(batch_end),
    .lookup_asid(lookup_asid),
    .lookup_vpn(lookup_vpn),
    .lookup_next_vpn(lookup_next_vpn),
    .lookup_engines(lookup_engines),
    .lookup_access(lookup_access),
    .lookup_batch(lookup_batch),
    .init_busy(init_busy)
  );

  // Scheduler
  logic check_valid;
  logic [7:0] check_tag;
  logic check_issued;
  logic track_read;
  logic [7:0] track_tag;
  logic [7:0] track_asid;
  logic [35:0] track_first_vpn;
  logic [5:0] track_pages;
  logic core_enabled;
  logic count_descriptor;

  fbs_ms u_ms (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .allocate(allocate),
    .allocate_extend(allocate_extend),
    .batch_end(batch_end),
    .lookup_asid(lookup_asid),
    .lookup_vpn(lookup_vpn),
    .lookup_next_vpn(lookup_next_vpn),
    .lookup_engines(lookup_engines),
    .lookup_access(lookup_access),
    .lookup_batch(lookup_batch),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .run_valid(run_valid),
    .run_ending(run_ending),
    .run_asid(run_asid),
    .run_next_vpn(run_next_vpn),
    .run_writable(run_writable),
    .run_tag(run_tag),
    .tag_ready(tag_ready),
    .tag_candidate(tag_candidate),
    .slot_ready(slot_ready),
    .descriptor_issued(descriptor_issued),
    .check_valid(check_valid),
    .check_tag(check_tag),
    .check_issued(check_issued),
    .track_read(track_read),
    .track_tag(track_tag),
    .track_asid(track_asid),
    .track_first_vpn(track_first_vpn),
    .track_pages(track_pages),
    .cfg_enable(cfg_enable),
    .cfg_credits(cfg_credits),
    .core_enabled(core_enabled),
    .count_descriptor(count_descriptor),
    .ce_valid(ce_valid),
    .ce_desc(ce_desc),
    .ce_credit(ce_credit)
  );

  // Replay unit
  logic count_replay;
  logic count_drop;

  fbs_rp u_rp (
    .clk(core_clk),
    .reset(core_reset),
    .ports_open(ports_open),
    .md_valid(md_valid),
    .md_tag(md_tag),
    .md_ready(md_ready),
    .rp_valid(rp_valid),
    .rp_asid(rp_asid),
    .rp_vpn(rp_vpn),
    .rp_engines(rp_engines),
    .rp_ready(rp_ready),
    .check_valid(check_valid),
    .check_tag(check_tag),
    .check_issued(check_issued),
    .track_read(track_read),
    .track_tag(track_tag),
    .track_asid(track_asid),
    .track_first_vpn(track_first_vpn),
    .track_pages(track_pages),
    .clear_request(clear_request),
    .clear_asid(clear_asid),
    .clear_vpn(clear_vpn),
    .clear_tag(clear_tag),
    .clear_last(clear_last),
    .clear_accept(clear_accept),
    .replay_write(replay_write),
    .replay_valid(replay_valid),
    .replay_asid(replay_asid),
    .replay_vpn(replay_vpn),
    .replay_engines(replay_engines),
    .count_replay(count_replay),
    .count_drop(count_drop)
  );

  // Registers
  fbs_cfg u_cfg (
    .clk(core_clk),
    .reset(core_reset),
    .apb_clk(apb_clk),
    .apb_reset(apb_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_ready(ports_open),
    .core_enabled(core_enabled),
    .count_fault(count_fault),
    .count_descriptor(count_descriptor),
    .count_replay(count_replay),
    .count_drop(count_drop),
    .cfg_xfer_code(cfg_xfer_code),
    .cfg_timeout(cfg_timeout),
    .cfg_credits(cfg_credits),
    .cfg_enable(cfg_enable)
  );

endmodule
