// Unit bench of the register unit's clock-domain crossings, run with the late synchronizer model
`timescale 1ns/1ps

module fbs_cfg_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real APB_PERIOD = 10.0;
  localparam int MIN_EVENTS = 64;
  localparam int FRESH_CYCLES = 16;
  localparam int HISTORY_CYCLES = 64;
  localparam int PHASE_CYCLES = 53;
  localparam int PRINT_LIMIT = 40;
  localparam int INIT_CYCLES = 128;

  // The load flop sees the request through two synchronizer flops, so it loads more than two
  // apb_clk periods after the core launches a snapshot, and nothing may change it in between
  localparam int STABLE_BEFORE = 2;
  localparam int STABLE_AFTER = 1;

  localparam logic [9:0] WORD_CTRL = 10'd0;
  localparam logic [9:0] WORD_STATUS = 10'd1;
  localparam logic [9:0] WORD_FAULTS = 10'd8;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst = 1'b1;
  logic apb_rst = 1'b1;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = {WORD_STATUS, 2'b00};
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_ready;
  logic        core_enabled;
  logic        init_busy;
  logic [3:0]  pulse = '0;

  logic [2:0]  cfg_xfer_code;
  logic [15:0] cfg_timeout;
  logic [31:0] cfg_credits;
  logic        cfg_enable;

  fbs_cfg dut (
    .clk             (core_clk),
    .reset           (core_rst),
    .apb_clk         (apb_clk),
    .apb_reset       (apb_rst),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .core_ready      (core_ready),
    .core_enabled    (core_enabled),
    .count_fault     (pulse[0]),
    .count_descriptor(pulse[1]),
    .count_replay    (pulse[2]),
    .count_drop      (pulse[3]),
    .cfg_xfer_code   (cfg_xfer_code),
    .cfg_timeout     (cfg_timeout),
    .cfg_credits     (cfg_credits),
    .cfg_enable      (cfg_enable)
  );

  int unsigned seed = 1;
  int events = 96;
  bit verbose = 1'b0;

  int errors_snapshot = 0;
  int errors_status = 0;
  int errors_status_release = 0;
  int errors_counter = 0;
  int errors_bench = 0;

  int core_resets = 0;
  int core_resets_enabled = 0;
  int apb_resets = 0;
  int loads = 0;
  int status_samples = 0;
  int status_reads = 0;
  int counter_reads = 0;
  int arrivals_checked = 0;
  int arrivals_skipped = 0;
  bit core_done = 1'b0;
  bit apb_done = 1'b0;
  bit checking = 1'b0;

  function automatic void report(input string tag, input string message);
    int count;

    case (tag)
      "snapshot": count = ++errors_snapshot;
      "status":   count = ++errors_status;
      "counter":  count = ++errors_counter;
      default:    count = ++errors_bench;
    endcase
    if (count <= PRINT_LIMIT) begin
      $display("BENCH ERROR [%s] t=%0.3f ns: %s", tag, $realtime, message);
    end
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    verbose = $test$plusargs("verbose");
  end

  // Clocks
  // apb_clk starts at an odd offset to core_clk, and every PHASE_CYCLES cycles one low phase is
  // stretched to move its rising edge to the next of ten phases, none within 70 ps of a core edge
  real apb_phases [10] = '{0.07, 0.19, 0.31, 0.43, 0.55, 0.69, 0.81, 0.93, 1.05, 1.17};
  int apb_phase;
  longint apb_cycle = 0;
  realtime apb_edges [128];

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    real step;

    apb_phase = seed % 10;
    #(CORE_PERIOD / 2 + 2 * CORE_PERIOD + apb_phases[apb_phase]);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2);
      if (apb_cycle % PHASE_CYCLES == 0) begin
        step = apb_phases[(apb_phase + 3) % 10] - apb_phases[apb_phase];
        if (step < 0.0) begin
          step += CORE_PERIOD;
        end
        apb_phase = (apb_phase + 3) % 10;
        #(step);
      end
    end
  end

  function automatic realtime edge_time(input longint cycle);
    return cycle < 0 ? 0.0 : apb_edges[cycle % 128];
  endfunction

  // Register side's view of its own reset at each edge
  bit apb_rst_seen = 1'b1;
  bit apb_rst_before = 1'b1;

  always @(posedge apb_clk) begin
    apb_cycle++;
    apb_edges[apb_cycle % 128] = $realtime;
    apb_rst_before = apb_rst_seen;
    apb_rst_seen = apb_rst;
  end

  // Core: counter pulses in every cycle, the initialization after a reset and the enable
  int init_left;
  int enable_wait;
  realtime core_rst_last = 0.0;

  always @(posedge core_clk) begin
    pulse <= {($urandom % 8) == 0, ($urandom % 3) == 0, 1'($urandom % 2), 1'b1};
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_rst_last = $realtime;
      init_busy <= 1'b1;
      init_left <= INIT_CYCLES;
      core_enabled <= 1'b0;
      enable_wait <= 0;
    end else begin
      if (init_busy) begin
        init_left <= init_left - 1;
        if (init_left <= 1) begin
          init_busy <= 1'b0;
        end
      end
      if (enable_wait == 1) begin
        core_enabled <= 1'b1;
        enable_wait <= 0;
      end else if (enable_wait > 1) begin
        enable_wait <= enable_wait - 1;
      end else if (cfg_enable && !core_enabled) begin
        enable_wait <= $urandom_range(1, 3);
      end
    end
  end

  assign core_ready = !core_rst && !init_busy;

  // Counter history
  typedef struct {
    realtime start;
    logic [31:0] value;
  } held_t;

  logic [31:0] model [4];
  held_t history [4][$];

  always @(posedge core_clk) begin
    logic [31:0] next;

    for (int i = 0; i < 4; i++) begin
      next = core_rst ? 32'd0 : model[i] + 32'(pulse[i]);
      if (history[i].size() == 0 || next !== model[i]) begin
        model[i] = next;
        history[i].push_back('{$realtime, next});
      end
      while (history[i].size() > 2 && history[i][1].start < $realtime - HISTORY_CYCLES * APB_PERIOD) begin
        void'(history[i].pop_front());
      end
    end
  end

  // Latest time, up to t, at which counter i held value, or -1 if not in the kept history

  function automatic string held_text(input realtime held);
    return held < 0.0 ? $sformatf("not held in the last %0d apb_clk cycles", HISTORY_CYCLES)
                      : $sformatf("last held at %0.3f ns", held);
  endfunction

  function automatic realtime held_until(input int i, input logic [31:0] value, input realtime t);
    realtime finish;

    for (int q = history[i].size() - 1; q >= 0; q--) begin
      finish = (q == history[i].size() - 1) ? $realtime : history[i][q + 1].start;
      if (history[i][q].start <= t && history[i][q].value === value) begin
        return finish < t ? finish : t;
      end
    end
    return -1.0;
  endfunction

  // Core's status pair, {enabled, ready}, as driven
  typedef struct {
    realtime start;
    logic [1:0] pair;
  } pair_t;

  pair_t core_pairs [$];

  always @(core_ready or core_enabled) begin
    logic [1:0] pair;

    pair = {core_enabled, core_ready};
    if (core_pairs.size() > 0 && core_pairs[$].start == $realtime) begin
      core_pairs[$].pair = pair;
      if (core_pairs.size() > 1 && core_pairs[$ - 1].pair === pair) begin
        void'(core_pairs.pop_back());
      end
    end else if (core_pairs.size() == 0 || core_pairs[$].pair !== pair) begin
      core_pairs.push_back('{$realtime, pair});
    end
  end

  function automatic string pair_text(input logic [1:0] pair);
    return $sformatf("(CORE_READY %b, ENABLED %b)", pair[0], pair[1]);
  endfunction

  function automatic string pairs_since(input int from);
    string text;

    text = "";
    for (int q = from; q < core_pairs.size() && q < from + 4; q++) begin
      text = {text, $sformatf(" %0.3f:%b%b", core_pairs[q].start, core_pairs[q].pair[0], core_pairs[q].pair[1])};
    end
    return text;
  endfunction

  // A pair seen at time t must be one that the core held at or after the previous match, and no
  // earlier than STATUS_FOLLOW apb_clk periods before the previous observation. After a register
  // reset the pair may read its reset value 00 until it first shows another.
  localparam int STATUS_FOLLOW = 4;

  typedef struct {
    int pointer;
    realtime last;
    bit after_reset;
  } observer_t;

  observer_t mux_observer = '{0, 0.0, 1'b1};
  observer_t port_observer = '{0, 0.0, 1'b1};
  realtime register_release = 0.0;

  function automatic void check_pair(input logic [1:0] seen, input realtime t, inout observer_t observer,
                                     input int lag, input string where);
    realtime earliest;
    realtime finish;
    bit near_release;

    earliest = observer.last - (STATUS_FOLLOW + lag) * APB_PERIOD;
    observer.last = t;
    if (observer.after_reset && seen === 2'b00) begin
      return;
    end
    for (int q = observer.pointer; q < core_pairs.size() && core_pairs[q].start <= t; q++) begin
      finish = q + 1 < core_pairs.size() ? core_pairs[q + 1].start : $realtime;
      if (core_pairs[q].pair === seen && finish >= earliest) begin
        observer.pointer = q;
        observer.after_reset = 1'b0;
        return;
      end
    end
    near_release = register_release > 0.0 && t - register_release <= (STATUS_FOLLOW + lag) * APB_PERIOD;
    errors_status_release += near_release;
    report("status", $sformatf("%s read %s, which the core did not hold between %0.3f ns and %0.3f ns in order (core pairs from %0.3f ns, ready and enabled:%s)%s",
                               where, pair_text(seen), earliest, t, core_pairs[observer.pointer].start,
                               pairs_since(observer.pointer),
                               near_release ? $sformatf(", %0.3f ns after the register release at %0.3f ns", t - register_release, register_release) : ""));
    observer.after_reset = 1'b0;
  endfunction

  function automatic int pair_index(input realtime t);
    int index;

    index = 0;
    for (int q = 0; q < core_pairs.size() && core_pairs[q].start <= t; q++) begin
      index = q;
    end
    return index;
  endfunction

  // Snapshot changes
  realtime snapshot_changes [$];

  always @(dut.count_snapshot[0] or dut.count_snapshot[1] or dut.count_snapshot[2] or dut.count_snapshot[3]) begin
    snapshot_changes.push_back($realtime);
    while (snapshot_changes.size() > 64) begin
      void'(snapshot_changes.pop_front());
    end
  end

  logic [31:0] snapshot_at_edge [4];

  always @(posedge apb_clk) begin
    snapshot_at_edge = dut.count_snapshot;
  end

  // Register side, sampled in the middle of each apb_clk cycle
  event copy_loaded;
  logic [31:0] copy_last [4];
  realtime pending_loads [$];
  logic [31:0] copy_value [4];
  realtime copy_end [4];
  bit copy_current [4];
  bit copy_stale_reported [4];

  longint release_cycle = -1;
  bit arrival_pending = 1'b0;
  bit arrived = 1'b1;

  always @(negedge apb_clk) begin
    realtime now;
    realtime bound;
    bit changed;
    logic [31:0] read_value;

    now = edge_time(apb_cycle);
    read_value = dut.read_value;

    // Register reset: the status check restarts, and a copy must arrive
    if (apb_rst_seen) begin
      mux_observer.after_reset = 1'b1;
      port_observer.after_reset = 1'b1;
    end
    if (apb_rst_before && !apb_rst_seen) begin
      mux_observer.pointer = pair_index(now - 2 * CORE_PERIOD);
      mux_observer.last = now;
      port_observer.pointer = mux_observer.pointer;
      port_observer.last = now;
      register_release = now;
      if (checking) begin
        release_cycle = apb_cycle;
        arrival_pending = 1'b1;
        arrived = 1'b0;
      end
    end

    // Loads of the copy: equal to the snapshot and clear of its changes
    changed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      changed |= dut.count_copy[i] !== copy_last[i];
    end
    if (checking && !apb_rst_seen && changed) begin
      loads++;
      for (int i = 0; i < 4; i++) begin
        if (dut.count_copy[i] !== snapshot_at_edge[i]) begin
          report("snapshot", $sformatf("load at %0.3f ns took count_copy[%0d] = 0x%h while count_snapshot[%0d] was 0x%h",
                                       now, i, dut.count_copy[i], i, snapshot_at_edge[i]));
        end
      end
      pending_loads.push_back(now);
      ->copy_loaded;
    end
    if (changed && !apb_rst_seen) begin
      arrived = 1'b1;
    end
    copy_last = dut.count_copy;

    while (pending_loads.size() > 0 && pending_loads[0] + STABLE_AFTER * APB_PERIOD < $realtime) begin
      foreach (snapshot_changes[c]) begin
        if (snapshot_changes[c] > pending_loads[0] - STABLE_BEFORE * APB_PERIOD &&
            snapshot_changes[c] < pending_loads[0] + STABLE_AFTER * APB_PERIOD) begin
          report("snapshot", $sformatf("count_snapshot changed at %0.3f ns, %0.3f ns from the load of count_copy at %0.3f ns (window -%0d/+%0d apb_clk periods)",
                                       snapshot_changes[c], snapshot_changes[c] - pending_loads[0], pending_loads[0],
                                       STABLE_BEFORE, STABLE_AFTER));
        end
      end
      void'(pending_loads.pop_front());
    end

    // Status pair at the read mux
    if (checking && !apb_rst_seen && paddr[11:2] == WORD_STATUS) begin
      status_samples++;
      check_pair(read_value[1:0], now, mux_observer, 0, "read mux");
    end

    // Copies as a read completing two edges later would return them
    if (checking && !apb_rst_seen) begin
      bound = edge_time(apb_cycle + 2 - FRESH_CYCLES);
      for (int i = 0; i < 4; i++) begin
        if (dut.count_copy[i] !== copy_value[i]) begin
          copy_value[i] = dut.count_copy[i];
          copy_stale_reported[i] = 1'b0;
          copy_current[i] = 1'b1;
        end
        if (copy_current[i]) begin
          copy_end[i] = held_until(i, copy_value[i], $realtime);
          copy_current[i] = copy_end[i] == $realtime;
        end
        if (copy_value[i] != 0 && copy_end[i] < bound && !copy_stale_reported[i]) begin
          copy_stale_reported[i] = 1'b1;
          report("counter", $sformatf("count_copy[%0d] = 0x%h at %0.3f ns, %s, before the bound %0.3f ns of a read completing at %0.3f ns",
                                      i, copy_value[i], now, held_text(copy_end[i]), bound, edge_time(apb_cycle) + 2 * APB_PERIOD));
        end
      end
    end

    if (arrival_pending && apb_cycle == release_cycle + FRESH_CYCLES) begin
      arrival_pending = 1'b0;
      if (core_rst_last >= edge_time(release_cycle - FRESH_CYCLES)) begin
        arrivals_skipped++;
      end else begin
        arrivals_checked++;
        if (!arrived) begin
          report("counter", $sformatf("no counter copy arrived within %0d apb_clk cycles of the register release at %0.3f ns",
                                      FRESH_CYCLES, edge_time(release_cycle)));
        end
      end
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [9:0] word, input logic [31:0] data_in,
                            output logic [31:0] data_out, output realtime finish);
    int waited;

    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= {word, 2'b00};
    pwdata <= data_in;
    @(posedge apb_clk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (!pready && waited < 8);
    if (!pready) begin
      report("bench", $sformatf("no apb_pready within 8 cycles of an access to word %0d", word));
    end
    data_out = prdata;
    finish = $realtime;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= {WORD_STATUS, 2'b00};
  endtask

  longint enable_written = -100;

  task automatic transfer();
    int choice;
    logic [9:0] word;
    logic [31:0] data;
    logic [31:0] ignored;
    realtime finish;
    realtime bound;
    realtime held;
    int i;

    choice = $urandom_range(0, 9);
    word = choice < 4 ? WORD_STATUS : WORD_FAULTS + 10'(choice % 4);
    apb_access(1'b0, word, '0, data, finish);
    if (word == WORD_STATUS) begin
      status_reads++;
      check_pair(data[1:0], finish, port_observer, 1, "STATUS");
      if (data[2:0] == 3'b001 && apb_cycle - enable_written > 16) begin
        apb_access(1'b1, WORD_CTRL, 32'd1, ignored, finish);
        enable_written = apb_cycle;
      end
    end else begin
      counter_reads++;
      i = int'(word - WORD_FAULTS);
      bound = edge_time(apb_cycle - FRESH_CYCLES);
      if (data != 0 && !arrived) begin
        report("counter", $sformatf("counter %0d read 0x%h before the first copy after the register release at %0.3f ns",
                                    i, data, edge_time(release_cycle)));
      end else if (data != 0) begin
        held = held_until(i, data, finish);
        if (held < bound) begin
          report("counter", $sformatf("counter %0d read 0x%h at %0.3f ns, %s, before the bound %0.3f ns (counter now 0x%h)",
                                      i, data, finish, held_text(held), bound, model[i]));
        end
      end
    end
    repeat ($urandom_range(0, 2)) @(posedge apb_clk);
  endtask

  task automatic wait_load(input int limit);
    fork
      @(copy_loaded);
      repeat (limit) @(posedge apb_clk);
    join_any
    disable fork;
  endtask

  // Register resets, each some edges after a load of the copy
  task automatic apb_reset_event(input int index);
    wait_load(40);
    repeat (1 + index % 10) @(posedge apb_clk);
    apb_rst <= 1'b1;
    apb_resets++;
    if (verbose) $display("BENCH NOTE register reset from %0.3f ns", $realtime);
    repeat (index % 2 == 0 ? $urandom_range(1, 4) : $urandom_range(18, 64)) @(posedge apb_clk);
    apb_rst <= 1'b0;
    if (verbose) $display("BENCH NOTE register reset to %0.3f ns", $realtime);
  endtask

  initial begin : master
    longint next_event;
    int index;

    repeat (8) @(posedge apb_clk);
    apb_rst <= 1'b0;
    @(posedge apb_clk);
    checking = 1'b1;
    next_event = apb_cycle + $urandom_range(30, 120);
    index = 0;
    while (!(core_done && apb_done)) begin
      if (!apb_done && apb_cycle >= next_event) begin
        apb_reset_event(index);
        index++;
        apb_done = index >= events;
        next_event = apb_cycle + $urandom_range(30, 120);
      end else begin
        transfer();
      end
    end
    repeat (40) transfer();
    finish_run();
  end

  // Core resets on an enabled core, each a swept number of core cycles after a load of the copy
  initial begin : core_resets_process
    int offset;
    int waited;

    repeat (6) @(posedge core_clk);
    core_rst <= 1'b0;
    for (int index = 0; index < events; index++) begin
      waited = 0;
      while (!core_enabled && waited < 4000 * 8) begin
        @(posedge core_clk);
        waited++;
      end
      if (!core_enabled) begin
        report("bench", "the core was not enabled within 4000 apb_clk cycles");
        break;
      end
      repeat ($urandom_range(24, 96) * 8) @(posedge core_clk);
      wait_load(40);
      offset = (index * 37) % 64;
      repeat (1 + offset) @(posedge core_clk);
      core_rst <= 1'b1;
      core_resets++;
      core_resets_enabled += core_enabled;
      if (verbose) $display("BENCH NOTE core reset from %0.3f ns, %0d core cycles after a load", $realtime, 1 + offset);
      repeat (index % 2 == 0 ? $urandom_range(3, 40) : $urandom_range(130, 480)) @(posedge core_clk);
      core_rst <= 1'b0;
      if (verbose) $display("BENCH NOTE core reset to %0.3f ns", $realtime);
    end
    core_done = 1'b1;
  end

  // Watchdog
  initial begin
    #(2ms);
    report("bench", "the run did not end within 2 ms");
    finish_run();
  end

  function automatic void finish_run();
    bit pass;

    if (core_resets < MIN_EVENTS || core_resets_enabled < MIN_EVENTS || apb_resets < MIN_EVENTS) begin
      report("bench", $sformatf("too few resets: %0d core (%0d enabled), %0d register, at least %0d of each wanted",
                                core_resets, core_resets_enabled, apb_resets, MIN_EVENTS));
    end
    if (loads == 0 || status_samples == 0 || counter_reads == 0 || arrivals_checked == 0) begin
      report("bench", "a check saw nothing to check");
    end
    $display("BENCH INFO seed %0d, apb_clk phase steps every %0d cycles, %0d apb_clk cycles", seed, PHASE_CYCLES, apb_cycle);
    $display("BENCH INFO core resets %0d (%0d on an enabled core), register resets %0d", core_resets, core_resets_enabled, apb_resets);
    $display("BENCH INFO copy loads %0d, status samples %0d, STATUS reads %0d, counter reads %0d, arrivals checked %0d, skipped %0d",
             loads, status_samples, status_reads, counter_reads, arrivals_checked, arrivals_skipped);
    $display("BENCH INFO errors: snapshot %0d, status %0d (%0d of them just after a register release), counter %0d, bench %0d",
             errors_snapshot, errors_status, errors_status_release, errors_counter, errors_bench);
    pass = errors_snapshot == 0 && errors_status == 0 && errors_counter == 0 && errors_bench == 0;
    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
