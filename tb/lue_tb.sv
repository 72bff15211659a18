// Self-checking top-level testbench of lue_top
module lue_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lue_field_pkg::*;
  import lue_tb_pkg::*;

  logic clk = 0;
  logic clk_ring = 0;
  logic rst_n = 0;
  logic rst_ring_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [55:0] scan_in = 0;
  logic [55:0] scan_out;

  logic in_valid;
  logic in_ready;
  logic in_cmd;
  logic [255:0] in_data;
  logic out_valid;
  logic [3:0] out_kind;
  logic [31:0] out_tag;
  logic [255:0] out_data;
  logic chal_valid;
  logic [127:0] chal_data;

  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_done;
  logic [3:0] ring_in_hop;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_done;
  logic [3:0] ring_out_hop;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;

  lue_top dut (
    .clk(clk),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_cmd(in_cmd),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_tag(out_tag),
    .out_data(out_data),
    .chal_valid(chal_valid),
    .chal_data(chal_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  lue_ingress_driver ingress (
    .clk(clk),
    .in_ready(in_ready),
    .in_valid(in_valid),
    .in_cmd(in_cmd),
    .in_data(in_data)
  );

  lue_commit_engine engine (
    .clk(clk),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_tag(out_tag),
    .chal_valid(chal_valid),
    .chal_data(chal_data)
  );

  lue_ring_driver ring (
    .clk_ring(clk_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_data(ring_out_data)
  );

  lue_core_monitor core_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_cmd(in_cmd),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_tag(out_tag),
    .out_data(out_data),
    .chal_valid(chal_valid),
    .chal_data(chal_data)
  );

  lue_ring_monitor ring_monitor (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  lue_case_checker case_checker (
    .clk(clk),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_tag(out_tag),
    .out_data(out_data)
  );

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.901;
  real clk_low_ns;
  real clk_high_ns;
  longint watchdog_cycles = 40000;

  // Clocks
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.901;
    core_period_ns = period_ns;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_low_ns = (period_ps / 2) / 1000.0;
    clk_high_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift across clk
  initial begin
    #3.737;
    forever begin
      #(ring_period_ns / 2) clk_ring = 1;
      #(ring_period_ns / 2) clk_ring = 0;
    end
  end

  // Watchdog
  initial begin
    #1;
    while (core_cycle < watchdog_cycles) #(1000.0 * period_ns);
    fail($sformatf("watchdog: test %s still running at cycle %0d, %0d operations done, %s", test_name,
                   core_cycle, operations_done, core_state_text));
    $fatal(1, "BENCH FAIL watchdog");
  end

  // Reference table, one value a row
  base_t table_value[4096];

  task automatic make_table();
    foreach (table_value[row]) table_value[row] = rand_base();
  endtask

  function automatic int table_row(int batch, int value);
    return 8 * (64 * (batch / 8) + value) + batch % 8;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // Waits until every queued beat is taken and the operation has completed
  task automatic wait_idle();
    ingress.drain();
    cycles(2);
    #0.1;
    while (!core_idle) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic wait_cleared();
    while (core_in_reset || core_clearing) begin
      @(posedge clk);
      #0.1;
    end
    note($sformatf("clearing took %0d cycles", clearing_cycles_last));
  endtask

  task automatic wait_ready();
    while (core_in_reset || !core_idle) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // Core reset, asserted and released off the clock edge
  task automatic core_reset(int length, real offset = 0.3);
    @(posedge clk);
    #(offset * period_ns);
    rst_n = 0;
    ingress.flush();
    repeat (length) @(posedge clk);
    #(offset * period_ns);
    rst_n = 1;
  endtask

  task automatic core_reset_start(real offset = 0.3);
    @(posedge clk);
    #(offset * period_ns);
    rst_n = 0;
    ingress.flush();
  endtask

  task automatic core_reset_end(real offset = 0.3);
    @(posedge clk);
    #(offset * period_ns);
    rst_n = 1;
  endtask

  // Ring reset, asserted and released in the middle of a ring cycle
  task automatic ring_reset(int length);
    @(negedge clk_ring);
    rst_ring_n = 0;
    repeat (length) @(negedge clk_ring);
    rst_ring_n = 1;
  endtask

  // Operations
  task automatic send_count(int k, bit [31:0] slots[$], int pause_percent = 0, int pause_max = 4);
    ingress.push_command(count_command(k, slots.size() / 8));
    for (int beat = 0; beat < slots.size() / 8; beat++) begin
      bit [255:0] data;
      for (int slot = 0; slot < 8; slot++) data[32 * slot +: 32] = slots[8 * beat + slot];
      ingress.push_data(data, (rand_range(1, 100) <= pause_percent) ? rand_range(1, pause_max) : 0);
    end
  endtask

  // Pauses for the next inversion: before each batch, and beat offsets from its first beat
  int plan_gap[$];
  int plan_offsets[$];

  // Values in batch order, paced by the plan, which is then cleared
  task automatic send_values(bit [31:0] values[$]);
    for (int batch = 0; batch < values.size() / 64; batch++)
      for (int beat = 0; beat < 8; beat++) begin
        bit [255:0] data;
        int gap;
        int after_first;
        for (int slot = 0; slot < 8; slot++) data[32 * slot +: 32] = values[64 * batch + 8 * beat + slot];
        gap = (beat == 0 && batch < plan_gap.size()) ? plan_gap[batch] : 0;
        after_first = (beat > 0 && 8 * batch + beat < plan_offsets.size()) ? plan_offsets[8 * batch + beat] : -1;
        ingress.push_data(data, gap, after_first, beat == 0);
      end
    plan_gap.delete();
    plan_offsets.delete();
  endtask

  function automatic void table_words(int k, output bit [31:0] words[$]);
    words.delete();
    for (int batch = 0; batch < (1 << k) / 64; batch++)
      for (int value = 0; value < 64; value++)
        words.push_back({rand32() % 2 == 1, table_value[table_row(batch, value)][30:0]});
  endfunction

  task automatic send_table(int k, ext_t alpha);
    bit [31:0] words[$];
    table_words(k, words);
    ingress.push_command(table_command(k, alpha));
    send_values(words);
  endtask

  task automatic send_queries(ext_t alpha, bit [31:0] words[$], bit scramble = 0);
    bit [255:0] command;
    command = query_command(words.size() / 64, alpha);
    if (scramble) command = scramble_ignored(command);
    ingress.push_command(command);
    send_values(words);
  endtask

  task automatic send_sumcheck(int k);
    ingress.push_command(sumcheck_command(k));
  endtask

  // Random rows, several of one lane in a beat
  function automatic void random_rows(int k, int beats, int valid_percent, output bit [31:0] slots[$]);
    slots.delete();
    for (int index = 0; index < 8 * beats; index++) begin
      bit [31:0] word;
      word = rand32();
      word[31] = rand_range(1, 100) <= valid_percent;
      if (word[31]) word[11:0] = rand_range(0, (1 << k) - 1);
      slots.push_back(word);
    end
  endfunction

  // One row of each lane in every beat, so the crossbar takes a beat a cycle
  function automatic void spread_rows(int k, int beats, output bit [31:0] slots[$]);
    slots.delete();
    for (int beat = 0; beat < beats; beat++) begin
      int rotation;
      rotation = rand_range(0, 7);
      for (int slot = 0; slot < 8; slot++) begin
        bit [31:0] word;
        int lane;
        lane = (slot + rotation) % 8;
        word = rand32() & 32'h7fff_f000;
        word[31] = 1;
        word[11:0] = 8 * rand_range(0, (1 << (k - 3)) - 1) + lane;
        slots.push_back(word);
      end
    end
  endfunction

  // Query values of the counted rows, so that the query sum equals the sumcheck claim
  function automatic void matching_queries(bit [31:0] slots[$], output bit [31:0] words[$]);
    words.delete();
    foreach (slots[index])
      if (slots[index][31]) words.push_back({1'b1, table_value[slots[index][11:0]][30:0]});
    for (int index = words.size() - 1; index > 0; index--) begin
      int other;
      bit [31:0] held;
      other = rand_range(0, index);
      held = words[index];
      words[index] = words[other];
      words[other] = held;
    end
  endfunction

  function automatic void random_queries(int batches, int counted_percent, output bit [31:0] words[$]);
    words.delete();
    for (int index = 0; index < 64 * batches; index++)
      words.push_back({rand_range(1, 100) <= counted_percent, table_value[rand_range(0, 4095)][30:0]});
  endfunction

  // Register ring
  task automatic ring_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    ring.read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic ring_settle();
    ring_cycles(COPY_AGE_RING_CYCLES + COPY_MARGIN_RING_CYCLES + 2);
  endtask

  task automatic expect_errors(bit [31:0] flags, string what);
    ring_settle();
    ring_expect(REG_ERRORS, flags, what);
  endtask

  task automatic clear_errors(bit [31:0] flags);
    ring.write(REG_ERRORS, flags);
    ring_cycles(CLEAR_VISIBLE_RING_CYCLES);
    ring_expect(REG_ERRORS, 0, "ERRORS after clear");
  endtask

  task automatic settle_and_check_counts(string what);
    ring_settle();
    ring_expect(REG_QUERIES, core_monitor.queries, {what, " QUERIES"});
    ring_expect(REG_BATCHES, core_monitor.batches_done, {what, " BATCHES"});
  endtask

  task automatic finish_test();
    wait_idle();
    ring.background = 0;
    ring_settle();
    ring_cycles(12);
    check_copy_reads($realtime, 1);
    note($sformatf("%0d cycles, %0d inverses, %0d query sums, %0d finals, %0d challenges, %0d copy reads",
                   core_cycle, inverses_seen, query_sums_seen, finals_seen, challenges_sent, copy_reads_checked));
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d failures in test %s", fail_count, test_name);
    end
  endtask

  // Tests
  task automatic test_workload();
    bit [31:0] slots[$];
    bit [31:0] queries[$];
    ext_t alpha;
    real per_cycle;
    watchdog_cycles = 30000;
    ring.background_percent = 20;
    ring.background = 1;
    make_table();
    alpha = rand_ext();
    spread_rows(12, 512, slots);
    matching_queries(slots, queries);
    wait_ready();
    send_count(12, slots);
    send_table(12, alpha);
    wait_idle();
    per_cycle = real'(count_queries) / real'(count_last_cycle - count_first_cycle + 1);
    if (count_queries != 4096) fail($sformatf("workload counted %0d queries", count_queries));
    $display("FIGURE count_queries_per_cycle %0.3f", per_cycle);
    $display("FIGURE inverse_interval_cycles %0d", interval_max);
    send_queries(alpha, queries);
    send_sumcheck(12);
    wait_idle();
    if (last_claim != last_query_sum)
      fail($sformatf("LogUp identity: sumcheck claim %s, query sum %s", ext_text(last_claim),
                     ext_text(last_query_sum)));
    else note("LogUp identity holds: sumcheck claim equals the query sum");
    $display("FIGURE inverse_latency_cycles %0d", latency_reference);
    $display("FIGURE cycles %0d", core_cycle);
    settle_and_check_counts("workload");
    ring_expect(REG_ERRORS, 0, "workload ERRORS");
  endtask

  task automatic test_count();
    bit [31:0] slots[$];
    bit [31:0] burst[$];
    watchdog_cycles = 22000;
    ring.background = 1;
    make_table();
    wait_ready();

    // Random rows with collisions and invalid slots
    random_rows(12, 48, 70, slots);
    send_count(12, slots, 20);

    // All eight slots on one counter, and the same counter in back-to-back beats
    burst.delete();
    for (int beat = 0; beat < 6; beat++)
      for (int slot = 0; slot < 8; slot++) burst.push_back(32'h8000_0000 | 12'd1234);
    send_count(12, burst);

    // Both counters of one word in turn, then other words of the same bank
    burst.delete();
    for (int beat = 0; beat < 16; beat++)
      for (int slot = 0; slot < 8; slot++) begin
        int row;
        row = 8 * (4 * rand_range(0, 127)) + slot;
        if (beat % 4 < 2) row = 8 * 40 + slot + ((beat % 2) ? 16 : 0);
        else if (beat % 4 == 2) row = row + 8 * (slot % 2);
        burst.push_back(32'h8000_0000 | (rand32() & 32'h7fff_f000) | row);
      end
    send_count(12, burst);

    // Eight rows of lane 3 a beat: each counter twice, then the other half of its word
    burst.delete();
    for (int beat = 0; beat < 8; beat++)
      for (int slot = 0; slot < 8; slot++)
        burst.push_back(32'h8000_0000 | (8 * (4 * beat + 2 * ((slot / 2) % 2)) + 3));
    send_count(12, burst);

    // No beats at all, then a few with invalid slots only
    ingress.push_command(count_command(12, 0));
    burst.delete();
    for (int index = 0; index < 16; index++) burst.push_back(rand32() & 32'h7fff_ffff);
    send_count(12, burst);

    random_rows(12, 24, 90, slots);
    send_count(12, slots, 30, 6);

    send_table(12, rand_ext());
    send_sumcheck(12);
    wait_idle();
    settle_and_check_counts("count");
    ring_expect(REG_ERRORS, 0, "count ERRORS");
  endtask

  task automatic test_small_table();
    bit [31:0] slots[$];
    bit [31:0] queries[$];
    ext_t alpha;
    watchdog_cycles = 14000;
    ring.background = 1;
    make_table();
    alpha = rand_ext();
    wait_ready();
    random_rows(9, 40, 100, slots);
    for (int index = 0; index < 8 * 24; index++) slots.push_back(32'h8000_0000 | rand_range(0, 511));
    matching_queries(slots, queries);
    send_count(9, slots, 10);
    send_table(9, alpha);
    send_queries(alpha, queries);
    send_sumcheck(9);
    wait_idle();
    if (last_claim != last_query_sum)
      fail($sformatf("LogUp identity: sumcheck claim %s, query sum %s", ext_text(last_claim),
                     ext_text(last_query_sum)));
    settle_and_check_counts("small table");
    ring_expect(REG_ERRORS, 0, "small table ERRORS");
  endtask

  // Pauses between batches and inside them, every beat within its deadline
  function automatic void pause_plan(int batches, output int first_gap[$], output int offsets[$]);
    first_gap.delete();
    offsets.delete();
    for (int batch = 0; batch < batches; batch++) begin
      int earliest;
      first_gap.push_back(rand_range(0, 3) == 0 ? rand_range(1, 700) : 0);
      offsets.push_back(-1);
      earliest = 0;
      for (int beat = 1; beat < 8; beat++) begin
        int choice;
        choice = rand_range(0, 4);
        if (choice == 0) earliest = SLOT_SPACING * beat;
        else if (choice == 1) earliest = rand_range(earliest + 1, SLOT_SPACING * beat);
        else earliest = -1;
        offsets.push_back(earliest);
        if (earliest < 0) earliest = 0;
      end
    end
  endfunction

  // Beats 1 to 7 of lane 7's and lane 0's batches in the seven cycles before
  // the next slot, so that the next batch's first beat follows without a gap.
  // The block sends lane 6's and lane 7's total inverses to the lanes a few
  // cycles before those two slots, and neither may hold back that first beat.
  function automatic void packed_plan(int batches, output int offsets[$]);
    offsets.delete();
    for (int batch = 0; batch < batches; batch++) begin
      int lane;
      int next_slot;
      lane = batch % 8;
      next_slot = (lane == 7) ? SLOT_PERIOD : SLOT_SPACING * (lane + 1) + (lane + 1) / 2;
      for (int beat = 0; beat < 8; beat++)
        if (beat > 0 && (lane == 7 || lane == 0))
          offsets.push_back(next_slot - (SLOT_SPACING * lane + lane / 2) - 8 + beat);
        else
          offsets.push_back(-1);
    end
  endfunction

  task automatic test_pauses();
    bit [31:0] slots[$];
    bit [31:0] queries[$];
    int first_gap[$];
    int offsets[$];
    ext_t alpha;
    watchdog_cycles = 30000;
    ring.background = 1;
    make_table();
    alpha = rand_ext();
    wait_ready();
    random_rows(9, 32, 100, slots);
    matching_queries(slots, queries);
    send_count(9, slots, 40, 20);
    pause_plan(8, plan_gap, plan_offsets);
    send_table(9, alpha);
    pause_plan(4, plan_gap, plan_offsets);
    send_queries(alpha, queries);
    random_queries(5, 50, queries);
    pause_plan(5, plan_gap, plan_offsets);
    send_queries(alpha, queries);
    random_queries(18, 50, queries);
    packed_plan(18, plan_offsets);
    send_queries(alpha, queries);
    send_sumcheck(9);
    wait_idle();
    expect_errors(0, "pauses ERRORS");
    settle_and_check_counts("pauses");
  endtask

  task automatic test_errors();
    bit [31:0] slots[$];
    bit [31:0] queries[$];
    int offsets[$];
    bit [255:0] command;
    watchdog_cycles = 24000;
    ring.background = 1;
    make_table();
    wait_ready();

    // A stray data beat, then a bad opcode and k = 8
    ingress.push_data(rand256());
    wait_idle();
    expect_errors(1 << ERR_BAD_BEAT, "stray beat");
    clear_errors(1 << ERR_BAD_BEAT);
    ingress.push_command(scramble_ignored({248'd0, 8'h07}));
    ingress.push_command(count_command(8, 2));
    ingress.push_command(sumcheck_command(13));
    ingress.push_command(table_command(8, rand_ext()));
    ingress.push_command(table_command(13, rand_ext()));
    ingress.push_command(count_command(0, 1));
    ingress.push_command({248'd0, 8'h00});
    ingress.push_command({248'd0, 8'h05});
    ingress.push_command({248'd0, 8'h81});
    wait_idle();
    expect_errors(1 << ERR_BAD_CMD, "bad commands");
    clear_errors(1 << ERR_BAD_CMD);

    // Rows beyond the table and a command inside a COUNT
    random_rows(9, 6, 100, slots);
    slots[3] = 32'h8000_0000 | 12'd512;
    slots[17] = 32'h8000_0000 | 12'd4095;
    ingress.push_command(count_command(9, 6));
    for (int beat = 0; beat < 6; beat++) begin
      bit [255:0] data;
      for (int slot = 0; slot < 8; slot++) data[32 * slot +: 32] = slots[8 * beat + slot];
      ingress.push_data(data);
      if (beat == 2) ingress.push_command(table_command(9, rand_ext()));
    end
    wait_idle();
    expect_errors((1 << ERR_INDEX_RANGE) | (1 << ERR_BAD_BEAT), "INDEX_RANGE and BAD_BEAT");
    clear_errors((1 << ERR_INDEX_RANGE) | (1 << ERR_BAD_BEAT));

    // The bound moves with k. Each slot has its own range check, so beat n
    // carries a row beyond the table in slot n, and QUERIES must leave them out.
    for (int k = 10; k <= 12; k++) begin
      random_rows(k, 2, 100, slots);
      send_count(k, slots);
      wait_idle();
      ring_settle();
      ring_expect(REG_ERRORS, 0, $sformatf("rows below 2^%0d", k));
      if (k < 12) begin
        random_rows(k, 8, 100, slots);
        for (int beat = 0; beat < 8; beat++)
          slots[9 * beat] = 32'h8000_0000 | (rand_range(1, (1 << (12 - k)) - 1) << k) | rand_range(0, (1 << k) - 1);
        send_count(k, slots);
        wait_idle();
        expect_errors(1 << ERR_INDEX_RANGE, $sformatf("rows beyond 2^%0d", k));
        clear_errors(1 << ERR_INDEX_RANGE);
        settle_and_check_counts($sformatf("rows beyond 2^%0d", k));
      end
    end

    // Underrun of batch 1 beat 3; the other batches and the query sum go on
    random_queries(4, 60, queries);
    offsets.delete();
    for (int index = 0; index < 32; index++) offsets.push_back(-1);
    offsets[8 + 3] = 3 * SLOT_SPACING + 1 + rand_range(0, 40);
    plan_offsets = offsets;
    send_queries(rand_ext(), queries);
    wait_idle();
    if (batches_dropped != 1) fail($sformatf("errors test: %0d batches dropped, expected 1", batches_dropped));
    expect_errors(1 << ERR_UNDERRUN, "UNDERRUN");
    clear_errors(1 << ERR_UNDERRUN);

    // A challenge with none due
    challenge_inject = 1;
    wait_idle();
    cycles(4);
    expect_errors(1 << ERR_CHALLENGE, "idle CHALLENGE");
    clear_errors(1 << ERR_CHALLENGE);

    // A second challenge right after the one of round 2; the sumcheck goes on
    send_table(9, rand_ext());
    wait_idle();
    random_rows(9, 8, 100, slots);
    send_count(9, slots);
    challenge_delay_min = 2;
    challenge_delay_max = 9;
    challenge_double = 1;
    send_sumcheck(9);
    while (challenges_sent < 2) @(posedge clk);
    challenge_double = 0;
    wait_idle();
    expect_errors(1 << ERR_CHALLENGE, "second CHALLENGE");
    clear_errors(1 << ERR_CHALLENGE);

    // A challenge before the block waits, in the cycle of ROUND_B or earlier
    send_table(9, rand_ext());
    random_rows(9, 4, 100, slots);
    send_count(9, slots);
    challenge_early = 1;
    challenge_delay_min = 1;
    challenge_delay_max = 1;
    send_sumcheck(9);
    wait_idle();
    challenge_early = 0;
    expect_errors(1 << ERR_CHALLENGE, "early CHALLENGE");
    clear_errors(1 << ERR_CHALLENGE);

    // Commands inside a batch and a data beat between operations
    command = sumcheck_command(9);
    ingress.push_command(table_command(9, rand_ext()));
    for (int beat = 0; beat < 64; beat++) begin
      bit [255:0] data;
      for (int slot = 0; slot < 8; slot++) data[32 * slot +: 32] = {1'b0, table_value[table_row(beat / 8, 8 * (beat % 8) + slot)][30:0]};
      ingress.push_data(data, 0, -1, beat % 8 == 0);
      if (beat == 19) ingress.push_command(command);
    end
    ingress.push_data(rand256());
    wait_idle();
    expect_errors(1 << ERR_BAD_BEAT, "BAD_BEAT in a batch");
    clear_errors('1);
    settle_and_check_counts("errors");
  endtask

  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] slots[$];
    bit [31:0] scratch_value;
    watchdog_cycles = 26000;
    ring.background = 0;
    make_table();
    wait_ready();
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_SCRATCH, 0, "SCRATCH after reset");
    for (int index = 0; index < 6; index++) begin
      scratch_value = rand32();
      ring.write(REG_SCRATCH, scratch_value);
      ring_expect(REG_SCRATCH, scratch_value, "SCRATCH");
    end
    ring.write(REG_ID, rand32());
    ring.write(REG_QUERIES, rand32());
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_expect(REG_SCRATCH, scratch_value, "SCRATCH after writes elsewhere");
    for (int index = 0; index < 8; index++) begin
      ring_expect(rand_range(6, 255), 0, "unmapped read");
      ring.send(0, 0, rand_range(1, 15), rand32(), rand32(), value);
      ring.send(rand32() % 2, 1, rand_range(0, 15), rand32(), rand32(), value);
      ring.send(1, 0, 0, rand_range(6, 255), rand32(), value);
    end
    ring_expect(REG_STATUS, 0, "STATUS idle");
    ring.background_percent = 70;
    ring.background = 1;

    // STATUS while an inversion runs
    send_table(9, rand_ext());
    cycles(600);
    ring.read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[3:1] !== 3'd2)
      fail($sformatf("STATUS during INVERT_TABLE reads %08h", value));
    wait_idle();

    // STATUS while a round waits for its challenge
    random_rows(9, 20, 100, slots);
    send_count(9, slots);
    challenge_hold_round = 2;
    challenge_hold_cycles = 700;
    send_sumcheck(9);
    while (!(core_monitor.sc_round == 2 && core_monitor.sc_step == 2)) @(posedge clk);
    ring_cycles(COPY_AGE_RING_CYCLES + COPY_MARGIN_RING_CYCLES + 4);
    ring.read(REG_STATUS, value);
    if (value[5] !== 1'b1 || value[0] !== 1'b1 || value[3:1] !== 3'd4)
      fail($sformatf("STATUS while waiting for a challenge reads %08h", value));
    wait_idle();
    challenge_hold_round = 0;
    settle_and_check_counts("ring");

    // ERRORS set, read, cleared and read back
    ingress.push_data(rand256());
    wait_idle();
    expect_errors(1 << ERR_BAD_BEAT, "ring ERRORS");
    ring.write(REG_ERRORS, 1 << ERR_BAD_BEAT);
    ring_cycles(CLEAR_VISIBLE_RING_CYCLES - 1);
    ring_expect(REG_ERRORS, 0, "ERRORS 17 ring cycles after the clear");

    // STATUS in every ring cycle while commands that complete at once come and go
    ring.background = 0;
    for (int index = 0; index < 240; index++) begin
      if (index % 2 == 0) ingress.push_command(count_command(rand_range(9, 12), 0), rand_range(2, 40));
      else ingress.push_command(query_command(0, rand_ext()), rand_range(2, 40));
    end
    send_table(9, rand_ext());
    while (!core_idle || ingress.pending.size() > 0) ring.read(REG_STATUS, value);
    repeat (30) ring.read(REG_STATUS, value);
  endtask

  task automatic test_core_reset();
    bit [31:0] slots[$];
    watchdog_cycles = 16000;
    ring.background_percent = 60;
    ring.background = 1;
    make_table();
    wait_ready();

    // In the middle of a COUNT, with a challenge during the reset
    random_rows(12, 200, 100, slots);
    send_count(12, slots);
    cycles(rand_range(30, 120));
    core_reset_start(0.37);
    cycles(6);
    challenge_inject = 1;
    ring_cycles(24);
    ring_expect(REG_QUERIES, 0, "QUERIES during the core reset");
    ring_expect(REG_STATUS, 0, "STATUS during the core reset");
    ingress.push_command(table_command(9, rand_ext()));
    core_reset_end(0.61);
    wait_cleared();
    begin
      bit [31:0] words[$];
      table_words(9, words);
      send_values(words);
    end
    cycles(1200);

    // In the middle of the table's inverses
    core_reset(16, 0.73);
    wait_ready();
    random_rows(9, 24, 100, slots);
    send_count(9, slots);
    send_table(9, rand_ext());
    send_sumcheck(9);
    wait_idle();

    // In the middle of a sumcheck round, then one on the cleared inverse column
    random_rows(10, 12, 100, slots);
    send_count(10, slots);
    send_table(10, rand_ext());
    wait_idle();
    random_rows(10, 30, 100, slots);
    send_count(10, slots);
    challenge_delay_min = 2;
    challenge_delay_max = 6;
    send_sumcheck(10);
    begin
      int already;
      already = challenges_sent;
      while (challenges_sent < already + 4) @(posedge clk);
    end
    cycles(rand_range(5, 60));
    core_reset(16, 0.21);
    wait_ready();
    random_rows(10, 16, 100, slots);
    send_count(10, slots);
    send_sumcheck(10);
    wait_idle();
    if (last_final_m == 0) fail("sumcheck after the core reset: FINAL m is zero, so the counts were not seen");
    expect_errors(0, "core reset ERRORS");
    settle_and_check_counts("core reset");
    ring_expect(REG_ID, ID_VALUE, "ID after core resets");
  endtask

  task automatic test_ring_reset();
    bit [31:0] value;
    bit [31:0] slots[$];
    watchdog_cycles = 12000;
    ring.background_percent = 80;
    ring.background = 1;
    make_table();
    wait_ready();
    ring.write(REG_SCRATCH, 32'hA5A5_0F0F);
    random_rows(9, 30, 100, slots);
    send_count(9, slots);
    send_table(9, rand_ext());
    cycles(700);

    // A read under way when the ring reset falls; SCRATCH keeps no random writes until it is read
    ring.background_scratch_writes = 0;
    fork
      ring.read(REG_SCRATCH, value);
      begin
        @(posedge ring_in_valid);
        ring_reset(rand_range(4, 7));
      end
    join
    @(posedge clk_ring);
    @(posedge clk_ring);
    @(posedge clk_ring);
    #1;
    ring.background = 0;
    ring.read(REG_SCRATCH, value);
    if (value !== 0) fail($sformatf("SCRATCH after the ring reset reads %08h", value));
    ring.background = 1;
    ring.background_scratch_writes = 1;
    ring_expect(REG_ID, ID_VALUE, "ID after the ring reset");
    send_sumcheck(9);
    wait_idle();

    // A second, minimal one while the core idles, with no random writes to SCRATCH after it
    ring.background = 0;
    ring_reset(4);
    ring_cycles(4);
    #1;
    ring_expect(REG_SCRATCH, 0, "SCRATCH after the second ring reset");
    ring.background = 1;
    settle_and_check_counts("ring reset");
    expect_errors(0, "ring reset ERRORS");
  endtask

  // Resets swept across the crossings' handshakes
  task automatic sanity_after_reset(string what, bit ring_was_reset);
    bit [31:0] slots[$];
    wait_ready();
    if (ring_was_reset) ring_expect(REG_SCRATCH, 0, {what, " SCRATCH"});
    ring_expect(REG_ID, ID_VALUE, {what, " ID"});
    random_rows(9, 2, 100, slots);
    send_count(9, slots);
    wait_idle();
    ring_settle();
    ring_expect(REG_QUERIES, core_monitor.queries, {what, " QUERIES"});
  endtask

  task automatic test_reset_sweep();
    watchdog_cycles = 60000;
    ring.background = 0;
    wait_ready();

    // Both resets at their minimum lengths, alone and together
    core_reset(16);
    sanity_after_reset("minimum core reset", 0);
    ring_reset(4);
    ring_cycles(4);
    sanity_after_reset("minimum ring reset", 1);
    fork
      core_reset(16, 0.5);
      ring_reset(4);
    join
    ring_cycles(4);
    sanity_after_reset("both resets", 1);

    // Core reset at each step of an ERRORS clear on its way to the core
    for (int step = 0; step < 12; step++) begin
      ingress.push_data(rand256());
      wait_idle();
      ring_settle();
      ring.write(REG_ERRORS, 1 << ERR_BAD_BEAT);
      #(step * 7 * period_ns);
      core_reset(16, 0.05 + 0.09 * (step % 10));
      sanity_after_reset($sformatf("core reset %0d in a clear", step), 0);
      expect_errors(0, $sformatf("core reset %0d in a clear", step));
    end

    // Ring reset at each step of a clear and of a snapshot
    for (int step = 0; step < 10; step++) begin
      ingress.push_data(rand256());
      wait_idle();
      ring_settle();
      ring.write(REG_ERRORS, 1 << ERR_BAD_BEAT);
      ring_cycles(step);
      ring_reset(4);
      ring_cycles(4);
      sanity_after_reset($sformatf("ring reset %0d in a clear", step), 1);
      ring.write(REG_ERRORS, '1);
      ring_cycles(CLEAR_VISIBLE_RING_CYCLES);
      ring_expect(REG_ERRORS, 0, $sformatf("ring reset %0d in a clear, cleared again", step));
    end
    for (int step = 0; step < 18; step++) begin
      ingress.push_data(rand256());
      wait_idle();
      ring_cycles(step);
      if (step % 2 == 0) ring_reset(4);
      else core_reset(16, 0.05 + 0.09 * (step % 10));
      ring_cycles(4);
      sanity_after_reset($sformatf("reset %0d in a snapshot", step), step % 2 == 0);
      if (step % 2 == 0) expect_errors(1 << ERR_BAD_BEAT, $sformatf("ring reset %0d in a snapshot", step));
      else expect_errors(0, $sformatf("core reset %0d in a snapshot", step));
      ring.write(REG_ERRORS, '1);
      ring_cycles(CLEAR_VISIBLE_RING_CYCLES);
    end
    settle_and_check_counts("reset sweep");
  endtask

  task automatic test_mixed();
    bit [31:0] slots[$];
    bit [31:0] queries[$];
    ext_t alpha;
    watchdog_cycles = 30000;
    ring.background = 1;
    make_table();
    wait_ready();
    challenge_delay_min = 1;
    challenge_delay_max = 40;

    // Table and query operations back to back, each with its own alpha
    ingress.push_command(scramble_ignored(table_command(9, rand_ext())));
    random_queries(8, 50, queries);
    begin
      bit [31:0] words[$];
      table_words(9, words);
      send_values(words);
    end
    send_queries(rand_ext(), queries, 1);
    ingress.push_command(scramble_ignored(query_command(0, rand_ext())));
    ingress.push_command(scramble_ignored(count_command(10, 0)));
    alpha = rand_ext();
    send_table(10, alpha);
    random_queries(3, 0, queries);
    send_queries(rand_ext(), queries);

    // More than 64 batches, so batch numbers wrap in the tags
    random_queries(72, 80, queries);
    send_queries(rand_ext(), queries);
    wait_idle();

    // The last beat names one lane eight times, and the sumcheck follows at once
    random_rows(10, 30, 100, slots);
    for (int slot = 0; slot < 8; slot++)
      slots[8 * 29 + slot] = 32'h8000_0000 | (8 * (4 * 17 + 2 * (slot % 2)) + 5);
    send_count(10, slots);
    ingress.push_command(scramble_ignored(sumcheck_command(10)));
    wait_idle();

    // Alpha in the base field and equal to some of the values
    alpha = ext_from_base(table_value[77]);
    random_queries(3, 70, queries);
    queries[5] = {1'b1, table_value[77][30:0]};
    queries[64 + 40] = {1'b0, table_value[77][30:0]};
    queries[128 + 63] = {1'b1, table_value[77][30:0]};
    queries[128 + 0] = {1'b1, table_value[77][30:0]};
    send_queries(alpha, queries);
    wait_idle();
    settle_and_check_counts("mixed");
    ring_expect(REG_ERRORS, 0, "mixed ERRORS");
  endtask

  task automatic test_underrun();
    bit [31:0] queries[$];
    int offsets[$];
    bit [31:0] words[$];
    bit [31:0] slots[$];
    ext_t alpha;
    watchdog_cycles = 30000;
    ring.background = 1;
    make_table();
    wait_ready();

    // Beat 1 and beat 7 at their deadlines and one cycle late
    random_queries(16, 75, queries);
    offsets.delete();
    for (int index = 0; index < 8 * 16; index++) offsets.push_back(-1);
    offsets[8 * 1 + 1] = SLOT_SPACING;
    offsets[8 * 2 + 1] = SLOT_SPACING + 1;
    offsets[8 * 5 + 7] = 7 * SLOT_SPACING;
    offsets[8 * 6 + 7] = 7 * SLOT_SPACING + 1;
    offsets[8 * 9 + 4] = 4 * SLOT_SPACING;
    offsets[8 * 9 + 5] = 5 * SLOT_SPACING;
    offsets[8 * 15 + 4] = 4 * SLOT_SPACING + 30;
    plan_offsets = offsets;
    send_queries(rand_ext(), queries);
    wait_idle();
    if (batches_dropped != 3) fail($sformatf("underrun test: %0d batches dropped, expected 3", batches_dropped));
    expect_errors(1 << ERR_UNDERRUN, "UNDERRUN of beats 1, 7 and 4");
    clear_errors(1 << ERR_UNDERRUN);

    // Every batch dropped still gives a query sum of zero
    random_queries(2, 100, queries);
    offsets.delete();
    for (int index = 0; index < 16; index++) offsets.push_back(-1);
    offsets[2] = 2 * SLOT_SPACING + 5;
    offsets[8 + 1] = SLOT_SPACING + 200;
    plan_offsets = offsets;
    send_queries(rand_ext(), queries);
    wait_idle();
    clear_errors(1 << ERR_UNDERRUN);

    // A dropped table batch keeps its rows, so a later sumcheck still matches
    alpha = rand_ext();
    send_table(9, alpha);
    wait_idle();
    make_table();
    offsets.delete();
    for (int index = 0; index < 64; index++) offsets.push_back(-1);
    offsets[8 * 3 + 6] = 6 * SLOT_SPACING + 1;
    plan_offsets = offsets;
    send_table(9, rand_ext());
    random_rows(9, 16, 100, slots);
    send_count(9, slots);
    send_sumcheck(9);
    wait_idle();
    expect_errors(1 << ERR_UNDERRUN, "table UNDERRUN");
    clear_errors(1 << ERR_UNDERRUN);

    // The one table size not used elsewhere
    random_rows(11, 40, 100, slots);
    send_count(11, slots);
    send_table(11, rand_ext());
    send_sumcheck(11);
    wait_idle();
    settle_and_check_counts("underrun");
    ring_expect(REG_ERRORS, 0, "k = 11 ERRORS");
  endtask

  // Case files from the Python model
  task automatic test_case(string path);
    int file;
    string line;
    int lines;
    bit [31:0] expected_errors;
    bit have_errors;
    watchdog_cycles = 40000;
    ring.background = 1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    lines = 0;
    have_errors = 0;
    while ($fgets(line, file) > 0) begin
      byte first;
      lines++;
      if (line.len() == 0) continue;
      first = line.getc(0);
      case (first)
        "I": begin
          int command;
          bit [255:0] data;
          if ($sscanf(line, "I %d %h", command, data) != 2) fail($sformatf("case line %0d unreadable", lines));
          if (command != 0) ingress.push_command(data);
          else ingress.push_data(data);
        end
        "C": begin
          ext_t challenge_value;
          if ($sscanf(line, "C %h", challenge_value) != 1) fail($sformatf("case line %0d unreadable", lines));
          preset_challenges.push_back(challenge_value);
        end
        "V": begin
          case_inverse_t inverse;
          int kind;
          if ($sscanf(line, "V %d %d %d %d %h", kind, inverse.batch, inverse.value, inverse.lane,
                      inverse.data) != 5)
            fail($sformatf("case line %0d unreadable", lines));
          inverse.kind = kind;
          case_inverses.push_back(inverse);
        end
        "E": begin
          case_beat_t beat;
          int kind;
          if ($sscanf(line, "E %d %h %h", kind, beat.tag, beat.data) != 3)
            fail($sformatf("case line %0d unreadable", lines));
          beat.kind = kind;
          case_beats.push_back(beat);
        end
        "X": begin
          if ($sscanf(line, "X %h", expected_errors) != 1) fail($sformatf("case line %0d unreadable", lines));
          have_errors = 1;
        end
        default: ;
      endcase
    end
    $fclose(file);
    note($sformatf("case %s: %0d lines, %0d beats, %0d inverses, %0d ordered beats, %0d challenges", path, lines,
                   ingress.pending.size(), case_inverses.size(), case_beats.size(), preset_challenges.size()));
    wait_ready();
    case_active = 1;
    wait_idle();
    cycles(20);
    case_active = 0;
    if (case_inverses.size() != 0) fail($sformatf("case: %0d listed inverses never came", case_inverses.size()));
    if (case_beats.size() != 0) fail($sformatf("case: %0d listed beats never came", case_beats.size()));
    if (preset_challenges.size() != 0)
      fail($sformatf("case: %0d listed challenges never used", preset_challenges.size()));
    if (have_errors) expect_errors(expected_errors, "case ERRORS");
    else fail("case: no X line");
  endtask

  // Sequence
  initial begin
    string case_path;
    ext_t probe;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    $display("lue_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    // Reference self-test before any traffic
    for (int index = 0; index < 16; index++) begin
      probe = rand_ext();
      if (ext_mul(probe, ext_inv(probe)) != ext_from_base(1))
        fail($sformatf("bench arithmetic: x * 1/x is not one for %s", ext_text(probe)));
    end
    if (ext_inv(0) != 0) fail("bench arithmetic: inverse of zero is not zero");

    rst_n = 0;
    rst_ring_n = 0;
    #(40 * period_ns);
    #(3 * ring_period_ns);
    @(negedge clk_ring);
    rst_ring_n = 1;
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1;
    ring_cycles(5);

    case (test_name)
      "workload": test_workload();
      "count": test_count();
      "small_table": test_small_table();
      "pauses": test_pauses();
      "errors": test_errors();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_sweep": test_reset_sweep();
      "mixed": test_mixed();
      "underrun": test_underrun();
      "case": begin
        if (!$value$plusargs("case=%s", case_path)) fail("test case needs +case=FILE");
        else test_case(case_path);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
