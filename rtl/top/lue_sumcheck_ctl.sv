// Sequencer of a SUMCHECK. The lanes run rounds 1 to k - 3: we broadcast
// SUMCHECK, wait for the eight parts of each round, send the round's two
// beats and pass each challenge back as a CHALLENGE transfer. After the
// challenge of round k - 3 the lanes' FINAL pairs are loaded into the last
// rounds unit, which produces rounds k - 2 to k and the FINAL pair.
module lue_sumcheck_ctl
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    input  logic         start,
    input  logic [3:0]   k,
    output logic         done,

    // broadcast transfers
    output logic         message_valid,
    output logic [2:0]   message_op,
    output logic [15:0]  message_info,
    output logic [127:0] message_data,
    input  logic         message_taken,

    // lane rounds
    output logic         parts_clear,
    input  logic         parts_low_valid,
    input  logic         parts_valid,
    input  ext_t         parts_g0,
    input  ext_t         parts_g1,
    input  ext_t         parts_g2,
    input  logic         finals_ready,

    // last rounds
    output logic         top_load,
    input  logic         top_round_valid,
    input  ext_t         top_round_g0,
    input  ext_t         top_round_g1,
    input  ext_t         top_round_g2,
    output logic         top_challenge_valid,
    input  logic         top_final_valid,
    input  ext_t         top_final_m,
    input  ext_t         top_final_t,

    // challenges
    output logic         wait_start,
    input  logic         challenge_taken,
    input  ext_t         challenge,

    // egress beats
    output logic         side_valid,
    output logic [3:0]   side_kind,
    output logic [31:0]  side_tag,
    output logic [255:0] side_data
);

    typedef enum logic [3:0] {
        SC_IDLE,
        SC_PARTS,
        SC_BEAT_A,
        SC_BEAT_B,
        SC_CHALLENGE,
        SC_BROADCAST,
        SC_FINALS,
        SC_TOP_ROUND,
        SC_TOP_FINAL,
        SC_FINAL_BEAT
    } state_t;

    state_t     state;
    logic [3:0] k_q;
    logic [3:0] round;
    logic       lane_round;
    logic       start_pending;
    logic       wait_pending;
    logic       wait_late;
    ext_t       value_0;
    ext_t       value_1;
    ext_t       value_2;

    assign lane_round = round <= (k_q - 4'd3);

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= SC_IDLE;
            k_q <= '0;
            round <= '0;
            start_pending <= 1'b0;
            wait_pending <= 1'b0;
            wait_late <= 1'b0;
        end else begin
            wait_pending <= 1'b0;
            wait_late <= wait_pending;
            case (state)
                SC_IDLE: begin
                    if (start) begin
                        state <= SC_PARTS;
                        k_q <= k;
                        round <= 4'd1;
                        start_pending <= 1'b1;
                    end
                end
                SC_PARTS: begin
                    if (message_taken) begin
                        start_pending <= 1'b0;
                    end
                    if (parts_valid) begin
                        state <= SC_BEAT_A;
                    end
                end
                SC_BEAT_A: begin
                    state <= SC_BEAT_B;
                end
                SC_BEAT_B: begin
                    state <= SC_CHALLENGE;
                    wait_pending <= 1'b1;
                end
                SC_CHALLENGE: begin
                    if (challenge_taken) begin
                        if (lane_round) begin
                            state <= SC_BROADCAST;
                        end else if (round == k_q) begin
                            state <= SC_TOP_FINAL;
                        end else begin
                            state <= SC_TOP_ROUND;
                            round <= round + 4'd1;
                        end
                    end
                end
                SC_BROADCAST: begin
                    if (message_taken) begin
                        round <= round + 4'd1;
                        state <= (round == (k_q - 4'd3)) ? SC_FINALS : SC_PARTS;
                    end
                end
                SC_FINALS: begin
                    if (finals_ready) begin
                        state <= SC_TOP_ROUND;
                    end
                end
                SC_TOP_ROUND: begin
                    if (top_round_valid) begin
                        state <= SC_BEAT_A;
                    end
                end
                SC_TOP_FINAL: begin
                    if (top_final_valid) begin
                        state <= SC_FINAL_BEAT;
                    end
                end
                SC_FINAL_BEAT: begin
                    state <= SC_IDLE;
                end
                default: begin
                    state <= SC_IDLE;
                end
            endcase
        end
    end

    // values of the beats
    // the lanes' g(0) and g(1) come a cycle ahead of their g(2)
    always_ff @(posedge clk) begin
        if ((state == SC_PARTS) & parts_low_valid) begin
            value_0 <= parts_g0;
            value_1 <= parts_g1;
        end else if ((state == SC_PARTS) & parts_valid) begin
            value_2 <= parts_g2;
        end else if ((state == SC_TOP_ROUND) & top_round_valid) begin
            value_0 <= top_round_g0;
            value_1 <= top_round_g1;
            value_2 <= top_round_g2;
        end else if ((state == SC_TOP_FINAL) & top_final_valid) begin
            value_0 <= top_final_m;
            value_1 <= top_final_t;
        end
    end

    // transfers
    assign message_valid = start_pending | (state == SC_BROADCAST);
    assign message_op = start_pending ? DN_SUMCHECK : DN_CHALLENGE;
    assign message_info = {12'd0, k_q};
    assign message_data = challenge;

    assign parts_clear = ((state == SC_IDLE) & start) | ((state == SC_FINALS) & finals_ready);
    assign top_load = (state == SC_FINALS) & finals_ready;
    assign top_challenge_valid = (state == SC_CHALLENGE) & challenge_taken & ~lane_round;

    // ROUND_B is on the output two cycles after this unit offers it, and the
    // wait begins in the cycle after that
    assign wait_start = wait_late;

    // egress beats
    always_comb begin
        side_valid = 1'b0;
        side_kind = '0;
        side_tag = {28'd0, round};
        side_data = '0;
        case (state)
            SC_BEAT_A: begin
                side_valid = 1'b1;
                side_kind = KIND_ROUND_A;
                side_data = {value_1, value_0};
            end
            SC_BEAT_B: begin
                side_valid = 1'b1;
                side_kind = KIND_ROUND_B;
                side_data = {128'd0, value_2};
            end
            SC_FINAL_BEAT: begin
                side_valid = 1'b1;
                side_kind = KIND_FINAL;
                side_tag = '0;
                side_data = {value_1, value_0};
            end
            default: begin
            end
        endcase
    end

    assign done = state == SC_FINAL_BEAT;

endmodule
