diff -ruN a/rtl/fbs.sv b/rtl/fbs.sv
--- a/rtl/fbs.sv
+++ b/rtl/fbs.sv
@@ -153,6 +153,9 @@
   logic [ENGINES-1:0] replay_engines;
   logic release_valid;
   logic [7:0] release_tag;
+  logic clear_hold;
+  logic upgrade_reserve;
+  logic clear_skip;
   logic run_valid;
   logic run_ending;
   logic [7:0] run_asid;
@@ -199,6 +202,9 @@
     .replay_engines(replay_engines),
     .release_valid(release_valid),
     .release_tag(release_tag),
+    .clear_hold(clear_hold),
+    .upgrade_reserve(upgrade_reserve),
+    .clear_skip(clear_skip),
     .run_valid(run_valid),
     .run_ending(run_ending),
     .run_asid(run_asid),
@@ -248,6 +254,8 @@
     .lookup_batch(lookup_batch),
     .release_valid(release_valid),
     .release_tag(release_tag),
+    .clear_hold(clear_hold),
+    .upgrade_reserve(upgrade_reserve),
     .run_valid(run_valid),
     .run_ending(run_ending),
     .run_asid(run_asid),
@@ -305,6 +313,7 @@
     .clear_tag(clear_tag),
     .clear_last(clear_last),
     .clear_accept(clear_accept),
+    .clear_skip(clear_skip),
     .replay_write(replay_write),
     .replay_valid(replay_valid),
     .replay_asid(replay_asid),
diff -ruN a/rtl/fbs_ms.sv b/rtl/fbs_ms.sv
--- a/rtl/fbs_ms.sv
+++ b/rtl/fbs_ms.sv
@@ -3,7 +3,9 @@
 // The table's allocations extend the open run or open a new one with a free tag, which a search over the
 // free map keeps ready ahead of the decision, and a run's descriptor enters the queue when the run is cut.
 // The queue issues in order over the four copy-engine ports, round robin among ports with credit, and each
