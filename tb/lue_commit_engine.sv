// Commitment engine: answers each round's second beat with a challenge
module lue_commit_engine
  import lue_field_pkg::*;
  import lue_tb_pkg::*;
(
  input logic clk,
  input logic out_valid,
  input logic [3:0] out_kind,
  input logic [31:0] out_tag,
  output logic chal_valid,
  output logic [127:0] chal_data
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;
  longint due = -1;
  bit second_due = 0;

  initial begin
    chal_valid = 0;
    chal_data = 0;
  end

  function automatic ext_t next_challenge();
    if (preset_challenges.size() > 0) return preset_challenges.pop_front();
    return rand_ext();
  endfunction

  always @(posedge clk) begin
    cycle++;
    chal_valid <= 0;
    chal_data <= {rand32(), rand32(), rand32(), rand32()};
    if (out_valid === 1'b1 && out_kind == KIND_ROUND_B) begin
      due = cycle + rand_range(challenge_delay_min, challenge_delay_max) - 1;
      if (out_tag == challenge_hold_round) due += challenge_hold_cycles;
    end
    // One cycle after ROUND_A, which is the cycle of ROUND_B when the two are adjacent
    if (challenge_early && out_valid === 1'b1 && out_kind == KIND_ROUND_A) begin
      chal_valid <= 1;
      chal_data <= rand_ext();
    end else if (due >= 0 && cycle >= due) begin
      chal_valid <= 1;
      chal_data <= next_challenge();
      challenges_sent++;
      due = -1;
      second_due = challenge_double;
    end else if (second_due || challenge_inject > 0) begin
      chal_valid <= 1;
      chal_data <= rand_ext();
      if (second_due) second_due = 0;
      else challenge_inject--;
    end
  end

endmodule
