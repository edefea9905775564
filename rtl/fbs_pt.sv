// In-flight page table
//
// One lookup per cycle, a sorted entry or a clear from the replay walk, enters T0 and reads its set from the
// four ways. T1 lays the two older pending updates over the four entries, compares them with the lookup's page
// and registers the result, together with the page compares against the next older lookup and the retry
// buffer. T2 decides from these flags and the youngest pending update, and the update is written to the way
// from the pending-update register one cycle later. A clear in T2 takes in the sorted entries of its page in
// T1, T0 and the retry buffer, and a sorted entry that cannot allocate goes to the retry buffer with the
// unjoined sorted entries behind it.
module fbs_pt
  import fbs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Sort array
  input  logic drain_valid,
  input  logic [7:0] drain_asid,
  input  logic [35:0] drain_vpn,
  input  logic [ENGINES-1:0] drain_engines,
  input  logic [1:0] drain_access,
  input  logic drain_last,
  input  logic [2:0] drain_code,
  input  logic [13:0] drain_batch,
  output logic drain_enable,

  // Replay walk
  input  logic clear_request,
  input  logic [7:0] clear_asid,
  input  logic [35:0] clear_vpn,
  input  logic [7:0] clear_tag,
  input  logic clear_last,
  output logic clear_accept,
  output logic replay_write,
  output logic replay_valid,
  output logic [7:0] replay_asid,
  output logic [35:0] replay_vpn,
  output logic [ENGINES-1:0] replay_engines,
  output logic release_valid,
  output logic [7:0] release_tag,

  // Scheduler state
  input  logic run_valid,
  input  logic run_ending,
  input  logic [7:0] run_asid,
  input  logic [35:0] run_next_vpn,
  input  logic run_writable,
  input  logic [7:0] run_tag,
  input  logic tag_ready,
  input  logic [7:0] tag_candidate,
  input  logic slot_ready,
  input  logic descriptor_issued,

  // Decisions to the scheduler
  output logic allocate,
  output logic allocate_extend,
  output logic batch_end,
  output logic [7:0] lookup_asid,
  output logic [35:0] lookup_vpn,
  output logic [35:0] lookup_next_vpn,
  output logic [ENGINES-1:0] lookup_engines,
  output logic [1:0] lookup_access,
  output logic [13:0] lookup_batch,

  output logic init_busy
);

  localparam int RETRY_DEPTH = 3;

  typedef struct packed {
    logic [7:0] asid;
    logic [35:0] vpn;
    logic [ENGINES-1:0] engines;
    logic [1:0] access;
    logic last;
    logic [2:0] code;
    logic [13:0] batch;
  } sorted_t;

  // A clear uses last for the walk's last page and leaves engines, access, code and batch at 0.
  typedef struct packed {
    logic clear;
    logic [7:0] tag;
    logic [7:0] asid;
    logic [35:0] vpn;
    logic [ENGINES-1:0] engines;
    logic [1:0] access;
    logic last;
    logic [2:0] code;
    logic [13:0] batch;
  } lookup_t;

  function automatic logic [4:0] boundary_mask(logic [2:0] code);
    case (code)
      3'd1: return 5'b00001;
      3'd2: return 5'b00011;
      3'd3: return 5'b00111;
      3'd4: return 5'b01111;
      3'd5: return 5'b11111;
      default: return 5'b00000;
    endcase
  endfunction

  // Table initialization
  logic [6:0] init_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_set <= '0;
    end else if (init_busy) begin
      init_busy <= init_set != 7'(SETS - 1);
      init_set <= init_set + 7'd1;
    end
  end

  // Retry buffer state
  // Slots keep their places and their order, so that a joined entry leaves a gap rather than moving the
  // others. The oldest valid slot is the head.
  sorted_t retry_slot [RETRY_DEPTH];
  logic [RETRY_DEPTH-1:0] retry_valid;
  logic [RETRY_DEPTH-1:0] retry_head;
  logic [RETRY_DEPTH-1:0] retry_leave;
  logic retry_armed;

  assign retry_head[0] = retry_valid[0];
  assign retry_head[1] = retry_valid[1] & !retry_valid[0];
  assign retry_head[2] = retry_valid[2] & !(|retry_valid[1:0]);
  assign retry_leave = {RETRY_DEPTH{retry_take}} & retry_head;

  // T0 selection
  // to_t0 passes an end of batch from a joined retry entry to the retry entry leaving the buffer now.
  logic to_t0;
  sorted_t drain_entry;
  sorted_t sorted;
  logic retry_take;
  logic drain_take;
  logic sorted_take;
  logic t0_valid;
  lookup_t t0;
  logic [6:0] t0_set;

  assign drain_entry = {drain_asid, drain_vpn, drain_engines, drain_access, drain_last, drain_code, drain_batch};
  assign retry_take = retry_armed & (|retry_valid);
  assign drain_take = drain_valid & drain_enable;
  assign sorted_take = retry_take | drain_take;
  always_comb begin
    sorted = drain_entry;
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      if (retry_leave[i]) begin
        sorted = retry_slot[i];
      end
    end
  end
  assign clear_accept = clear_request & !sorted_take;
  assign t0_valid = sorted_take | clear_request;

  always_comb begin
    t0 = '0;
    if (sorted_take) begin
      t0.asid = sorted.asid;
      t0.vpn = sorted.vpn;
      t0.engines = sorted.engines;
      t0.access = sorted.access;
      t0.last = sorted.last | to_t0;
      t0.code = sorted.code;
      t0.batch = sorted.batch;
    end else begin
      t0.clear = 1'b1;
      t0.tag = clear_tag;
      t0.asid = clear_asid;
      t0.vpn = clear_vpn;
      t0.last = clear_last;
    end
  end

  // Each source's set is formed ahead of the select, which arrives late.
  logic [6:0] drain_set;
  logic [6:0] clear_set;
  logic [6:0] retry_set [RETRY_DEPTH];
  logic [6:0] sorted_set;

  assign drain_set = drain_vpn[6:0] ^ drain_asid[6:0];
  assign clear_set = clear_vpn[6:0] ^ clear_asid[6:0];

  always_comb begin
    sorted_set = retry_take ? 7'd0 : drain_set;
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      retry_set[i] = retry_slot[i].vpn[6:0] ^ retry_slot[i].asid[6:0];
      sorted_set = sorted_set | ({7{retry_leave[i]}} & retry_set[i]);
    end
  end

  assign t0_set = sorted_take ? sorted_set : clear_set;

  // Ways
  logic [63:0] way_read [WAYS];
  entry_t way_entry [WAYS];
  logic [WAYS-1:0] way_write;
  logic [6:0] write_set;
  entry_t way_data;
  entry_t write_entry;

  fbs_regfile_128x64 u_way0 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(t0_valid),
    .read_address(t0_set),
    .read_data(way_read[0]),
    .write_enable(way_write[0]),
    .write_address(write_set),
    .write_data(way_data)
  );

  fbs_regfile_128x64 u_way1 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(t0_valid),
    .read_address(t0_set),
    .read_data(way_read[1]),
    .write_enable(way_write[1]),
    .write_address(write_set),
    .write_data(way_data)
  );

  fbs_regfile_128x64 u_way2 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(t0_valid),
    .read_address(t0_set),
    .read_data(way_read[2]),
    .write_enable(way_write[2]),
    .write_address(write_set),
    .write_data(way_data)
  );

  fbs_regfile_128x64 u_way3 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(t0_valid),
    .read_address(t0_set),
    .read_data(way_read[3]),
    .write_enable(way_write[3]),
    .write_address(write_set),
    .write_data(way_data)
  );

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = entry_t'(way_read[w]);
    end
  end

  // Pipeline registers
  logic t1_valid;
  logic t1_joined;
  lookup_t t1;
  logic [6:0] t1_set;
  logic t1_same_page;
  logic t1_same_set;

  logic t2_valid;
  logic t2_joined;
  lookup_t t2;
  logic [6:0] t2_set;
  logic [WAYS-1:0] t2_match;
  logic [WAYS-1:0] t2_view_match;
  logic [WAYS-1:0] t2_view_free;
  logic [WAYS-1:0] t2_p2_cover;
  logic t2_hit_writable;
  logic [ENGINES-1:0] t2_hit_engines;
  logic [7:0] t2_hit_tag;
  logic t2_hit_tag_match;
  logic [35:0] t2_next_vpn;
  logic t2_follows_previous;
  logic t2_follows_run;
  logic t2_aligned;
  logic t2_writable;
  logic t2_p1_match;
  logic t2_p1_same_set;
  logic t2_p1_tag_match;
  logic t2_p2_same_page;
  logic t2_p2_tag_match;
  logic [RETRY_DEPTH-1:0] retry_same;

  // Pending updates, youngest first
  logic p1_valid;
  logic [6:0] p1_set;
  logic [WAYS-1:0] p1_way;
  entry_t p1_entry;
  logic p2_valid;
  logic [6:0] p2_set;
  logic [WAYS-1:0] p2_way;
  entry_t p2_entry;
  logic previous_allocate;

  // T0 compares with the lookup in T1
  // Registered, they tell T1 whether its lookup has the page and set of the lookup in T2. That serves the
  // join of a clear in T2 with the lookup behind it, and one cycle later the compare with the update in p1.
  logic [43:0] t1_page;
  logic [RETRY_DEPTH-1:0] retry_same_t1;
  logic drain_same_t1;
  logic clear_same_t1;
  logic sorted_same_t1;
  logic [RETRY_DEPTH-1:0] retry_same_set;
  logic drain_same_set;
  logic clear_same_set;
  logic sorted_same_set;
  logic t0_same_page;
  logic t0_same_set;

  assign t1_page = {t1.asid, t1.vpn};
  assign drain_same_t1 = {drain_asid, drain_vpn} == t1_page;
  assign clear_same_t1 = {clear_asid, clear_vpn} == t1_page;

  assign drain_same_set = drain_set == t1_set;
  assign clear_same_set = clear_set == t1_set;

  always_comb begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      retry_same_t1[i] = {retry_slot[i].asid, retry_slot[i].vpn} == t1_page;
      retry_same_set[i] = retry_set[i] == t1_set;
    end
  end

  assign sorted_same_t1 = (!retry_take & drain_same_t1) | (|(retry_leave & retry_same_t1));
  assign sorted_same_set = (!retry_take & drain_same_set) | (|(retry_leave & retry_same_set));
  assign t0_same_page = sorted_take ? sorted_same_t1 : clear_same_t1;
  assign t0_same_set = sorted_take ? sorted_same_set : clear_same_set;

  // T1 set compare
  // The row read in T0 misses the two updates decided before this lookup's T1. The older one, in p2 now, was
  // written in the cycle the row was read, which returns unknown data, so its entry takes the place of the
  // way it wrote. The younger one, in p1 now and p2 in T2, is masked out of the registered hit fields, and the
  // view registered for T2 is the set as that update leaves it. T2 lays only the youngest update over it.
  logic [36:0] t1_page_tag;
  logic t1_p1_same_set;
  logic t1_p1_same_page;
  logic t1_p2_same_set;
  logic t1_p2_same_page;
  logic t1_p2_same_tag;
  logic [WAYS-1:0] t1_overlay;
  logic [WAYS-1:0] t1_stale;
  logic [WAYS-1:0] t1_live;
  logic [WAYS-1:0] t1_same_page_way;
  logic [WAYS-1:0] t1_match;
  logic [WAYS-1:0] t1_free;
  logic [WAYS-1:0] t1_view_match;
  logic [WAYS-1:0] t1_view_free;
  logic [WAYS-1:0] t1_tag_match;
  logic [WAYS-1:0] set_writable;
  logic [ENGINES-1:0] set_engines [WAYS];
  logic [7:0] set_tag [WAYS];
  logic t1_hit_writable;
  logic [ENGINES-1:0] t1_hit_engines;
  logic [7:0] t1_hit_tag;

  assign t1_page_tag = {t1.asid, t1.vpn[35:7]};
  assign t1_p1_same_set = p1_set == t1_set;
  assign t1_p1_same_page = (p1_entry.page_tag == t1_page_tag) & t1_p1_same_set;
  assign t1_p2_same_set = p2_set == t1_set;
  assign t1_p2_same_page = p2_entry.page_tag == t1_page_tag;
  assign t1_p2_same_tag = p2_entry.tag == t1.tag;

  always_comb begin
    t1_hit_writable = 1'b0;
    t1_hit_engines = '0;
    t1_hit_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      t1_overlay[w] = p2_valid & t1_p2_same_set & p2_way[w];
      if (t1_overlay[w]) begin
        t1_live[w] = p2_entry.state != STATE_FREE;
        t1_same_page_way[w] = t1_p2_same_page;
        t1_tag_match[w] = t1_p2_same_tag;
        set_writable[w] = p2_entry.writable;
        set_engines[w] = p2_entry.engines;
        set_tag[w] = p2_entry.tag;
      end else begin
        t1_live[w] = way_entry[w].state != STATE_FREE;
        t1_same_page_way[w] = way_entry[w].page_tag == t1_page_tag;
        t1_tag_match[w] = way_entry[w].tag == t1.tag;
        set_writable[w] = way_entry[w].writable;
        set_engines[w] = way_entry[w].engines;
        set_tag[w] = way_entry[w].tag;
      end
      t1_stale[w] = p1_valid & t1_p1_same_set & p1_way[w];
      t1_match[w] = !t1_stale[w] & t1_live[w] & t1_same_page_way[w];
      t1_free[w] = !t1_stale[w] & !t1_live[w];
      t1_hit_writable = t1_hit_writable | (t1_match[w] & set_writable[w]);
      t1_hit_engines = t1_hit_engines | ({ENGINES{t1_match[w]}} & set_engines[w]);
      t1_hit_tag = t1_hit_tag | ({8{t1_match[w]}} & set_tag[w]);
    end
  end

  assign t1_view_match = t1_match | (t1_stale & {WAYS{(p1_entry.state != STATE_FREE) & t1_p1_same_page}});
  assign t1_view_free = t1_free | (t1_stale & {WAYS{p1_entry.state == STATE_FREE}});

  // T1 run compares
  // The lookup in T2 now opens or extends the run when it allocates, so the page after it is compared as well
  // as the page after the open run, and T2 only selects.
  logic t1_writable;
  logic t1_follows_previous;
  logic t1_follows_run;
  logic t1_aligned;

  assign t1_writable = t1.access >= ACCESS_WRITE;
  assign t1_follows_previous = (t1.asid == t2.asid) & (t1.vpn == t2_next_vpn) & (t1_writable == t2_writable);
  assign t1_follows_run = (t1.asid == run_asid) & (t1.vpn == run_next_vpn) & (t1_writable == run_writable);
  assign t1_aligned = (t1.vpn[4:0] & boundary_mask(t1.code)) == 5'd0;

  // T1 tag compares
  // The update in p1 now is p2 when this lookup reaches T2, so its tag compare is registered as it is. The
  // update that T2 forms now takes its tag from one of five sources, each compared here, and T2 picks the
  // compare with the same select as the tag.
  logic t1_tag_p1;
  logic t1_tag_p2;
  logic t1_tag_read;
  logic t1_tag_run;
  logic t1_tag_candidate;

  assign t1_tag_p1 = p1_entry.tag == t1.tag;
  assign t1_tag_p2 = p2_entry.tag == t1.tag;
  assign t1_tag_read = t2_hit_tag == t1.tag;
  assign t1_tag_run = run_tag == t1.tag;
  assign t1_tag_candidate = tag_candidate == t1.tag;

  // T2 merge with the youngest pending update
  logic [36:0] t2_page_tag;
  logic p1_here;
  logic p1_match;
  logic p2_match;
  logic p1_free;
  logic [WAYS-1:0] cover1;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] allocate_way;
  logic from_p1;
  logic from_p2;
  logic from_read;
  logic hit;
  logic any_free;
  logic hit_writable;
  logic [ENGINES-1:0] hit_engines;
  logic [7:0] hit_tag;
  logic hit_tag_match;

  // The registered page compares cover the whole page, where the update's compare covered its page tag.
  // Both give the same result wherever the update is in the lookup's set, which every use requires.
  assign t2_page_tag = {t2.asid, t2.vpn[35:7]};
  assign p1_here = p1_valid & t2_p1_same_set;
  assign p1_match = t2_p1_match;
  assign p2_match = (p2_entry.state != STATE_FREE) & t2_p2_same_page;
  assign p1_free = p1_entry.state == STATE_FREE;
  assign cover1 = {WAYS{p1_here}} & p1_way;
  assign match = (cover1 & {WAYS{p1_match}}) | (~cover1 & t2_view_match);
  assign free = (cover1 & {WAYS{p1_free}}) | (~cover1 & t2_view_free);
  assign from_p1 = p1_here & p1_match;
  assign from_p2 = (|(t2_p2_cover & ~cover1)) & p2_match;
  assign from_read = |(~cover1 & t2_match);

  // Hit and free are formed both with the youngest update's way laid over the view and without it, and
  // p1_here selects last, because it comes from the previous decision.
  logic hit_here;
  logic hit_elsewhere;
  logic free_here;
  logic free_elsewhere;

  assign hit_here = p1_match | (|(~p1_way & t2_view_match));
  assign hit_elsewhere = |t2_view_match;
  assign free_here = (p1_free & (|p1_way)) | (|(~p1_way & t2_view_free));
  assign free_elsewhere = |t2_view_free;
  assign hit = p1_here ? hit_here : hit_elsewhere;
  assign any_free = p1_here ? free_here : free_elsewhere;
  assign allocate_way[0] = free[0];
  assign allocate_way[1] = free[1] & !free[0];
  assign allocate_way[2] = free[2] & !(|free[1:0]);
  assign allocate_way[3] = free[3] & !(|free[2:0]);

  assign hit_writable = (from_p1 & p1_entry.writable) | (from_p2 & p2_entry.writable) | (from_read & t2_hit_writable);
  assign hit_engines = ({ENGINES{from_p1}} & p1_entry.engines) | ({ENGINES{from_p2}} & p2_entry.engines)
                     | ({ENGINES{from_read}} & t2_hit_engines);
  assign hit_tag = ({8{from_p1}} & p1_entry.tag) | ({8{from_p2}} & p2_entry.tag) | ({8{from_read}} & t2_hit_tag);
  assign hit_tag_match = (from_p1 & t2_p1_tag_match) | (from_p2 & t2_p2_tag_match) | (from_read & t2_hit_tag_match);

  // T2 decision
  logic clear_decide;
  logic sorted_decide;
  logic extend;
  logic room;
  logic attach;
  logic send_back;
  logic clear_hit;
  logic write;

  assign clear_decide = t2_valid & t2.clear;
  assign sorted_decide = t2_valid & !t2.clear & !t2_joined;
  assign extend = run_valid & !run_ending & !t2_aligned & (previous_allocate ? t2_follows_previous : t2_follows_run);
  assign room = extend | (tag_ready & slot_ready);
  assign attach = sorted_decide & hit;
  assign allocate = sorted_decide & room & (p1_here ? (!hit_here & free_here) : (!hit_elsewhere & free_elsewhere));
  assign send_back = sorted_decide & !hit & !(any_free & room);
  assign clear_hit = clear_decide & hit & hit_tag_match;
  assign write = attach | allocate | clear_hit;
  assign allocate_extend = extend;

  // Next update's tag compare
  logic hit_tag_next;
  logic p1_tag_match_next;

  assign hit_tag_next = (from_p1 & t1_tag_p1) | (from_p2 & t1_tag_p2) | (from_read & t1_tag_read);
  assign p1_tag_match_next = hit ? hit_tag_next : (extend ? t1_tag_run : t1_tag_candidate);

  // Attach, allocate and clear take the hit from one source at most, since a page has one way in the
  // table. The tag compare of the next update relies on it.
  always_ff @(posedge clk) begin
    if (!reset & write) begin
      assert ($onehot0({from_p1, from_p2, from_read}));
    end
  end

  // Next update
  assign write_entry.state = (init_busy | t2.clear) ? STATE_FREE : STATE_IN_FLIGHT;
  assign write_entry.writable = hit ? hit_writable : t2_writable;
  assign write_entry.page_tag = t2_page_tag;
  assign write_entry.engines = t2.engines | hit_engines;
  assign write_entry.tag = hit ? hit_tag : (extend ? run_tag : tag_candidate);

  // Way write
  // The update is written from p1, one cycle after its decision, so that the decision ends at flops.
  // Initialization writes free entries with every other field at 0, which no lookup reads.
  assign write_set = init_busy ? init_set : p1_set;
  assign way_write = {WAYS{init_busy}} | ({WAYS{p1_valid}} & p1_way);
  assign way_data = init_busy ? '0 : p1_entry;

  // Joins
  logic join_t1;
  logic join_t0;
  logic drain_same_t2;
  logic sorted_same_t2;
  logic [RETRY_DEPTH-1:0] join_slot;
  logic [ENGINES-1:0] join_engines;

  assign join_t1 = clear_decide & t1_valid & !t1.clear & !t1_joined & t1_same_page;
  assign drain_same_t2 = {drain_asid, drain_vpn} == {t2.asid, t2.vpn};
  assign sorted_same_t2 = (!retry_take & drain_same_t2) | (|(retry_leave & retry_same));
  assign join_t0 = clear_decide & sorted_take & sorted_same_t2;

  // The first slot holds the entry that could not allocate. Its page is not in the table, so no clear can
  // match it while it waits. A slot's engines join whether the slot leaves for T0 now or stays, so they are
  // taken from each slot directly rather than through the T0 select.
  logic drain_joins;
  logic [RETRY_DEPTH-1:0] slot_joins;

  assign drain_joins = clear_decide & drain_take & !retry_take & drain_same_t2;
  assign slot_joins[0] = clear_decide & retry_leave[0] & retry_same[0];

  always_comb begin
    join_slot[0] = 1'b0;
    join_engines = ({ENGINES{join_t1}} & t1.engines) | ({ENGINES{drain_joins}} & drain_engines)
                 | ({ENGINES{slot_joins[0]}} & retry_slot[0].engines);
    for (int i = 1; i < RETRY_DEPTH; i++) begin
      join_slot[i] = clear_decide & retry_valid[i] & !retry_leave[i] & retry_same[i];
      slot_joins[i] = clear_decide & retry_valid[i] & retry_same[i];
      join_engines = join_engines | ({ENGINES{slot_joins[i]}} & retry_slot[i].engines);
    end
  end

  // Replay and tag release
  assign replay_write = clear_decide;
  assign replay_valid = clear_decide;
  assign replay_asid = t2.asid;
  assign replay_vpn = t2.vpn;
  assign replay_engines = ({ENGINES{clear_hit}} & hit_engines) | join_engines;
  assign release_valid = clear_decide & t2.last;
  assign release_tag = t2.tag;

  // Batch end
  // A batch's last entry that joins while waiting for retry passes its end of batch to the nearest older
  // entry that is still to be decided, so the run is cut after that one. Such an entry always exists, since
  // the first slot stays until it leaves for T0.
  logic [RETRY_DEPTH-1:1] carry;
  logic [RETRY_DEPTH-1:0] remain;
  logic t1_sorted;
  logic to_slot0;
  logic to_slot1;

  always_comb begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      remain[i] = retry_valid[i] & !join_slot[i] & !retry_leave[i];
    end
    for (int i = 1; i < RETRY_DEPTH; i++) begin
      carry[i] = join_slot[i] & retry_slot[i].last;
    end
  end

  assign t1_sorted = t1_valid & !t1.clear;
  assign to_slot1 = carry[2] & remain[1];
  assign to_slot0 = ((carry[2] & !remain[1]) | carry[1]) & remain[0];
  assign to_t0 = (carry[2] & !remain[1] & !remain[0]) | (carry[1] & !remain[0]);
  assign batch_end = t2_valid & !t2.clear & t2.last & !send_back;

  // Retry buffer next state
  // A send back always finds the buffer empty or with its last entry leaving for T0, since waiting entries
  // re-enter back to back and the first of them reaches T2 only as the last one enters T0. In those cycles
  // the slots take the candidates whether or not a send back happens, so that only the valid bits wait for
  // the decision.
  logic retry_load;
  sorted_t retry_next [RETRY_DEPTH];
  logic [RETRY_DEPTH-1:0] retry_valid_next;
  logic [RETRY_DEPTH-1:0] retry_same_next;

  assign retry_load = (retry_valid == '0) | (retry_take & (retry_valid == retry_head));

  // Each slot's page against the lookup that enters T2 next
  assign retry_same_next[0] = retry_load ? t1_same_page : retry_same_t1[0];
  assign retry_same_next[1] = retry_load | retry_same_t1[1];
  assign retry_same_next[2] = retry_load ? sorted_same_t1 : retry_same_t1[2];

  always_comb begin
    if (retry_load) begin
      retry_next[0] = {t2.asid, t2.vpn, t2.engines, t2.access, t2.last | (t1_sorted & t1_joined & t1.last), t2.code,
                       t2.batch};
      retry_next[1] = {t1.asid, t1.vpn, t1.engines, t1.access, t1.last, t1.code, t1.batch};
      retry_next[2] = sorted;
    end else begin
      retry_next = retry_slot;
      retry_next[0].last = retry_slot[0].last | to_slot0;
      retry_next[1].last = retry_slot[1].last | to_slot1;
    end
    if (send_back) begin
      retry_valid_next = {sorted_take, t1_sorted & !t1_joined, 1'b1};
    end else begin
      retry_valid_next = remain;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      previous_allocate <= 1'b0;
      retry_valid <= '0;
      retry_armed <= 1'b0;
      drain_enable <= 1'b0;
    end else begin
      t1_valid <= clear_accept | (sorted_take & !send_back);
      t2_valid <= t1_valid & (t1.clear | !send_back);
      p1_valid <= write;
      p2_valid <= p1_valid;
      previous_allocate <= allocate;
      retry_valid <= retry_valid_next;
      retry_armed <= ((retry_armed & !send_back) | clear_decide | descriptor_issued) & (|retry_valid_next);
      drain_enable <= !(|retry_valid_next);
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    t1 <= t0;
    t1_joined <= join_t0;
    t1_set <= t0_set;
    t1_same_page <= t0_same_page;
    t1_same_set <= t0_same_set;

    t2 <= t1;
    t2_joined <= t1_joined | join_t1;
    t2_set <= t1_set;
    t2_match <= t1_match;
    t2_view_match <= t1_view_match;
    t2_view_free <= t1_view_free;
    t2_p2_cover <= t1_stale;
    t2_hit_writable <= t1_hit_writable;
    t2_hit_engines <= t1_hit_engines;
    t2_hit_tag <= t1_hit_tag;
    t2_hit_tag_match <= |(t1_match & t1_tag_match);
    t2_next_vpn <= t1.vpn + 36'd1;
    t2_follows_previous <= t1_follows_previous;
    t2_follows_run <= t1_follows_run;
    t2_aligned <= t1_aligned;
    t2_writable <= t1_writable;
    t2_p1_match <= t1_same_page & !(init_busy | t2.clear);
    t2_p1_same_set <= t1_same_set;
    t2_p1_tag_match <= p1_tag_match_next;
    t2_p2_same_page <= t1_p1_same_page;
    t2_p2_tag_match <= t1_tag_p1;

    p1_set <= t2_set;
    p1_way <= allocate ? allocate_way : match;
    p1_entry <= write_entry;
    p2_set <= p1_set;
    p2_way <= p1_way;
    p2_entry <= p1_entry;

    retry_slot <= retry_next;
    retry_same <= retry_same_next;
  end

  // Decision fields to the scheduler
  assign lookup_asid = t2.asid;
  assign lookup_vpn = t2.vpn;
  assign lookup_next_vpn = t2_next_vpn;
  assign lookup_engines = t2.engines;
  assign lookup_access = t2.access;
  assign lookup_batch = t2.batch;

endmodule