-// issue records the tag as issued and writes its run and port to the tracker.
+// issue records the tag as issued and writes its run and port to the tracker. A walk that holds pages for a
+// write upgrade keeps its tag, and its first held page's upgrade descriptor enters the queue at the next edge,
+// to issue on the run's own port.
 module fbs_ms
   import fbs_pkg::*;
 (
@@ -23,6 +25,8 @@
   input  logic [13:0] lookup_batch,
   input  logic release_valid,
   input  logic [7:0] release_tag,
+  input  logic clear_hold,
+  input  logic upgrade_reserve,
 
   // Open run and tag pool
   output logic run_valid,
@@ -107,6 +111,15 @@
   logic [1:0] run_access;
   logic [13:0] run_batch;
 
+  // Write upgrade
+  logic pass_held;
+  logic upgrade_now;
+  logic release_free;
+  logic deferred;
+  logic track_read_late;
+  logic [1:0] walk_port;
+  logic [63:0] track_word;
+
   assign open = allocate & !allocate_extend;
   assign enqueue = run_valid & (run_ending | open);
 
@@ -176,6 +189,8 @@
   logic [5:0] entry_pages;
   logic entry_writable;
   logic entry_last;
+  logic entry_upgrade;
+  logic [1:0] entry_port;
   logic [ENGINES-1:0] entry_engines;
   logic [1:0] entry_access;
   logic [13:0] entry_batch;
@@ -186,7 +201,7 @@
       entry_valid <= 1'b0;
       sequence_count <= '0;
     end else begin
-      entry_valid <= enqueue;
+      entry_valid <= enqueue | upgrade_now | deferred;
       if (entry_valid) begin
         sequence_count <= sequence_count + 32'd1;
       end
@@ -194,27 +209,45 @@
   end
 
   // The entry copies the run in every cycle, so that the late enqueue decision loads entry_valid alone.
-  always_ff @(posedge clk) begin
-    entry_tag <= run_tag;
-    entry_asid <= run_asid;
-    entry_first_vpn <= run_first_vpn;
-    entry_pages <= run_pages;
-    entry_writable <= run_writable;
-    entry_last <= run_ending;
+  // An upgrade row takes the entry at the walk's first hold instead. A run can be cut in that cycle only at
+  // its batch's end, since the table decided a clear and made no allocation, and the open run cannot change
+  // before the next edge, so that run's row is copied again and written one edge later. The upgrade row's
+  // engines, access and batch are left as the run's.
+  always_ff @(posedge clk) begin
+    if (upgrade_now) begin
+      entry_tag <= release_tag;
+      entry_asid <= lookup_asid;
+      entry_first_vpn <= lookup_vpn;
+      entry_pages <= 6'd1;
+      entry_writable <= 1'b1;
+      entry_last <= 1'b0;
+    end else begin
+      entry_tag <= run_tag;
+      entry_asid <= run_asid;
+      entry_first_vpn <= run_first_vpn;
+      entry_pages <= run_pages;
+      entry_writable <= run_writable;
+      entry_last <= run_ending | deferred;
+    end
+    entry_upgrade <= upgrade_now;
+    entry_port <= walk_port;
     entry_engines <= run_engines;
     entry_access <= run_access;
     entry_batch <= run_batch;
   end
 
   // Descriptor queue
-  // The port field is written as 0 and filled in at issue, so the head leaves it out.
+  // The port field is filled in at issue, so the head leaves it out. An upgrade row keeps its port there, and
+  // head_port reads it beside the head.
   logic [6:0] write_row;
   logic [6:0] read_row;
   logic [7:0] unfetched;
   logic fetch;
   logic [63:0] queue_low;
   logic [63:0] queue_high;
-  logic [1:0] queue_port_unused;
+  logic [1:0] queue_port;
+  logic [1:0] head_port;
+  logic head_upgrade;
   logic [125:0] queue_head;
   logic head_valid;
   logic [125:0] head;
@@ -228,8 +261,8 @@
     .read_data(queue_low),
     .write_enable(entry_valid),
     .write_address(write_row),
-    .write_data({entry_last, 2'b00, entry_writable, OPCODE_MIGRATE, entry_pages, entry_first_vpn, entry_asid,
-                 entry_tag})
+    .write_data({entry_last, entry_port, entry_writable, OPCODE_MIGRATE | {1'b0, entry_upgrade}, entry_pages,
+                 entry_first_vpn, entry_asid, entry_tag})
   );
 
   fbs_regfile_128x64 u_dq_hi (
@@ -247,8 +280,10 @@
   // The register files' read clocks stop while fetch is low, so their read data keep the fetched row as the
   // head until the next fetch. head_valid is its own flop to keep the head's load off issue.
   assign queue_head = {queue_high, queue_low[63], queue_low[60:0]};
-  assign queue_port_unused = queue_low[62:61];
+  assign queue_port = queue_low[62:61];
   assign head = queue_head;
+  assign head_port = queue_port;
+  assign head_upgrade = head[59:58] == OPCODE_UPGRADE;
   assign fetch = (unfetched != 8'd0) & (!head_valid | issue);
 
   always_ff @(posedge clk) begin
@@ -274,7 +309,8 @@
   end
 
   // Slot reservation
-  // open is decided late in the cycle, so it selects last between counts formed ahead of it.
+  // A new run and a page entering the upgrade state each reserve a slot. Both are decided late in the cycle,
+  // so they select last between counts formed ahead of them.
   logic [7:0] reserved;
   logic [7:0] reserved_if_open;
   logic [7:0] reserved_if_not;
@@ -286,7 +322,7 @@
     if (reset) begin
       reserved <= '0;
     end else begin
-      reserved <= open ? reserved_if_open : reserved_if_not;
+      reserved <= (open | upgrade_reserve) ? reserved_if_open : reserved_if_not;
     end
   end
 
@@ -308,11 +344,41 @@
   logic next_ready;
   logic [7:0] next_tag;
 
+  // Walk record
+  // A walk that held a page keeps its tag for the upgrade.
+  assign release_free = release_valid & !(pass_held | clear_hold);
+  assign upgrade_now = clear_hold & !pass_held;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pass_held <= 1'b0;
+      deferred <= 1'b0;
+      track_read_late <= 1'b0;
+    end else begin
+      pass_held <= (pass_held | clear_hold) & !release_valid;
+      deferred <= enqueue & upgrade_now;
+      track_read_late <= track_read;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (track_read_late) begin
+      walk_port <= track_word[51:50];
+    end
+  end
+
+  // A deferred row has its edge to itself, since walks' holds are at least two cycles apart.
+  always_ff @(posedge clk) begin
+    if (!reset & deferred) begin
+      assert (!(enqueue | upgrade_now));
+    end
+  end
+
   assign found = lowest_one_hot(free_map);
   assign found_tag = index_of(found);
   assign any_free = |free_map;
   assign refill = any_free & !(tag_ready & spare_ready);
-  assign release_direct = release_valid & !any_free & !spare_ready;
+  assign release_direct = release_free & !any_free & !spare_ready;
   assign next_ready = refill | release_direct;
   assign next_tag = any_free ? found_tag : release_tag;
 
@@ -324,7 +390,7 @@
       spare_ready <= 1'b0;
     end else begin
       free_map <= (free_map & ~({TAGS{refill}} & found))
-                  | ({TAGS{release_valid & !release_direct}} & (TAGS'(1) << release_tag));
+                  | ({TAGS{release_free & !release_direct}} & (TAGS'(1) << release_tag));
       if (open) begin
         tag_ready <= spare_ready | next_ready;
         tag_candidate <= spare_ready ? spare_tag : next_tag;
@@ -359,19 +425,22 @@
     end
   end
 
-  // Round robin from the port after the last one that issued
+  // Round robin from the port after the last one that issued, and an upgrade on its own port
+  logic [1:0] next_port;
+
   always_comb begin
-    issue_port = last_port;
+    next_port = last_port;
     for (int k = PORTS; k >= 1; k--) begin
       if (has_credit[2'(last_port + 2'(k))]) begin
-        issue_port = 2'(last_port + 2'(k));
+        next_port = 2'(last_port + 2'(k));
       end
     end
+    issue_port = head_upgrade ? head_port : next_port;
     select = '0;
     select[issue_port] = 1'b1;
   end
 
-  assign issue = head_valid & core_enabled & (|has_credit) & !track_read;
+  assign issue = head_valid & core_enabled & (head_upgrade ? has_credit[head_port] : (|has_credit)) & !track_read;
   assign descriptor_issued = issue;
 
   always_ff @(posedge clk) begin
@@ -461,16 +530,15 @@
   end
 
   // Tracker
-  // A read for the replay walk has priority, so an issue waits while one is presented.
-  // The port is stored for the write upgrade of the next revision and not read back here.
-  logic [63:0] track_word;
+  // A read for the replay walk has priority, so an issue waits while one is presented. An upgrade's issue
+  // leaves the run in place, since the upgrade's map-done walks the whole run again.
   logic [13:0] track_unused;
 
   fbs_ram_256x64 u_trk (
     .clk(clk),
     .scan_en(scan_en),
-    .enable(track_read | issue),
-    .write(issue),
+    .enable(track_read | (issue & !head_upgrade)),
+    .write(issue & !head_upgrade),
     .address(track_read ? track_tag : head[7:0]),
     .write_data({12'd0, issue_port, head[57:52], head[15:8], head[51:16]}),
     .read_data(track_word)
diff -ruN a/rtl/fbs_pkg.sv b/rtl/fbs_pkg.sv
--- a/rtl/fbs_pkg.sv
+++ b/rtl/fbs_pkg.sv
@@ -20,9 +20,12 @@
   // Table entry states
   localparam logic [1:0] STATE_FREE = 2'd0;
   localparam logic [1:0] STATE_IN_FLIGHT = 2'd1;
+  localparam logic [1:0] STATE_UPGRADE = 2'd2;
+  localparam logic [1:0] STATE_HELD = 2'd3;
 
   // Descriptor opcodes
   localparam logic [1:0] OPCODE_MIGRATE = 2'd0;
+  localparam logic [1:0] OPCODE_UPGRADE = 2'd1;
 
   // Table entry, one 64-bit word of a way
   typedef struct packed {
diff -ruN a/rtl/fbs_pt.sv b/rtl/fbs_pt.sv
--- a/rtl/fbs_pt.sv
+++ b/rtl/fbs_pt.sv
@@ -6,7 +6,8 @@
 // buffer. T2 decides from these flags and the youngest pending update, and the update is written to the way
 // from the pending-update register one cycle later. A clear in T2 takes in the sorted entries of its page in
 // T1, T0 and the retry buffer, and a sorted entry that cannot allocate goes to the retry buffer with the
-// unjoined sorted entries behind it.
+// unjoined sorted entries behind it. A write that meets a read-only page in flight marks the page for a write
+// upgrade, and the walk then holds the page instead of replaying it until the upgrade's own map-done.
 module fbs_pt
   import fbs_pkg::*;
 (
@@ -39,6 +40,9 @@
   output logic [ENGINES-1:0] replay_engines,
   output logic release_valid,
   output logic [7:0] release_tag,
+  output logic clear_hold,
+  output logic upgrade_reserve,
+  output logic clear_skip,
 
   // Scheduler state
   input  logic run_valid,
@@ -269,6 +273,7 @@
   logic [WAYS-1:0] t2_view_free;
   logic [WAYS-1:0] t2_p2_cover;
   logic t2_hit_writable;
+  logic [1:0] t2_hit_state;
   logic [ENGINES-1:0] t2_hit_engines;
   logic [7:0] t2_hit_tag;
   logic t2_hit_tag_match;
@@ -350,9 +355,11 @@
   logic [WAYS-1:0] t1_view_free;
   logic [WAYS-1:0] t1_tag_match;
   logic [WAYS-1:0] set_writable;
+  logic [1:0] set_state [WAYS];
   logic [ENGINES-1:0] set_engines [WAYS];
   logic [7:0] set_tag [WAYS];
   logic t1_hit_writable;
+  logic [1:0] t1_hit_state;
   logic [ENGINES-1:0] t1_hit_engines;
   logic [7:0] t1_hit_tag;
 
@@ -365,6 +372,7 @@
 
   always_comb begin
     t1_hit_writable = 1'b0;
+    t1_hit_state = '0;
     t1_hit_engines = '0;
     t1_hit_tag = '0;
     for (int w = 0; w < WAYS; w++) begin
@@ -374,6 +382,7 @@
         t1_same_page_way[w] = t1_p2_same_page;
         t1_tag_match[w] = t1_p2_same_tag;
         set_writable[w] = p2_entry.writable;
+        set_state[w] = p2_entry.state;
         set_engines[w] = p2_entry.engines;
         set_tag[w] = p2_entry.tag;
       end else begin
@@ -381,6 +390,7 @@
         t1_same_page_way[w] = way_entry[w].page_tag == t1_page_tag;
         t1_tag_match[w] = way_entry[w].tag == t1.tag;
         set_writable[w] = way_entry[w].writable;
+        set_state[w] = way_entry[w].state;
         set_engines[w] = way_entry[w].engines;
         set_tag[w] = way_entry[w].tag;
       end
@@ -388,6 +398,7 @@
       t1_match[w] = !t1_stale[w] & t1_live[w] & t1_same_page_way[w];
       t1_free[w] = !t1_stale[w] & !t1_live[w];
       t1_hit_writable = t1_hit_writable | (t1_match[w] & set_writable[w]);
+      t1_hit_state = t1_hit_state | ({2{t1_match[w]}} & set_state[w]);
       t1_hit_engines = t1_hit_engines | ({ENGINES{t1_match[w]}} & set_engines[w]);
       t1_hit_tag = t1_hit_tag | ({8{t1_match[w]}} & set_tag[w]);
     end
@@ -441,6 +452,7 @@
   logic hit;
   logic any_free;
   logic hit_writable;
+  logic [1:0] hit_state;
   logic [ENGINES-1:0] hit_engines;
   logic [7:0] hit_tag;
   logic hit_tag_match;
@@ -478,6 +490,7 @@
   assign allocate_way[3] = free[3] & !(|free[2:0]);
 
   assign hit_writable = (from_p1 & p1_entry.writable) | (from_p2 & p2_entry.writable) | (from_read & t2_hit_writable);
+  assign hit_state = ({2{from_p1}} & p1_entry.state) | ({2{from_p2}} & p2_entry.state) | ({2{from_read}} & t2_hit_state);
   assign hit_engines = ({ENGINES{from_p1}} & p1_entry.engines) | ({ENGINES{from_p2}} & p2_entry.engines)
                      | ({ENGINES{from_read}} & t2_hit_engines);
   assign hit_tag = ({8{from_p1}} & p1_entry.tag) | ({8{from_p2}} & p2_entry.tag) | ({8{from_read}} & t2_hit_tag);
@@ -492,14 +505,18 @@
   logic send_back;
   logic clear_hit;
   logic write;
+  logic needs_slot;
+  logic blocked;
 
   assign clear_decide = t2_valid & t2.clear;
   assign sorted_decide = t2_valid & !t2.clear & !t2_joined;
   assign extend = run_valid & !run_ending & !t2_aligned & (previous_allocate ? t2_follows_previous : t2_follows_run);
   assign room = extend | (tag_ready & slot_ready);
-  assign attach = sorted_decide & hit;
+  assign needs_slot = t2_writable & !hit_writable & (hit_state == STATE_IN_FLIGHT);
+  assign blocked = needs_slot & !slot_ready;
+  assign attach = sorted_decide & hit & !blocked;
   assign allocate = sorted_decide & room & (p1_here ? (!hit_here & free_here) : (!hit_elsewhere & free_elsewhere));
-  assign send_back = sorted_decide & !hit & !(any_free & room);
+  assign send_back = sorted_decide & ((!hit & !(any_free & room)) | (hit & blocked));
   assign clear_hit = clear_decide & hit & hit_tag_match;
   assign write = attach | allocate | clear_hit;
   assign allocate_extend = extend;
@@ -520,7 +537,17 @@
   end
 
   // Next update
-  assign write_entry.state = (init_busy | t2.clear) ? STATE_FREE : STATE_IN_FLIGHT;
+  always_comb begin
+    if (init_busy) begin
+      write_entry.state = STATE_FREE;
+    end else if (t2.clear) begin
+      write_entry.state = clear_hold ? STATE_HELD : STATE_FREE;
+    end else if (hit) begin
+      write_entry.state = needs_slot ? STATE_UPGRADE : hit_state;
+    end else begin
+      write_entry.state = STATE_IN_FLIGHT;
+    end
+  end
   assign write_entry.writable = hit ? hit_writable : t2_writable;
   assign write_entry.page_tag = t2_page_tag;
   assign write_entry.engines = t2.engines | hit_engines;
@@ -533,45 +560,89 @@
   assign way_write = {WAYS{init_busy}} | ({WAYS{p1_valid}} & p1_way);
   assign way_data = init_busy ? '0 : p1_entry;
 
-  // Joins
-  logic join_t1;
-  logic join_t0;
+  // Entries behind a clear
+  // The first slot holds the entry that was sent back. It stays in its place while it waits, so it joins
+  // only as it leaves for T0, and a write that was sent back for want of a slot finds its page free after
+  // the page's clear. A slot's engines join whether the slot leaves for T0 now or stays, so they are taken
+  // from each slot directly rather than through the T0 select.
   logic drain_same_t2;
   logic sorted_same_t2;
-  logic [RETRY_DEPTH-1:0] join_slot;
-  logic [ENGINES-1:0] join_engines;
+  logic t1_behind;
+  logic drain_behind;
+  logic [RETRY_DEPTH-1:0] slot_behind;
+  logic [RETRY_DEPTH-1:0] slot_writable;
+  logic join_write;
 
-  assign join_t1 = clear_decide & t1_valid & !t1.clear & !t1_joined & t1_same_page;
   assign drain_same_t2 = {drain_asid, drain_vpn} == {t2.asid, t2.vpn};
   assign sorted_same_t2 = (!retry_take & drain_same_t2) | (|(retry_leave & retry_same));
-  assign join_t0 = clear_decide & sorted_take & sorted_same_t2;
+  assign t1_behind = t1_valid & !t1.clear & !t1_joined & t1_same_page;
+  assign drain_behind = drain_take & !retry_take & drain_same_t2;
+  assign slot_behind[0] = retry_leave[0] & retry_same[0];
+
+  always_comb begin
+    slot_writable[0] = retry_slot[0].access >= ACCESS_WRITE;
+    for (int i = 1; i < RETRY_DEPTH; i++) begin
+      slot_behind[i] = retry_valid[i] & retry_same[i];
+      slot_writable[i] = retry_slot[i].access >= ACCESS_WRITE;
+    end
+  end
+
+  assign join_write = (t1_behind & t1_writable) | (drain_behind & (drain_access >= ACCESS_WRITE))
+                    | (|(slot_behind & slot_writable));
 
-  // The first slot holds the entry that could not allocate. Its page is not in the table, so no clear can
-  // match it while it waits. A slot's engines join whether the slot leaves for T0 now or stays, so they are
-  // taken from each slot directly rather than through the T0 select.
+  // Hold
+  // A clear holds a page marked for upgrade, a held page once the walk has freed the held page before it,
+  // and a read-only page that a write behind it would join. A held page is rewritten as held, sends no
+  // replay and takes no joins, so the entries behind it see it through the pending update and attach.
+  logic upgrade_cleared;
+  logic join_hold;
+  logic clear_frees;
+
+  assign join_hold = (hit_state == STATE_IN_FLIGHT) & !hit_writable & join_write & slot_ready;
+  assign clear_hold = clear_hit & ((hit_state == STATE_UPGRADE) | ((hit_state == STATE_HELD) & upgrade_cleared) | join_hold);
+  assign clear_frees = clear_hit & !clear_hold;
+  assign upgrade_reserve = (attach & needs_slot) | (clear_hit & join_hold);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      upgrade_cleared <= 1'b0;
+    end else if (clear_decide) begin
+      upgrade_cleared <= !t2.last & (upgrade_cleared | (clear_frees & (hit_state == STATE_HELD)));
+    end
+  end
+
+  // Joins
+  logic join_t1;
+  logic join_t0;
   logic drain_joins;
   logic [RETRY_DEPTH-1:0] slot_joins;
+  logic [RETRY_DEPTH-1:0] join_slot;
+  logic [ENGINES-1:0] join_engines;
 
-  assign drain_joins = clear_decide & drain_take & !retry_take & drain_same_t2;
-  assign slot_joins[0] = clear_decide & retry_leave[0] & retry_same[0];
+  assign join_t1 = clear_frees & t1_behind;
+  assign join_t0 = clear_frees & sorted_take & sorted_same_t2;
+  assign drain_joins = clear_frees & drain_behind;
+  assign slot_joins = {RETRY_DEPTH{clear_frees}} & slot_behind;
 
   always_comb begin
     join_slot[0] = 1'b0;
-    join_engines = ({ENGINES{join_t1}} & t1.engines) | ({ENGINES{drain_joins}} & drain_engines)
-                 | ({ENGINES{slot_joins[0]}} & retry_slot[0].engines);
-    for (int i = 1; i < RETRY_DEPTH; i++) begin
-      join_slot[i] = clear_decide & retry_valid[i] & !retry_leave[i] & retry_same[i];
-      slot_joins[i] = clear_decide & retry_valid[i] & retry_same[i];
+    join_engines = ({ENGINES{join_t1}} & t1.engines) | ({ENGINES{drain_joins}} & drain_engines);
+    for (int i = 0; i < RETRY_DEPTH; i++) begin
       join_engines = join_engines | ({ENGINES{slot_joins[i]}} & retry_slot[i].engines);
     end
+    for (int i = 1; i < RETRY_DEPTH; i++) begin
+      join_slot[i] = slot_joins[i] & !retry_leave[i];
+    end
   end
 
   // Replay and tag release
+  // A clear that holds its page or finds none sends no replay and gives its FIFO place back.
   assign replay_write = clear_decide;
-  assign replay_valid = clear_decide;
+  assign replay_valid = clear_frees;
   assign replay_asid = t2.asid;
   assign replay_vpn = t2.vpn;
   assign replay_engines = ({ENGINES{clear_hit}} & hit_engines) | join_engines;
+  assign clear_skip = clear_decide & !clear_frees;
   assign release_valid = clear_decide & t2.last;
   assign release_tag = t2.tag;
 
@@ -674,6 +745,7 @@
     t2_view_free <= t1_view_free;
     t2_p2_cover <= t1_stale;
     t2_hit_writable <= t1_hit_writable;
+    t2_hit_state <= t1_hit_state;
     t2_hit_engines <= t1_hit_engines;
     t2_hit_tag <= t1_hit_tag;
     t2_hit_tag_match <= |(t1_match & t1_tag_match);
@@ -682,7 +754,7 @@
     t2_follows_run <= t1_follows_run;
     t2_aligned <= t1_aligned;
     t2_writable <= t1_writable;
-    t2_p1_match <= t1_same_page & !(init_busy | t2.clear);
+    t2_p1_match <= t1_same_page & !init_busy & (!t2.clear | clear_hold);
     t2_p1_same_set <= t1_same_set;
     t2_p1_tag_match <= p1_tag_match_next;
     t2_p2_same_page <= t1_p1_same_page;
diff -ruN a/rtl/fbs_rp.sv b/rtl/fbs_rp.sv
--- a/rtl/fbs_rp.sv
+++ b/rtl/fbs_rp.sv
@@ -40,6 +40,7 @@
   output logic [7:0] clear_tag,
   output logic clear_last,
   input  logic clear_accept,
+  input  logic clear_skip,
 
   // Replays from the table
   input  logic replay_write,
@@ -194,8 +195,8 @@
   end
 
   // Replay FIFO
-  // Every clear taken by the table makes one replay, so a clear holds its place from T0 until its replay
-  // leaves the port. The head register drives the port and three more entries wait in a ring behind it.
+  // A clear holds a place from T0 until its replay leaves the port, or until the table decides it without a
+  // replay. The head register drives the port and three more entries wait in a ring behind it.
   // rp_ready comes late in the cycle, so it loads only the head and the ring's counters, and a replay is
   // written to the ring's free place whether or not it goes straight to the head. The ring's data take every
   // clear that the table decides (replay_write), and only its pointers and counts wait for replay_valid, which
@@ -244,11 +245,7 @@
         ring_read <= {ring_read[RING-2:0], ring_read[RING-1]};
       end
       ring_count <= ring_count + 2'(ring_push) - 2'(ring_pop);
-      if (clear_accept & !rp_take) begin
-        reserved <= reserved + 3'd1;
-      end else if (rp_take & !clear_accept) begin
-        reserved <= reserved - 3'd1;
-      end
+      reserved <= reserved + 3'(clear_accept) - 3'(rp_take) - 3'(clear_skip);
       count_replay <= rp_take;
     end
   end
