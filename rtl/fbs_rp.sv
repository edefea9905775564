// Replay unit
//
// A map-done is registered at the port and checked against the issued record. A kept tag reads its run from
// the tracker, either at once or from the four-entry tag queue, and the walk sends one clear per page to the
// table. A clear is offered only with a place in the replay FIFO kept for it, and the FIFO's head register
// drives the replay port.
module fbs_rp
  import fbs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic ports_open,

  // Map-done port
  input  logic md_valid,
  input  logic [7:0] md_tag,
  output logic md_ready,

  // Replay port
  output logic rp_valid,
  output logic [7:0] rp_asid,
  output logic [35:0] rp_vpn,
  output logic [ENGINES-1:0] rp_engines,
  input  logic rp_ready,

  // Issued check and tracker
  output logic check_valid,
  output logic [7:0] check_tag,
  input  logic check_issued,
  output logic track_read,
  output logic [7:0] track_tag,
  input  logic [7:0] track_asid,
  input  logic [35:0] track_first_vpn,
  input  logic [5:0] track_pages,

  // Clears to the table
  output logic clear_request,
  output logic [7:0] clear_asid,
  output logic [35:0] clear_vpn,
  output logic [7:0] clear_tag,
  output logic clear_last,
  input  logic clear_accept,

  // Replays from the table
  input  logic replay_write,
  input  logic replay_valid,
  input  logic [7:0] replay_asid,
  input  logic [35:0] replay_vpn,
  input  logic [ENGINES-1:0] replay_engines,

  output logic count_replay,
  output logic count_drop
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_FIRST,
    WALK_NEXT
  } walk_state_t;

  typedef struct packed {
    logic [7:0] asid;
    logic [35:0] vpn;
    logic [ENGINES-1:0] engines;
  } replay_t;

  // Map-done register
  logic md_ready_flop;
  logic md_take;
  logic md_held;
  logic [7:0] md_held_tag;

  assign md_ready = md_ready_flop & ports_open;
  assign md_take = md_valid & md_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      md_held <= 1'b0;
    end else begin
      md_held <= md_take;
    end
  end

  always_ff @(posedge clk) begin
    if (md_take) begin
      md_held_tag <= md_tag;
    end
  end

  assign check_valid = md_held;
  assign check_tag = md_held_tag;

  // Tag queue
  logic [7:0] tag_queue [TAG_QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic kept;
  logic start;
  logic from_queue;
  logic push;
  logic pop;
  walk_state_t walk_state;

  // The tracker is read for a held map-done before its check is known, so that the issue side is not held
  // up by the check. Only a kept tag starts the walk. md_ready counts a held map-done as queued until its
  // check is done, which keeps the check out of the path to md_ready.
  assign kept = md_held & check_issued;
  assign from_queue = queue_count != 3'd0;
  assign start = (walk_state == WALK_IDLE) & (from_queue | md_held);
  assign track_read = start;
  assign track_tag = from_queue ? tag_queue[queue_head] : md_held_tag;
  assign pop = start & from_queue;
  assign push = kept & !(start & !from_queue);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      md_ready_flop <= 1'b0;
      count_drop <= 1'b0;
    end else begin
      queue_head <= queue_head + 2'(pop);
      queue_tail <= queue_tail + 2'(push);
      queue_count <= queue_count + 3'(push) - 3'(pop);
      md_ready_flop <= (queue_count + 3'(md_held) - 3'(pop) + 3'(md_take)) < 3'(TAG_QUEUE_DEPTH);
      count_drop <= md_held & !check_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tag_queue[queue_tail] <= md_held_tag;
    end
  end

  // Walk
  // In its first cycle the walk offers the clear straight from the tracker's read data, and the run is
  // copied to flops at the end of that cycle whether or not the clear was taken.
  logic [7:0] walk_tag;
  logic [7:0] walk_asid;
  logic [35:0] walk_vpn;
  logic [5:0] walk_left;
  logic [5:0] clear_left;
  logic [2:0] reserved;

  always_comb begin
    if (walk_state == WALK_FIRST) begin
      clear_asid = track_asid;
      clear_vpn = track_first_vpn;
      clear_left = track_pages;
    end else begin
      clear_asid = walk_asid;
      clear_vpn = walk_vpn;
      clear_left = walk_left;
    end
  end

  assign clear_tag = walk_tag;
  assign clear_last = clear_left == 6'd1;
  assign clear_request = (walk_state != WALK_IDLE) & (reserved < 3'(REPLAY_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (start & (from_queue | kept)) begin
            walk_state <= WALK_FIRST;
          end
        end
        default: begin
          if (clear_accept & clear_last) begin
            walk_state <= WALK_IDLE;
          end else begin
            walk_state <= WALK_NEXT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_tag <= track_tag;
    end
    if (walk_state != WALK_IDLE) begin
      walk_asid <= clear_asid;
      walk_vpn <= clear_accept ? clear_vpn + 36'd1 : clear_vpn;
      walk_left <= clear_accept ? clear_left - 6'd1 : clear_left;
    end
  end

  // Replay FIFO
  // Every clear taken by the table makes one replay, so a clear holds its place from T0 until its replay
  // leaves the port. The head register drives the port and three more entries wait in a ring behind it.
  // rp_ready comes late in the cycle, so it loads only the head and the ring's counters, and a replay is
  // written to the ring's free place whether or not it goes straight to the head. The ring's data take every
  // clear that the table decides (replay_write), and only its pointers and counts wait for replay_valid, which
  // can come late in the cycle.
  localparam int RING = REPLAY_DEPTH - 1;

  replay_t head;
  logic head_valid;
  replay_t ring [RING];
  logic [RING-1:0] ring_write;
  logic [RING-1:0] ring_read;
  logic [1:0] ring_count;
  replay_t ring_head;
  replay_t replay_entry;
  logic rp_take;
  logic head_free;
  logic ring_pop;
  logic head_push;
  logic ring_push;

  assign replay_entry = {replay_asid, replay_vpn, replay_engines};
  assign rp_valid = head_valid & ports_open;
  assign rp_take = rp_valid & rp_ready;
  assign rp_asid = head.asid;
  assign rp_vpn = head.vpn;
  assign rp_engines = head.engines;
  assign head_free = !head_valid | rp_take;
  assign ring_pop = head_free & (ring_count != 2'd0);
  assign head_push = replay_valid & head_free & (ring_count == 2'd0);
  assign ring_push = replay_valid & !head_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      ring_write <= RING'(1);
      ring_read <= RING'(1);
      ring_count <= '0;
      reserved <= '0;
      count_replay <= 1'b0;
    end else begin
      head_valid <= ring_pop | head_push | (head_valid & !rp_take);
      if (ring_push) begin
        ring_write <= {ring_write[RING-2:0], ring_write[RING-1]};
      end
      if (ring_pop) begin
        ring_read <= {ring_read[RING-2:0], ring_read[RING-1]};
      end
      ring_count <= ring_count + 2'(ring_push) - 2'(ring_pop);
      if (clear_accept & !rp_take) begin
        reserved <= reserved + 3'd1;
      end else if (rp_take & !clear_accept) begin
        reserved <= reserved - 3'd1;
      end
      count_replay <= rp_take;
    end
  end

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING; i++) begin
      if (ring_read[i]) begin
        ring_head = ring_head | ring[i];
      end
    end
  end

  // With four places kept for replays, the ring's write place is free whenever a clear is decided.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!replay_valid || replay_write);
      assert (!(replay_write && ring_count == 2'(RING)));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RING; i++) begin
      if (replay_write & ring_write[i]) begin
        ring[i] <= replay_entry;
      end
    end
    if (head_free) begin
      head <= (ring_count != 2'd0) ? ring_head : replay_entry;
    end
  end

endmodule
