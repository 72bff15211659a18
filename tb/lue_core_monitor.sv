// Core-side reference and scoreboard of lue_top. It watches the ingress, the
// challenge port, the egress and rst_n, runs its own model of every operation
// from the beats that the block takes, and checks every egress beat, every
// in_ready cycle and the reset behaviour against it. The snapshot registers'
// expected histories are kept here for the ring monitor.
module lue_core_monitor
  import lue_field_pkg::*;
  import lue_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic in_ready,
  input logic in_cmd,
  input logic [255:0] in_data,
  input logic out_valid,
  input logic [3:0] out_kind,
  input logic [31:0] out_tag,
  input logic [255:0] out_data,
  input logic chal_valid,
  input logic [127:0] chal_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {RESET, CLEARING, IDLE, COUNTING, INVERTING, DRAINING, SUMCHECKING} state_t;

  // in_ready may trail the model by this much at the edges of an operation
  localparam int READY_TOLERANCE = 8;
  localparam int QUERY_SUM_WAIT = 64;

  state_t state = RESET;
  longint cycle = 0;
  int reset_cycles = 0;
  int release_cycles = 0;
  bit clearing_reported = 0;
  longint slot_base = 0;

  // Block state as the interface defines it
  base_t multiplicity[4096];
  ext_t table_inverse[4096];
  bit row_known[4096];
  int unsigned queries = 0;
  int unsigned batches_done = 0;
  int unsigned batches_taken = 0;

  // Operation under way
  bit [7:0] op_code = 0;
  int op_k = 0;
  longint op_cycle = 0;
  longint unsigned count_remaining = 0;
  ext_t alpha = 0;
  int op_batches = 0;
  int next_batch = 0;
  bit in_batch = 0;
  int beats_taken = 0;
  longint batch_first = 0;
  bit batch_dropped = 0;
  base_t batch_value[64];
  bit batch_counted[64];
  batch_record records[$];
  ext_t query_sum = 0;
  int query_batches_taken = 0;
  int query_batches_kept = 0;
  bit query_sum_due = 0;
  longint last_inverse_cycle = 0;
  longint lane_last_inverse[8];
  int op_interval_max = 0;

  // Sumcheck reference, in binding order
  ext_t sc_m[4096];
  ext_t sc_t[4096];
  int sc_size = 0;
  int sc_round = 0;
  int sc_step = 0;
  ext_t sc_g0 = 0;
  ext_t sc_g1 = 0;
  ext_t sc_g2 = 0;

  longint ready_low_until = 0;
  longint ready_high_from = 0;

  // Gate-level runs start from random state, so the reference starts from its reset values
  initial begin
    foreach (row_known[row]) begin
      row_known[row] = 1;
      multiplicity[row] = 0;
      table_inverse[row] = 0;
    end
    foreach (lane_last_inverse[lane]) lane_last_inverse[lane] = -1;
  end

  function automatic void flag(int error_bit, string why);
    if (!errors_expected[error_bit]) note($sformatf("cycle %0d: flag %0d expected (%s)", cycle, error_bit, why));
    errors_expected[error_bit] = 1;
    errors_copy.set($realtime, errors_expected, ~errors_uncertain);
  endfunction

  function automatic void publish_status();
    bit [31:0] value;
    bit [31:0] mask;
    value = 0;
    mask = 32'h31;
    case (state)
      RESET: mask = '1;
      CLEARING: begin value[4] = 1; mask = 32'h30; end
      IDLE: ;
      default: begin
        value[0] = 1;
        value[3:1] = op_code[2:0];
        value[5] = (state == SUMCHECKING && sc_step == 2);
        mask = 32'h3f;
      end
    endcase
    status_copy.set($realtime, value, mask);
    core_state_text = $sformatf("state %s, opcode %02h, batch %0d of %0d, beat %0d, round %0d step %0d",
                                state.name(), op_code, next_batch, op_batches, beats_taken, sc_round, sc_step);
    core_idle = (state == IDLE);
    core_in_reset = (state == RESET);
    core_clearing = (state == CLEARING);
  endfunction

  function automatic int slot_of_lane(int lane);
    return SLOT_SPACING * lane + lane / 2;
  endfunction

  function automatic int slot_now();
    return int'((cycle - slot_base) % SLOT_PERIOD);
  endfunction

  // Core reset at the pin
  function automatic void reset_model();
    state = RESET;
    records.delete();
    for (int row = 0; row < 4096; row++) begin
      multiplicity[row] = 0;
      table_inverse[row] = 0;
    end
    foreach (row_known[row]) row_known[row] = 1;
    queries = 0;
    batches_done = 0;
    batches_taken = 0;
    in_batch = 0;
    query_sum_due = 0;
    errors_expected = 0;
    errors_uncertain = 0;
    errors_copy.set($realtime, 0, '1);
    queries_copy.set($realtime, 0);
    batches_low.set($realtime, 0);
    batches_high.set($realtime, 0);
    core_reset_stamp.push_back($realtime);
    publish_status();
  endfunction

  function automatic void complete_operation();
    if (state == INVERTING || state == DRAINING) interval_max = op_interval_max;
    state = IDLE;
    operations_done++;
    ready_low_until = cycle;
    ready_high_from = cycle + READY_TOLERANCE;
    publish_status();
  endfunction

  // Sumcheck reference
  function automatic void sumcheck_start(int k);
    int rows;
    rows = 1 << k;
    for (int row = 0; row < rows; row++)
      if (!row_known[row]) begin
        fail($sformatf("cycle %0d: bench sent SUMCHECK k=%0d without a table of that size", cycle, k));
        break;
      end
    for (int row = 0; row < rows; row++) begin
      int position;
      position = (row >> 3) | ((row & 7) << (k - 3));
      sc_m[position] = ext_from_base(multiplicity[row]);
      sc_t[position] = table_inverse[row];
    end
    for (int row = 0; row < 4096; row++) begin
      multiplicity[row] = 0;
      row_known[row] = 0;
    end
    sc_size = rows;
    sc_round = 1;
    sumcheck_round_values();
    sc_step = 0;
  endfunction

  function automatic void sumcheck_round_values();
    sc_g0 = 0;
    sc_g1 = 0;
    sc_g2 = 0;
    for (int pair = 0; pair < sc_size / 2; pair++) begin
      ext_t m0, m1, t0, t1;
      m0 = sc_m[2 * pair];
      m1 = sc_m[2 * pair + 1];
      t0 = sc_t[2 * pair];
      t1 = sc_t[2 * pair + 1];
      sc_g0 = ext_add(sc_g0, ext_mul(m0, t0));
      sc_g1 = ext_add(sc_g1, ext_mul(m1, t1));
      sc_g2 = ext_add(sc_g2, ext_mul(ext_sub(ext_double(m1), m0), ext_sub(ext_double(t1), t0)));
    end
  endfunction

  function automatic void sumcheck_fold(ext_t challenge);
    for (int pair = 0; pair < sc_size / 2; pair++) begin
      ext_t m0, m1, t0, t1;
      m0 = sc_m[2 * pair];
      m1 = sc_m[2 * pair + 1];
      t0 = sc_t[2 * pair];
      t1 = sc_t[2 * pair + 1];
      sc_m[pair] = ext_add(m0, ext_mul(challenge, ext_sub(m1, m0)));
      sc_t[pair] = ext_add(t0, ext_mul(challenge, ext_sub(t1, t0)));
    end
    sc_size = sc_size / 2;
  endfunction

  // Commands
  function automatic void start_command(bit [255:0] data);
    int k;
    k = int'(data[11:8]);
    op_code = data[7:0];
    op_cycle = cycle;
    case (data[7:0])
      CMD_COUNT: begin
        if (k < 9 || k > 12) begin flag(ERR_BAD_CMD, "COUNT k"); return; end
        op_k = k;
        count_remaining = data[63:32];
        count_first_cycle = -1;
        count_last_cycle = -1;
        count_queries = 0;
        if (count_remaining == 0) begin
          state = COUNTING;
          publish_status();
          complete_operation();
          return;
        end
        state = COUNTING;
        ready_low_until = cycle;
        ready_high_from = cycle + 1 + READY_TOLERANCE / 2;
      end
      CMD_INVERT_TABLE, CMD_INVERT_QUERIES: begin
        if (data[7:0] == CMD_INVERT_TABLE) begin
          if (k < 9 || k > 12) begin flag(ERR_BAD_CMD, "INVERT_TABLE k"); return; end
          op_k = k;
          op_batches = (1 << k) / 64;
        end else begin
          op_batches = int'(data[47:32]);
        end
        alpha = data[255:128];
        if (!ext_canonical(alpha)) fail($sformatf("cycle %0d: bench sent a non-canonical alpha", cycle));
        next_batch = 0;
        in_batch = 0;
        records.delete();
        query_sum = 0;
        query_batches_taken = 0;
        query_batches_kept = 0;
        query_sum_due = 0;
        op_interval_max = 0;
        for (int lane = 0; lane < 8; lane++) lane_last_inverse[lane] = -1;
        state = INVERTING;
        if (op_batches == 0) begin
          publish_status();
          complete_operation();
          return;
        end
      end
      CMD_SUMCHECK: begin
        if (k < 9 || k > 12) begin flag(ERR_BAD_CMD, "SUMCHECK k"); return; end
        op_k = k;
        state = SUMCHECKING;
        sumcheck_start(k);
      end
      default: begin
        flag(ERR_BAD_CMD, $sformatf("opcode %02h", data[7:0]));
        return;
      end
    endcase
    publish_status();
  endfunction

  function automatic void count_beat(bit [255:0] data);
    int in_range[8];
    int named[8];
    int most_in_range;
    int most_named;
    for (int lane = 0; lane < 8; lane++) begin
      in_range[lane] = 0;
      named[lane] = 0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      bit [31:0] word;
      int row;
      word = data[32 * slot +: 32];
      if (!word[31]) continue;
      row = int'(word[11:0]);
      named[row & 7]++;
      if (row < (1 << op_k)) begin
        in_range[row & 7]++;
        multiplicity[row] = base_add(multiplicity[row], 1);
        queries++;
        count_queries++;
      end else begin
        flag(ERR_INDEX_RANGE, $sformatf("row %0d at k=%0d", row, op_k));
      end
    end
    most_in_range = 1;
    most_named = 1;
    for (int lane = 0; lane < 8; lane++) begin
      if (in_range[lane] > most_in_range) most_in_range = in_range[lane];
      if (named[lane] > most_named) most_named = named[lane];
    end
    queries_copy.set($realtime, queries);
    if (count_first_cycle < 0) count_first_cycle = int'(cycle);
    count_last_cycle = int'(cycle);
    ready_low_until = cycle + most_in_range;
    ready_high_from = cycle + most_named;
    count_remaining--;
    if (count_remaining == 0) begin
      complete_operation();
      ready_low_until = cycle + most_in_range;
      ready_high_from = cycle + most_named + READY_TOLERANCE;
    end
  endfunction

  function automatic void finish_batch();
    batch_record record;
    if (op_code == CMD_INVERT_QUERIES) query_batches_taken++;
    if (!batch_dropped) begin
      record = new();
      record.number = next_batch;
      record.kind = (op_code == CMD_INVERT_TABLE) ? KIND_TABLE_INV : KIND_QUERY_INV;
      record.first_beat_cycle = batch_first;
      record.next_value = 63;
      record.last_cycle = -1;
      record.done = 0;
      record.late_reported = 0;
      for (int value = 0; value < 64; value++) begin
        record.inverse[value] = ext_inv(ext_sub(alpha, ext_from_base(batch_value[value])));
        if (op_code == CMD_INVERT_QUERIES && batch_counted[value])
          query_sum = ext_add(query_sum, record.inverse[value]);
      end
      records.push_back(record);
      batches_taken++;
      batches_high.set($realtime, batches_taken);
      if (op_code == CMD_INVERT_QUERIES) query_batches_kept++;
    end
    next_batch++;
    in_batch = 0;
    if (next_batch == op_batches) begin
      state = DRAINING;
      check_drained();
    end
  endfunction

  function automatic void invert_beat(bit [255:0] data);
    if (!in_batch) begin
      if (slot_now() != slot_of_lane(next_batch % 8))
        fail($sformatf("cycle %0d: batch %0d started at slot %0d, lane %0d's slot is %0d",
                       cycle, next_batch, slot_now(), next_batch % 8, slot_of_lane(next_batch % 8)));
      in_batch = 1;
      batch_first = cycle;
      beats_taken = 0;
      batch_dropped = 0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      batch_value[8 * beats_taken + slot] = data[32 * slot +: 31];
      batch_counted[8 * beats_taken + slot] = data[32 * slot + 31];
      if (data[32 * slot +: 31] >= MODULUS)
        fail($sformatf("cycle %0d: bench sent a non-canonical value", cycle));
    end
    beats_taken++;
    if (beats_taken == 8) finish_batch();
  endfunction

  function automatic void check_drained();
    if (state != DRAINING) return;
    foreach (records[entry]) if (!records[entry].done) return;
    if (op_code == CMD_INVERT_QUERIES && !query_sum_due) begin
      query_sum_due = 1;
      last_inverse_cycle = cycle;
      return;
    end
    if (op_code == CMD_INVERT_QUERIES) return;
    complete_operation();
  endfunction

  // Egress: inverse halves
  function automatic void inverse_half(int half, bit [12:0] tag, bit [127:0] data);
    int key;
    int value;
    int lane;
    batch_record record;
    int found;
    key = int'(tag[11:6]);
    value = int'(tag[5:0]);
    lane = key % 8;
    if (lane % 2 != half)
      fail($sformatf("cycle %0d: inverse of batch %0d (lane %0d) in half %0d", cycle, key, lane, half));
    found = -1;
    foreach (records[entry])
      if (found < 0 && !records[entry].done && records[entry].kind == out_kind &&
          records[entry].number % 64 == key)
        found = entry;
    if (found < 0) begin
      fail($sformatf("cycle %0d: unexpected inverse kind %0d batch %0d value %0d data %s",
                     cycle, out_kind, key, value, ext_text(data)));
      return;
    end
    record = records[found];
    if (value != record.next_value)
      fail($sformatf("cycle %0d: batch %0d sent value %0d, expected value %0d next",
                     cycle, record.number, value, record.next_value));
    if (record.next_value == 63) begin
      int latency;
      latency = int'(cycle - record.first_beat_cycle);
      if (latency_reference < 0) begin
        latency_reference = latency;
        note($sformatf("first inverse latency %0d cycles (batch %0d)", latency, record.number));
      end else if (latency != latency_reference)
        fail($sformatf("cycle %0d: batch %0d latency %0d cycles, earlier batches %0d",
                       cycle, record.number, latency, latency_reference));
      if (latency > LATENCY_BOUND)
        fail($sformatf("cycle %0d: batch %0d latency %0d above %0d", cycle, record.number, latency, LATENCY_BOUND));
    end else if (cycle != record.last_cycle + FRAME) begin
      fail($sformatf("cycle %0d: batch %0d value %0d came %0d cycles after the previous one, expected %0d",
                     cycle, record.number, value, cycle - record.last_cycle, FRAME));
    end
    if (value >= 0 && value < 64 && data != record.inverse[value])
      fail($sformatf("cycle %0d: %s batch %0d value %0d lane %0d is %s, expected %s",
                     cycle, out_kind == KIND_TABLE_INV ? "TABLE_INV" : "QUERY_INV", record.number,
                     value, lane, ext_text(data), ext_text(record.inverse[value])));
    if (lane_last_inverse[lane] >= 0 && cycle - lane_last_inverse[lane] > op_interval_max)
      op_interval_max = int'(cycle - lane_last_inverse[lane]);
    lane_last_inverse[lane] = cycle;
    record.last_cycle = cycle;
    record.next_value--;
    inverses_seen++;
    if (record.next_value < 0) begin
      record.done = 1;
      batches_done++;
      batches_low.set($realtime, batches_done);
      if (record.kind == KIND_TABLE_INV)
        for (int value_index = 0; value_index < 64; value_index++) begin
          int row;
          row = 8 * (64 * (record.number / 8) + value_index) + record.number % 8;
          table_inverse[row] = record.inverse[value_index];
          row_known[row] = 1;
        end
    end
  endfunction

  function automatic void egress_beat();
    string text;
    text = $sformatf("kind %0d tag %08h data %064h", out_kind, out_tag, out_data);
    case (out_kind)
      KIND_TABLE_INV, KIND_QUERY_INV: begin
        bit expected_kind;
        expected_kind = (state == INVERTING || state == DRAINING) &&
                        ((out_kind == KIND_TABLE_INV) == (op_code == CMD_INVERT_TABLE));
        if (!expected_kind) begin
          fail($sformatf("cycle %0d: inverse beat outside its operation: %s", cycle, text));
          return;
        end
        if (!out_tag[12] && !out_tag[25])
          fail($sformatf("cycle %0d: inverse beat with no valid half: %s", cycle, text));
        if (out_tag[31:26] != 0)
          fail($sformatf("cycle %0d: inverse beat with tag bits 31:26 set: %s", cycle, text));
        if (out_tag[12] && out_tag[25] && (out_tag[8:6] >> 1) != (out_tag[21:19] >> 1))
          fail($sformatf("cycle %0d: inverse beat mixes lane pairs: %s", cycle, text));
        for (int half = 0; half < 2; half++) begin
          bit [12:0] tag;
          tag = out_tag[13 * half +: 13];
          if (tag[12]) inverse_half(half, tag, out_data[128 * half +: 128]);
          else if (out_data[128 * half +: 128] != 0)
            fail($sformatf("cycle %0d: invalid half %0d with data: %s", cycle, half, text));
        end
        check_drained();
      end
      KIND_QUERY_SUM: begin
        if (state != DRAINING || op_code != CMD_INVERT_QUERIES || !query_sum_due) begin
          fail($sformatf("cycle %0d: QUERY_SUM before the last inverse or outside INVERT_QUERIES: %s", cycle, text));
          return;
        end
        if (out_data[127:0] != query_sum)
          fail($sformatf("cycle %0d: QUERY_SUM is %s, expected %s", cycle, ext_text(out_data[127:0]),
                         ext_text(query_sum)));
        if (out_tag != query_batches_kept)
          fail($sformatf("cycle %0d: QUERY_SUM tag %0d, expected %0d batches kept of %0d", cycle, out_tag,
                         query_batches_kept, query_batches_taken));
        last_query_sum = out_data[127:0];
        query_sums_seen++;
        complete_operation();
      end
      KIND_ROUND_A, KIND_ROUND_B, KIND_FINAL: begin
        if (state != SUMCHECKING) begin
          fail($sformatf("cycle %0d: sumcheck beat outside SUMCHECK: %s", cycle, text));
          return;
        end
            if (out_kind == KIND_ROUND_A && sc_step == 0) begin
          if (out_tag != sc_round)
            fail($sformatf("cycle %0d: ROUND_A tag %0d, expected round %0d", cycle, out_tag, sc_round));
          if (out_data[127:0] != sc_g0 || out_data[255:128] != sc_g1)
            fail($sformatf("cycle %0d: ROUND_A %0d g(0) %s g(1) %s, expected %s %s", cycle, sc_round,
                           ext_text(out_data[127:0]), ext_text(out_data[255:128]), ext_text(sc_g0),
                           ext_text(sc_g1)));
          if (sc_round == 1) last_claim = ext_add(out_data[127:0], out_data[255:128]);
          sc_step = 1;
        end else if (out_kind == KIND_ROUND_B && sc_step == 1) begin
          if (out_tag != sc_round)
            fail($sformatf("cycle %0d: ROUND_B tag %0d, expected round %0d", cycle, out_tag, sc_round));
          if (out_data[127:0] != sc_g2 || out_data[255:128] != 0)
            fail($sformatf("cycle %0d: ROUND_B %0d is %s (upper %s), expected g(2) %s", cycle, sc_round,
                           ext_text(out_data[127:0]), ext_text(out_data[255:128]), ext_text(sc_g2)));
          sc_step = 2;
          publish_status();
        end else if (out_kind == KIND_FINAL && sc_step == 3) begin
          if (out_tag != 0) fail($sformatf("cycle %0d: FINAL tag %08h, expected zero", cycle, out_tag));
          if (out_data[127:0] != sc_m[0] || out_data[255:128] != sc_t[0])
            fail($sformatf("cycle %0d: FINAL m %s t %s, expected %s %s", cycle, ext_text(out_data[127:0]),
                           ext_text(out_data[255:128]), ext_text(sc_m[0]), ext_text(sc_t[0])));
          last_final_m = out_data[127:0];
          finals_seen++;
          complete_operation();
        end else begin
          fail($sformatf("cycle %0d: sumcheck beat out of order in round %0d (step %0d): %s", cycle,
                         sc_round, sc_step, text));
        end
      end
      default: fail($sformatf("cycle %0d: egress beat of unknown kind: %s", cycle, text));
    endcase
  endfunction

  function automatic void challenge(ext_t value);
    if (state == SUMCHECKING && sc_step == 2) begin
      sumcheck_fold(value);
      sc_round++;
        if (sc_round > op_k) sc_step = 3;
      else begin
        sumcheck_round_values();
        sc_step = 0;
      end
      publish_status();
    end else begin
      flag(ERR_CHALLENGE, "challenge while none was expected");
    end
  endfunction

  function automatic void check_ready();
    bit must_be_high;
    bit must_be_low;
    must_be_high = 0;
    must_be_low = 0;
    case (state)
      IDLE, COUNTING: begin
        must_be_low = cycle < ready_low_until;
        must_be_high = cycle >= ready_high_from;
      end
      INVERTING: begin
        if (in_batch) must_be_high = 1;
        else if (slot_now() == slot_of_lane(next_batch % 8))
          must_be_high = !(next_batch == 0 && cycle <= op_cycle + READY_TOLERANCE / 2);
        else must_be_low = 1;
      end
      DRAINING, SUMCHECKING: must_be_low = 1;
      default: ;
    endcase
    if (must_be_high && in_ready !== 1'b1)
      fail($sformatf("cycle %0d: in_ready is %b, expected high (state %s, slot %0d, batch %0d)",
                     cycle, in_ready, state.name(), slot_now(), next_batch));
    if (must_be_low && in_ready !== 1'b0)
      fail($sformatf("cycle %0d: in_ready is %b, expected low (state %s, slot %0d, batch %0d)",
                     cycle, in_ready, state.name(), slot_now(), next_batch));
  endfunction

  function automatic void check_timeouts();
    foreach (records[entry]) begin
      batch_record record;
      longint due;
      record = records[entry];
      if (record.done || record.late_reported) continue;
      if (record.next_value == 63)
        due = record.first_beat_cycle + ((latency_reference >= 0) ? latency_reference : LATENCY_BOUND);
      else due = record.last_cycle + FRAME;
      if (cycle > due) begin
        fail($sformatf("cycle %0d: batch %0d value %0d not sent by cycle %0d", cycle, record.number,
                       record.next_value, due));
        record.late_reported = 1;
      end
    end
    if (query_sum_due && state == DRAINING && cycle > last_inverse_cycle + QUERY_SUM_WAIT) begin
      fail($sformatf("cycle %0d: no QUERY_SUM %0d cycles after the last inverse", cycle, QUERY_SUM_WAIT));
      query_sum_due = 0;
      complete_operation();
    end
  endfunction

  // in_ready must hold through the cycle while the ingress inputs change in its middle
  logic ready_early;

  always @(posedge clk) begin
    #(core_period_ns / 4);
    ready_early = in_ready;
  end

  always @(posedge clk) begin
    cycle++;
    if (state != RESET && state != CLEARING && ready_early !== in_ready)
      fail($sformatf("cycle %0d: in_ready went from %b to %b inside the cycle, after the ingress inputs changed",
                     cycle, ready_early, in_ready));
    core_cycle = cycle;

    if (rst_n !== 1'b1) begin
      if (state != RESET) begin
        reset_model();
        reset_cycles = 0;
      end
      reset_cycles++;
      if (reset_cycles > RESET_OUTPUT_CYCLES) begin
        if (in_ready !== 1'b0) fail($sformatf("cycle %0d: in_ready %b during core reset", cycle, in_ready));
        if (out_valid !== 1'b0) fail($sformatf("cycle %0d: out_valid %b during core reset", cycle, out_valid));
      end
    end else if (state == RESET) begin
      state = CLEARING;
      release_cycles = 0;
      clearing_reported = 0;
      publish_status();
    end

    if (state != RESET) begin
      if (state == CLEARING) release_cycles++;
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("cycle %0d: in_ready %b out_valid %b unknown", cycle, in_ready, out_valid));
      if (out_valid !== 1'b1 && (out_kind !== 0 || out_tag !== 0 || out_data !== 0))
        fail($sformatf("cycle %0d: out_valid low with kind %h tag %h data %h", cycle, out_kind, out_tag, out_data));
      if (out_valid === 1'b1 && ($isunknown(out_kind) || $isunknown(out_tag) || $isunknown(out_data)))
        fail($sformatf("cycle %0d: egress beat with unknown bits", cycle));

      if (chal_valid === 1'b1) challenge(chal_data);

      if (out_valid === 1'b1) begin
        if (state == CLEARING) fail($sformatf("cycle %0d: egress beat while clearing after reset", cycle));
        else egress_beat();
      end

      if (state == CLEARING) begin
        if (in_ready === 1'b1) begin
          if (release_cycles < 4)
            fail($sformatf("cycle %0d: in_ready high %0d cycles after the reset release", cycle, release_cycles));
          clearing_cycles_last = release_cycles;
          slot_base = cycle;
          state = IDLE;
          ready_low_until = cycle;
          ready_high_from = cycle;
          publish_status();
        end else if (release_cycles > CLEARING_BOUND && !clearing_reported) begin
          fail($sformatf("cycle %0d: in_ready still low %0d cycles after the reset release", cycle, release_cycles));
          clearing_reported = 1;
        end
      end

      if (state == INVERTING && in_batch && !batch_dropped && beats_taken < 8) begin
        bit taking;
        taking = in_valid && in_ready === 1'b1 && !in_cmd;
        if (!taking && cycle >= batch_first + SLOT_SPACING * beats_taken) begin
          batch_dropped = 1;
          batches_dropped++;
          flag(ERR_UNDERRUN, $sformatf("batch %0d beat %0d", next_batch, beats_taken));
        end
      end

      if (state != CLEARING) check_ready();

      if (in_valid && in_ready === 1'b1 && state != CLEARING) begin
        if (state == IDLE) begin
          ready_low_until = cycle;
          ready_high_from = cycle + READY_TOLERANCE;
        end
        if (in_cmd) begin
          if (state == IDLE) start_command(in_data);
          else if (state == COUNTING || state == INVERTING) begin
            flag(ERR_BAD_BEAT, "command inside an operation");
            if (state == COUNTING && ready_high_from < cycle + READY_TOLERANCE)
              ready_high_from = cycle + READY_TOLERANCE;
          end
          else fail($sformatf("cycle %0d: command taken in state %s", cycle, state.name()));
        end else begin
          if (state == IDLE) flag(ERR_BAD_BEAT, "data beat with no operation");
          else if (state == COUNTING) count_beat(in_data);
          else if (state == INVERTING) invert_beat(in_data);
          else fail($sformatf("cycle %0d: data beat taken in state %s", cycle, state.name()));
        end
      end

      check_timeouts();
    end
  end

endmodule
