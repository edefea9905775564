// Migration scheduler
//
// The table's allocations extend the open run or open a new one with a free tag, which a search over the
// free map keeps ready ahead of the decision, and a run's descriptor enters the queue when the run is cut.
// The queue issues in order over the four copy-engine ports, round robin among ports with credit, and each
// issue records the tag as issued and writes its run and port to the tracker.
module fbs_ms
  import fbs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Table decisions
  input  logic allocate,
  input  logic allocate_extend,
  input  logic batch_end,
  input  logic [7:0] lookup_asid,
  input  logic [35:0] lookup_vpn,
  input  logic [35:0] lookup_next_vpn,
  input  logic [ENGINES-1:0] lookup_engines,
  input  logic [1:0] lookup_access,
  input  logic [13:0] lookup_batch,
  input  logic release_valid,
  input  logic [7:0] release_tag,

  // Open run and tag pool
  output logic run_valid,
  output logic run_ending,
  output logic [7:0] run_asid,
  output logic [35:0] run_next_vpn,
  output logic run_writable,
  output logic [7:0] run_tag,
  output logic tag_ready,
  output logic [7:0] tag_candidate,
  output logic slot_ready,
  output logic descriptor_issued,

  // Map-done check and tracker read
  input  logic check_valid,
  input  logic [7:0] check_tag,
  output logic check_issued,
  input  logic track_read,
  input  logic [7:0] track_tag,
  output logic [7:0] track_asid,
  output logic [35:0] track_first_vpn,
  output logic [5:0] track_pages,

  // Configuration
  input  logic cfg_enable,
  input  logic [31:0] cfg_credits,
  output logic core_enabled,
  output logic count_descriptor,

  // Copy engines
  output logic [PORTS-1:0] ce_valid,
  output logic [128*PORTS-1:0] ce_desc,
  input  logic [PORTS-1:0] ce_credit
);

  // Lowest set bit as a one-hot word, from a prefix OR of logarithmic depth
  function automatic logic [TAGS-1:0] lowest_one_hot(logic [TAGS-1:0] bits);
    logic [TAGS-1:0] seen;
    seen = bits;
    for (int step = 1; step < TAGS; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [7:0] index_of(logic [TAGS-1:0] one_hot);
    logic [7:0] index;
    index = '0;
    for (int t = 0; t < TAGS; t++) begin
      index = index | ({8{one_hot[t]}} & 8'(t));
    end
    return index;
  endfunction

  // Open run
  // The table decides late in the cycle, so the run's fields take its lookup one cycle later. The lookup and
  // the tag candidate are copied in every cycle, and the fields are formed from the copies, the registered
  // decision and the fields held from the cycle before. That leaves open and allocate with a few loads.
  logic open;
  logic enqueue;
  logic opened;
  logic extended;
  logic [7:0] decided_tag;
  logic [7:0] decided_asid;
  logic [35:0] decided_vpn;
  logic [35:0] decided_next_vpn;
  logic [ENGINES-1:0] decided_engines;
  logic [1:0] decided_access;
  logic [13:0] decided_batch;
  logic [7:0] held_tag;
  logic [7:0] held_asid;
  logic [35:0] held_first_vpn;
  logic [35:0] held_next_vpn;
  logic [5:0] held_pages;
  logic held_writable;
  logic [ENGINES-1:0] held_engines;
  logic [1:0] held_access;
  logic [13:0] held_batch;
  logic [35:0] run_first_vpn;
  logic [5:0] run_pages;
  logic [ENGINES-1:0] run_engines;
  logic [1:0] run_access;
  logic [13:0] run_batch;

  assign open = allocate & !allocate_extend;
  assign enqueue = run_valid & (run_ending | open);

  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid <= 1'b0;
      run_ending <= 1'b0;
    end else begin
      run_valid <= open | (run_valid & !run_ending);
      run_ending <= (open | (run_valid & !run_ending)) & batch_end;
    end
  end

  always_ff @(posedge clk) begin
    opened <= open;
    extended <= allocate & !open;
    decided_tag <= tag_candidate;
    decided_asid <= lookup_asid;
    decided_vpn <= lookup_vpn;
    decided_next_vpn <= lookup_next_vpn;
    decided_engines <= lookup_engines;
    decided_access <= lookup_access;
    decided_batch <= lookup_batch;
    held_tag <= run_tag;
    held_asid <= run_asid;
    held_first_vpn <= run_first_vpn;
    held_next_vpn <= run_next_vpn;
    held_pages <= run_pages;
    held_writable <= run_writable;
    held_engines <= run_engines;
    held_access <= run_access;
    held_batch <= run_batch;
  end

  always_comb begin
    run_tag = held_tag;
    run_asid = held_asid;
    run_first_vpn = held_first_vpn;
    run_pages = held_pages;
    run_writable = held_writable;
    run_engines = held_engines;
    run_access = held_access;
    run_batch = held_batch;
    if (opened) begin
      run_tag = decided_tag;
      run_asid = decided_asid;
      run_first_vpn = decided_vpn;
      run_pages = 6'd1;
      run_writable = decided_access >= ACCESS_WRITE;
      run_engines = decided_engines;
      run_access = decided_access;
      run_batch = decided_batch;
    end else if (extended) begin
      run_pages = held_pages + 6'd1;
      run_engines = held_engines | decided_engines;
      run_access = (decided_access > held_access) ? decided_access : held_access;
    end
  end

  assign run_next_vpn = (opened | extended) ? decided_next_vpn : held_next_vpn;

  // Descriptor into the queue
  logic entry_valid;
  logic [7:0] entry_tag;
  logic [7:0] entry_asid;
  logic [35:0] entry_first_vpn;
  logic [5:0] entry_pages;
  logic entry_writable;
  logic entry_last;
  logic [ENGINES-1:0] entry_engines;
  logic [1:0] entry_access;
  logic [13:0] entry_batch;
  logic [31:0] sequence_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      sequence_count <= '0;
    end else begin
      entry_valid <= enqueue;
      if (entry_valid) begin
        sequence_count <= sequence_count + 32'd1;
      end
    end
  end

  // The entry copies the run in every cycle, so that the late enqueue decision loads entry_valid alone.
  always_ff @(posedge clk) begin
    entry_tag <= run_tag;
    entry_asid <= run_asid;
    entry_first_vpn <= run_first_vpn;
    entry_pages <= run_pages;
    entry_writable <= run_writable;
    entry_last <= run_ending;
    entry_engines <= run_engines;
    entry_access <= run_access;
    entry_batch <= run_batch;
  end

  // Descriptor queue
  // The port field is written as 0 and filled in at issue, so the head leaves it out.
  logic [6:0] write_row;
  logic [6:0] read_row;
  logic [7:0] unfetched;
  logic fetch;
  logic [63:0] queue_low;
  logic [63:0] queue_high;
  logic [1:0] queue_port_unused;
  logic [125:0] queue_head;
  logic head_valid;
  logic [125:0] head;
  logic issue;

  fbs_regfile_128x64 u_dq_lo (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(fetch),
    .read_address(read_row),
    .read_data(queue_low),
    .write_enable(entry_valid),
    .write_address(write_row),
    .write_data({entry_last, 2'b00, entry_writable, OPCODE_MIGRATE, entry_pages, entry_first_vpn, entry_asid,
                 entry_tag})
  );

  fbs_regfile_128x64 u_dq_hi (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(fetch),
    .read_address(read_row),
    .read_data(queue_high),
    .write_enable(entry_valid),
    .write_address(write_row),
    .write_data({sequence_count, entry_batch, entry_access, entry_engines})
  );

  // Only rows written at an earlier edge count as unfetched, so a fetch never reads the row being written.
  // The register files' read clocks stop while fetch is low, so their read data keep the fetched row as the
  // head until the next fetch. head_valid is its own flop to keep the head's load off issue.
  assign queue_head = {queue_high, queue_low[63], queue_low[60:0]};
  assign queue_port_unused = queue_low[62:61];
  assign head = queue_head;
  assign fetch = (unfetched != 8'd0) & (!head_valid | issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= '0;
      read_row <= '0;
      unfetched <= '0;
      head_valid <= 1'b0;
    end else begin
      if (entry_valid) begin
        write_row <= write_row + 7'd1;
      end
      if (fetch) begin
        read_row <= read_row + 7'd1;
      end
      if (entry_valid & !fetch) begin
        unfetched <= unfetched + 8'd1;
      end else if (fetch & !entry_valid) begin
        unfetched <= unfetched - 8'd1;
      end
      head_valid <= (head_valid & !issue) | fetch;
    end
  end

  // Slot reservation
  // open is decided late in the cycle, so it selects last between counts formed ahead of it.
  logic [7:0] reserved;
  logic [7:0] reserved_if_open;
  logic [7:0] reserved_if_not;

  assign reserved_if_open = issue ? reserved : reserved + 8'd1;
  assign reserved_if_not = issue ? reserved - 8'd1 : reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= open ? reserved_if_open : reserved_if_not;
    end
  end

  assign slot_ready = reserved < 8'(QUEUE_DEPTH);

  // Tag pool
  // Up to two candidate tags stand ready outside the free map, so that the search reads flops alone and the
  // table's decision only moves the spare candidate up. A candidate is the lowest free tag when it is found.
  // With the free map empty, a released tag becomes the candidate it refills at once rather than entering the
  // map, so that the very next decision can take it.
  logic [TAGS-1:0] free_map;
  logic [TAGS-1:0] found;
  logic [7:0] found_tag;
  logic refill;
  logic spare_ready;
  logic [7:0] spare_tag;
  logic any_free;
  logic release_direct;
  logic next_ready;
  logic [7:0] next_tag;

  assign found = lowest_one_hot(free_map);
  assign found_tag = index_of(found);
  assign any_free = |free_map;
  assign refill = any_free & !(tag_ready & spare_ready);
  assign release_direct = release_valid & !any_free & !spare_ready;
  assign next_ready = refill | release_direct;
  assign next_tag = any_free ? found_tag : release_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      tag_ready <= 1'b0;
      tag_candidate <= '0;
      spare_ready <= 1'b0;
    end else begin
      free_map <= (free_map & ~({TAGS{refill}} & found))
                  | ({TAGS{release_valid & !release_direct}} & (TAGS'(1) << release_tag));
      if (open) begin
        tag_ready <= spare_ready | next_ready;
        tag_candidate <= spare_ready ? spare_tag : next_tag;
        spare_ready <= 1'b0;
      end else if (!tag_ready) begin
        tag_ready <= next_ready;
        tag_candidate <= next_tag;
      end else if (!spare_ready) begin
        spare_ready <= next_ready;
      end
    end
  end

  // The spare loads without waiting for the decision, since a spare taken up in the same cycle stays unused.
  always_ff @(posedge clk) begin
    if (!spare_ready) begin
      spare_tag <= next_tag;
    end
  end

  // Credits and enable
  logic [PORTS-1:0] credit_pulse;
  logic [7:0] credit [PORTS];
  logic [PORTS-1:0] has_credit;
  logic [PORTS-1:0] select;
  logic [1:0] issue_port;
  logic [1:0] last_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      has_credit[p] = credit[p] != 8'd0;
    end
  end

  // Round robin from the port after the last one that issued
  always_comb begin
    issue_port = last_port;
    for (int k = PORTS; k >= 1; k--) begin
      if (has_credit[2'(last_port + 2'(k))]) begin
        issue_port = 2'(last_port + 2'(k));
      end
    end
    select = '0;
    select[issue_port] = 1'b1;
  end

  assign issue = head_valid & core_enabled & (|has_credit) & !track_read;
  assign descriptor_issued = issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pulse <= '0;
      core_enabled <= 1'b0;
      last_port <= 2'd3;
      for (int p = 0; p < PORTS; p++) begin
        credit[p] <= '0;
      end
    end else begin
      credit_pulse <= ce_credit;
      if (cfg_enable & !core_enabled) begin
        core_enabled <= 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          credit[p] <= cfg_credits[8*p +: 8];
        end
      end else if (core_enabled) begin
        for (int p = 0; p < PORTS; p++) begin
          if (issue & select[p] & !credit_pulse[p]) begin
            credit[p] <= credit[p] - 8'd1;
          end else if (credit_pulse[p] & !(issue & select[p]) & (credit[p] != 8'hff)) begin
            credit[p] <= credit[p] + 8'd1;
          end
        end
      end
      if (issue) begin
        last_port <= issue_port;
      end
    end
  end

  // Issue
  logic [PORTS-1:0] issue_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
      count_descriptor <= 1'b0;
    end else begin
      issue_valid <= {PORTS{issue}} & select;
      count_descriptor <= issue;
    end
  end

  // Each port's descriptor register is clocked only when it loads or clears
  for (genvar p = 0; p < PORTS; p++) begin : g_descriptor
    logic descriptor_clk;
    logic [127:0] descriptor;

    fbs_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (reset || (issue && select[p])),
      .scan_en  (scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (reset) begin
        descriptor <= '0;
      end else begin
        descriptor <= {head[125:61], issue_port, head[60:0]};
      end
    end

    assign ce_desc[128*p +: 128] = descriptor;
  end

  assign ce_valid = issue_valid & {PORTS{!reset}};

  // Issued record
  logic [TAGS-1:0] issued;

  assign check_issued = issued[check_tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
    end else begin
      if (check_valid) begin
        issued[check_tag] <= 1'b0;
      end
      if (issue) begin
        issued[head[7:0]] <= 1'b1;
      end
    end
  end

  // Tracker
  // A read for the replay walk has priority, so an issue waits while one is presented.
  // The port is stored for the write upgrade of the next revision and not read back here.
  logic [63:0] track_word;
  logic [13:0] track_unused;

  fbs_ram_256x64 u_trk (
    .clk(clk),
    .scan_en(scan_en),
    .enable(track_read | issue),
    .write(issue),
    .address(track_read ? track_tag : head[7:0]),
    .write_data({12'd0, issue_port, head[57:52], head[15:8], head[51:16]}),
    .read_data(track_word)
  );

  assign {track_unused, track_pages, track_asid, track_first_vpn} = track_word;

endmodule
