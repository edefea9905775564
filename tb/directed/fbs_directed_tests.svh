// Directed runs of the fault batcher testbench beyond its locked runs, one task per case
//
// The bench's own files stay as locked; fbs_tb.patch adds this file and the run test=directed to a copy of
// the bench in the build folder (make bench-directed). Each case here uses only the bench's drivers, model
// and checks.

  // A batch of three entries waits in the retry buffer: the first on a full set, then the page after it,
  // then the batch's last entry, on the second page of a two-page run still in flight. The walk of that
  // run clears its first page, which frees a way of the full set and wakes the buffer, and clears its
  // second page in the next cycle, when the first slot leaves for T0. The last entry joins that clear, and
  // its end of batch passes to the middle entry alone, which stays: the leaving entry's run goes on, and
  // the two pages form one run of two pages that ends the batch.
  task automatic batch_end_passes_over_leaving_entry();
    string what = "end of batch passed while the first slot leaves";
    bit [7:0] asid = 8'h0C;
    bit [35:0] base = 36'h27000;
    bit [35:0] first = base + 36'h40;
    bit [35:0] pair = base + 36'h240;
    bit [7:0] fill_tags[3];
    bit [7:0] pair_tag;
    desc_s got;
    int pair_batch;
    longint m;

    apb_write(REG_XFER_CODE, 3);
    apb_write(REG_BATCH_TIMEOUT, 0);
    wait_config();
    check_batch = 0;

    // Three one-page runs and the first page of a two-page run fill the set of the first entry
    for (int j = 0; j < 3; j++)
      single_desc(asid, base + 36'(128 * (j + 1) + 'h40), 4'(j), 0, fill_tags[j], what);
    apb_write(REG_BATCH_TIMEOUT, 8);
    wait_config();
    void'(push_fault(0, asid, pair, 4'd3, 2'd1));
    void'(push_fault(0, asid, pair + 1, 4'd4, 2'd1));
    expect_desc(run_desc(asid, pair, 2, 16'h0018, 2'd1, 1, 0), got, what);
    pair_tag = got.tag;
    pair_batch = got.batch;
    wait_quiet(30, 2000, what);

    // The batch's three entries are sent back together and wait
    void'(push_fault(0, asid, first, 4'd5, 2'd1));
    void'(push_fault(0, asid, first + 1, 4'd6, 2'd1));
    void'(push_fault(0, asid, pair + 1, 4'd7, 2'd1));
    expect_no_desc(60, what);

    // The walk's two clears: the second page's replay carries the joined engine
    m = core_edge + 6;
    schedule_md(pair_tag, m);
    expect_replay(asid, pair, 16'h0008, m + 5, what);
    expect_replay(asid, pair + 1, 16'h0090, m + 6, what);
    expect_desc(run_desc(asid, first, 2, 16'h0060, 2'd1, 1, 0), got, what);
    if (got.batch != 14'(pair_batch + 1))
      fail($sformatf("%s: batch %0d after batch %0d", what, got.batch, pair_batch));
    expect_no_desc(40, what);
    check_batch = 1;

    for (int t = 0; t < TAGS; t++)
      if (model.tag_state[t] == 1)
        schedule_md(8'(t), core_edge + 10 + t);
    wait_drained(3000, what);
  endtask

  task automatic test_directed();
    configure(0, 64, 64, 1);
    auto_credit = 1;
    credit_delay_min = 2;
    credit_delay_max = 10;
    batch_end_passes_over_leaving_entry();
    check_counters_exact("directed");
  endtask
