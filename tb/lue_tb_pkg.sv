// Constants, random source, reporting and shared records of the lue_top testbench
package lue_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import lue_field_pkg::*;

  // Schedule at LANE_MULTIPLIERS = 4
  localparam int FRAME = 7;
  localparam int SLOT_SPACING = 8 * FRAME;
  localparam int SLOT_PERIOD = 64 * FRAME;
  localparam int LATENCY_BOUND = 590;
  localparam int CLEARING_BOUND = 300;
  localparam int RESET_OUTPUT_CYCLES = 4;

  // Commands and egress kinds
  localparam bit [7:0] CMD_COUNT = 8'h01;
  localparam bit [7:0] CMD_INVERT_TABLE = 8'h02;
  localparam bit [7:0] CMD_INVERT_QUERIES = 8'h03;
  localparam bit [7:0] CMD_SUMCHECK = 8'h04;

  localparam bit [3:0] KIND_TABLE_INV = 4'd1;
  localparam bit [3:0] KIND_QUERY_INV = 4'd2;
  localparam bit [3:0] KIND_QUERY_SUM = 4'd3;
  localparam bit [3:0] KIND_ROUND_A = 4'd4;
  localparam bit [3:0] KIND_ROUND_B = 4'd5;
  localparam bit [3:0] KIND_FINAL = 4'd6;

  // Error flags
  localparam int ERR_INDEX_RANGE = 0;
  localparam int ERR_UNDERRUN = 1;
  localparam int ERR_CHALLENGE = 2;
  localparam int ERR_BAD_BEAT = 3;
  localparam int ERR_BAD_CMD = 4;

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_ERRORS = 8'h02;
  localparam bit [7:0] REG_QUERIES = 8'h03;
  localparam bit [7:0] REG_BATCHES = 8'h04;
  localparam bit [7:0] REG_SCRATCH = 8'h05;
  localparam bit [31:0] ID_VALUE = 32'h4C55_4501;

  // Copies are at most 16 ring cycles old; one more cycle covers the crossing
  localparam int COPY_AGE_RING_CYCLES = 16;
  localparam int COPY_MARGIN_RING_CYCLES = 3;
  localparam int CLEAR_VISIBLE_RING_CYCLES = 17;

  real core_period_ns = 0.901;
  real ring_period_ns = 10.0;

  // Random source of our own, so that both simulators draw the same stimulus
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int unsigned seed);
    random_state = {32'h2545_f491, seed} ^ 64'h9e37_79b9_7f4a_7c15;
    if (random_state == 0) random_state = 1;
    repeat (4) void'(rand32());
  endfunction

  function automatic bit [31:0] rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // One draw in eight is an edge value, for the carries of the multipliers
  function automatic base_t rand_base();
    base_t value;
    base_t edges[12] = '{0, 1, 2, MODULUS - 1, MODULUS - 2, MODULUS / 2, 32'h4000_0000, 32'h3fff_ffff,
                         32'h0001_0000, 32'h0000_ffff, 32'h5555_5555, 32'h2aaa_aaaa};
    if (rand32() % 8 == 0) return edges[rand32() % 12];
    value = rand32() & 32'h7fff_ffff;
    if (value == MODULUS) value = 0;
    return value;
  endfunction

  function automatic ext_t rand_ext();
    return {rand_base(), rand_base(), rand_base(), rand_base()};
  endfunction

  function automatic bit [255:0] rand256();
    bit [255:0] value;
    for (int word = 0; word < 8; word++) value[32*word +: 32] = rand32();
    return value;
  endfunction

  // Reporting
  int fail_count = 0;
  int fail_print_limit = 60;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= fail_print_limit)
      $display("BENCH FAIL %0t %s", $realtime, message);
    else if (fail_count == fail_print_limit + 1)
      $display("BENCH FAIL further failures not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t %s", $realtime, message);
  endfunction

  function automatic string ext_text(ext_t a);
    return $sformatf("%08h_%08h_%08h_%08h", a[127:96], a[95:64], a[63:32], a[31:0]);
  endfunction

  // Command beats
  function automatic bit [255:0] count_command(int k, int unsigned beats);
    bit [255:0] data;
    data = '0;
    data[7:0] = CMD_COUNT;
    data[11:8] = k[3:0];
    data[63:32] = beats;
    return data;
  endfunction

  function automatic bit [255:0] table_command(int k, ext_t alpha);
    bit [255:0] data;
    data = '0;
    data[7:0] = CMD_INVERT_TABLE;
    data[11:8] = k[3:0];
    data[255:128] = alpha;
    return data;
  endfunction

  function automatic bit [255:0] query_command(int batches, ext_t alpha);
    bit [255:0] data;
    data = '0;
    data[7:0] = CMD_INVERT_QUERIES;
    data[47:32] = batches[15:0];
    data[255:128] = alpha;
    return data;
  endfunction

  function automatic bit [255:0] sumcheck_command(int k);
    bit [255:0] data;
    data = '0;
    data[7:0] = CMD_SUMCHECK;
    data[11:8] = k[3:0];
    return data;
  endfunction

  // Fills the fields that a command ignores with random bits
  function automatic bit [255:0] scramble_ignored(bit [255:0] data);
    bit [255:0] noise;
    bit [255:0] used;
    noise = rand256();
    used = '0;
    used[7:0] = '1;
    case (data[7:0])
      CMD_COUNT: begin used[11:8] = '1; used[63:32] = '1; end
      CMD_INVERT_TABLE: begin used[11:8] = '1; used[255:128] = '1; end
      CMD_INVERT_QUERIES: begin used[47:32] = '1; used[255:128] = '1; end
      CMD_SUMCHECK: used[11:8] = '1;
      default: used = '1;
    endcase
    return (data & used) | (noise & ~used);
  endfunction

  // History of one register copy as the core holds it, for reads over the ring
  class copy_history;
    string name;
    realtime stamp[$];
    bit [31:0] value[$];
    bit [31:0] mask[$];
    realtime hold[$];

    function new(string name);
      this.name = name;
      stamp.push_back(0);
      value.push_back(0);
      mask.push_back('1);
      hold.push_back(0);
    endfunction

    // An entry may last no time at all, for an operation that completes at once
    function void set(realtime when, bit [31:0] new_value, bit [31:0] new_mask = '1);
      if (value[$] == new_value && mask[$] == new_mask) return;
      stamp.push_back(when);
      value.push_back(new_value);
      mask.push_back(new_mask);
      hold.push_back(0);
    endfunction

    // A cleared value may still be read until `visible_for` after the clear
    function void set_limited(realtime when, bit [31:0] new_value, realtime visible_for);
      hold[$] = visible_for;
      stamp.push_back(when);
      value.push_back(new_value);
      mask.push_back('1);
      hold.push_back(0);
    endfunction

    function bit [31:0] current();
      return value[$];
    endfunction

    // True when the read value equals the copy at some time of the window
    function bit holds(realtime read_time, realtime window, bit [31:0] read_value,
                         output string seen);
      seen = "";
      for (int entry = stamp.size() - 1; entry >= 0; entry--) begin
        realtime end_time;
        realtime age;
        if (stamp[entry] > read_time) continue;
        end_time = (entry == stamp.size() - 1) ? read_time : stamp[entry + 1];
        age = (hold[entry] > 0) ? hold[entry] : window;
        if (end_time + age < read_time) begin
          if (end_time + window < read_time) break;
          continue;
        end
        begin
          string item;
          bit known;
          item = $sformatf(" %08h/%08h", value[entry], mask[entry]);
          known = 0;
          for (int at = 0; at + item.len() <= seen.len(); at += item.len())
            if (seen.substr(at, at + item.len() - 1) == item) known = 1;
          if (!known) seen = {seen, item};
        end
        if (((read_value ^ value[entry]) & mask[entry]) == 0) return 1;
      end
      return 0;
    endfunction

    function bit [31:0] value_at(realtime when);
      for (int entry = stamp.size() - 1; entry >= 0; entry--)
        if (stamp[entry] <= when) return value[entry];
      return value[0];
    endfunction

    // Lowest and highest value over a window, for counters
    function void span(realtime from_time, realtime to_time, output bit [31:0] lowest,
                       output bit [31:0] highest);
      lowest = value_at(from_time);
      highest = lowest;
      for (int entry = 0; entry < stamp.size(); entry++) begin
        if (stamp[entry] <= from_time || stamp[entry] > to_time) continue;
        if (value[entry] < lowest) lowest = value[entry];
        if (value[entry] > highest) highest = value[entry];
      end
    endfunction

    function void forget_before(realtime when);
      while (stamp.size() > 2 && stamp[1] < when) begin
        void'(stamp.pop_front());
        void'(value.pop_front());
        void'(mask.pop_front());
        void'(hold.pop_front());
      end
    endfunction
  endclass

  // One batch of an inversion, from its first beat to its last inverse
  class batch_record;
    int number;
    bit [3:0] kind;
    longint first_beat_cycle;
    ext_t inverse[64];
    int next_value;
    longint last_cycle;
    bit done;
    bit late_reported;
  endclass

  copy_history status_copy = new("STATUS");
  copy_history errors_copy = new("ERRORS");
  copy_history queries_copy = new("QUERIES");
  copy_history batches_low = new("BATCHES done");
  copy_history batches_high = new("BATCHES taken");
  realtime core_reset_stamp[$];

  // What the core monitor reports to the tests
  bit [31:0] errors_expected = 0;
  bit [31:0] errors_uncertain = 0;
  realtime ring_reset_release = -1.0e9;
  realtime last_clear_time = -1.0e9;
  bit [31:0] last_clear_mask = 0;
  string core_state_text = "";
  bit core_idle = 0;
  bit core_in_reset = 1;
  bit core_clearing = 0;
  longint unsigned core_cycle = 0;
  longint unsigned operations_done = 0;
  int latency_reference = -1;
  int interval_max = 0;
  int count_first_cycle = -1;
  int count_last_cycle = -1;
  int count_queries = 0;
  int clearing_cycles_last = -1;
  ext_t last_query_sum = '0;
  ext_t last_claim = '0;
  ext_t last_final_m = '0;
  int query_sums_seen = 0;
  int finals_seen = 0;
  int inverses_seen = 0;
  int batches_dropped = 0;

  // Commitment engine settings
  int challenge_delay_min = 3;
  int challenge_delay_max = 3;
  int challenge_hold_round = 0;
  int challenge_hold_cycles = 0;
  bit challenge_double = 0;
  bit challenge_early = 0;
  int challenge_inject = 0;
  int challenges_sent = 0;

  // Challenges from a case file, used in order before random ones
  ext_t preset_challenges[$];

  // Expected results read from a case file
  typedef struct {
    bit [3:0] kind;
    int batch;
    int value;
    int lane;
    ext_t data;
  } case_inverse_t;

  typedef struct {
    bit [3:0] kind;
    bit [31:0] tag;
    bit [255:0] data;
  } case_beat_t;

  bit case_active = 0;
  case_inverse_t case_inverses[$];
  case_beat_t case_beats[$];

  // One ingress beat and when the source offers it
  typedef struct {
    bit command;
    bit [255:0] data;
    int gap;
    int after_first;
    bit first;
  } beat_t;

  // Snapshot reads over the ring, checked once the core history has caught up
  localparam real COPY_AHEAD_NS = 30.0;
  localparam real COPY_CHECK_DELAY_NS = 100.0;

  typedef struct {
    bit [7:0] address;
    bit [31:0] value;
    realtime when;
  } copy_read_t;

  copy_read_t copy_reads[$];
  int copy_reads_checked = 0;

  function automatic void check_copy_read(copy_read_t read);
    realtime window;
    string seen;
    bit good;
    bit [31:0] lowest;
    bit [31:0] highest;
    bit [31:0] unused;
    string register_name;
    window = (COPY_AGE_RING_CYCLES + COPY_MARGIN_RING_CYCLES) * ring_period_ns;
    copy_reads_checked++;
    if (read.value == 0 && read.when - ring_reset_release < window) return;
    seen = "";
    good = 0;
    register_name = $sformatf("%02h", read.address);
    case (read.address)
      REG_STATUS: register_name = status_copy.name;
      REG_ERRORS: register_name = errors_copy.name;
      REG_QUERIES: register_name = queries_copy.name;
      REG_BATCHES: register_name = "BATCHES";
      default: ;
    endcase
    case (read.address)
      REG_STATUS: good = status_copy.holds(read.when + COPY_AHEAD_NS, window + COPY_AHEAD_NS, read.value, seen);
      REG_ERRORS: good = errors_copy.holds(read.when + COPY_AHEAD_NS, window + COPY_AHEAD_NS, read.value, seen);
      REG_QUERIES: begin
        queries_copy.span(read.when - window, read.when, lowest, highest);
        good = read.value >= lowest && read.value <= highest;
        seen = $sformatf(" %0d to %0d", lowest, highest);
      end
      REG_BATCHES: begin
        batches_low.span(read.when - window, read.when, lowest, unused);
        batches_high.span(read.when - window, read.when, unused, highest);
        good = read.value >= lowest && read.value <= highest;
        seen = $sformatf(" %0d to %0d", lowest, highest);
      end
      default: good = 0;
    endcase
    if (!good)
      fail($sformatf("ring read of %s at %0t returned %08h, expected one of%s", register_name,
                     read.when, read.value, seen));
  endfunction

  function automatic void check_copy_reads(realtime now, bit all);
    while (copy_reads.size() > 0 && (all || copy_reads[0].when + COPY_CHECK_DELAY_NS < now))
      check_copy_read(copy_reads.pop_front());
  endfunction

endpackage
