// Ring-side checker of lue_top. Every packet must come out one clk_ring cycle
// after it went in, forwarded or served as the register map says; reads of the
// core's copies are checked against the core monitor's history. Packets around
// a ring reset are dropped as the reset rules say.
module lue_ring_monitor
  import lue_tb_pkg::*;
(
  input logic clk_ring,
  input logic rst_ring_n,
  input logic ring_in_valid,
  input logic ring_in_write,
  input logic ring_in_done,
  input logic [3:0] ring_in_hop,
  input logic [7:0] ring_in_addr,
  input logic [31:0] ring_in_data,
  input logic ring_out_valid,
  input logic ring_out_write,
  input logic ring_out_done,
  input logic [3:0] ring_out_hop,
  input logic [7:0] ring_out_addr,
  input logic [31:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {DROP, MAYBE, KEEP} fate_t;

  typedef struct {
    bit valid;
    bit write;
    bit done;
    bit [3:0] hop;
    bit [7:0] address;
    bit [31:0] data;
    fate_t fate;
    bit check_data;
    bit copy_read;
    realtime when;
  } expected_t;

  longint ring_cycle = 0;
  int low_edges = 0;
  int high_edges = 1000;
  bit [31:0] scratch = 0;
  bit scratch_unsure = 0;
  expected_t expected;
  bit started = 0;
  int packets_checked = 0;

  function automatic bit mapped(bit [7:0] address);
    return address <= REG_SCRATCH;
  endfunction

  always @(posedge clk_ring) begin
    expected_t next;
    ring_cycle++;

    if (rst_ring_n !== 1'b1) begin
      if (low_edges == 0) begin
        scratch = 0;
        scratch_unsure = 0;
        if ($realtime - last_clear_time < 12 * ring_period_ns) begin
          errors_uncertain |= last_clear_mask;
          errors_copy.set($realtime, errors_expected, ~errors_uncertain);
        end
      end
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges > 0) ring_reset_release = $realtime;
      low_edges = 0;
      high_edges++;
    end

    // Output of the packet taken at the previous edge
    if (started) begin
      bit quiet;
      quiet = (low_edges >= 4) || (high_edges >= 1 && high_edges <= 4 && ring_reset_release > 0);
      if (quiet && ring_out_valid !== 1'b0)
        fail($sformatf("ring cycle %0d: ring_out_valid %b during or just after the ring reset", ring_cycle,
                       ring_out_valid));
      else if (!quiet && low_edges == 0 && $isunknown(ring_out_valid))
        fail($sformatf("ring cycle %0d: ring_out_valid unknown", ring_cycle));
      else if (ring_out_valid === 1'b1 && !quiet) begin
        if (!expected.valid || expected.fate == DROP)
          fail($sformatf("ring cycle %0d: packet out with none due (addr %02h data %08h)", ring_cycle,
                         ring_out_addr, ring_out_data));
        else begin
          packets_checked++;
          if (ring_out_write !== expected.write || ring_out_done !== expected.done ||
              ring_out_hop !== expected.hop || ring_out_addr !== expected.address)
            fail($sformatf("ring cycle %0d: packet out write %b done %b hop %0d addr %02h, expected %b %b %0d %02h",
                           ring_cycle, ring_out_write, ring_out_done, ring_out_hop, ring_out_addr,
                           expected.write, expected.done, expected.hop, expected.address));
          if (expected.check_data && ring_out_data !== expected.data)
            fail($sformatf("ring cycle %0d: packet out addr %02h data %08h, expected %08h", ring_cycle,
                           ring_out_addr, ring_out_data, expected.data));
          if (expected.copy_read) begin
            copy_read_t read;
            read.address = expected.address;
            read.value = ring_out_data;
            read.when = expected.when;
            if ($isunknown(ring_out_data))
              fail($sformatf("ring cycle %0d: copy read with unknown bits %h", ring_cycle, ring_out_data));
            else copy_reads.push_back(read);
          end
        end
      end else if (!quiet && ring_out_valid === 1'b0 && expected.valid && expected.fate == KEEP) begin
        fail($sformatf("ring cycle %0d: packet to addr %02h hop %0d was not forwarded", ring_cycle,
                       expected.address, expected.hop));
      end
    end
    started = 1;

    // Packet taken at this edge
    next.valid = ring_in_valid === 1'b1;
    next.write = ring_in_write;
    next.done = ring_in_done;
    next.hop = ring_in_hop;
    next.address = ring_in_addr;
    next.data = ring_in_data;
    next.check_data = 1;
    next.copy_read = 0;
    next.when = $realtime;
    if (low_edges >= 3 || (high_edges >= 1 && high_edges <= 3)) next.fate = DROP;
    else if (low_edges >= 1 || high_edges == 4) next.fate = MAYBE;
    else next.fate = KEEP;
    if (next.valid && next.fate != DROP) begin
      if (ring_in_done || ring_in_hop != 0) begin
        if (ring_in_hop != 0) next.hop = ring_in_hop - 1;
      end else begin
        next.done = 1;
        if (ring_in_write) begin
          if (!mapped(ring_in_addr)) next.check_data = 0;
          if (ring_in_addr == REG_SCRATCH) begin
            if (next.fate == KEEP) begin
              scratch = ring_in_data;
              scratch_unsure = 0;
            end else if (high_edges == 4) begin
              scratch_unsure = 1;
            end
          end
          if (ring_in_addr == REG_ERRORS && ring_in_data != 0) begin
            last_clear_time = $realtime;
            last_clear_mask = ring_in_data;
            errors_expected &= ~ring_in_data;
            errors_copy.set_limited($realtime, errors_expected,
                                    CLEAR_VISIBLE_RING_CYCLES * ring_period_ns);
            if (next.fate == MAYBE) errors_uncertain |= ring_in_data;
            else errors_uncertain &= ~ring_in_data;
          end
        end else begin
          case (ring_in_addr)
            REG_ID: next.data = ID_VALUE;
            REG_SCRATCH: begin
              next.data = scratch;
              next.check_data = next.fate == KEEP && !scratch_unsure;
            end
            REG_STATUS, REG_ERRORS, REG_QUERIES, REG_BATCHES: begin
              next.check_data = 0;
              next.copy_read = 1;
            end
            default: next.data = 0;
          endcase
        end
      end
    end
    expected = next;

    check_copy_reads($realtime, 0);
  end

endmodule
