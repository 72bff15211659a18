// Index crossbar of the COUNT beats. A held beat keeps a mask of its still
// pending slots, and eight first-one pickers hand out one slot to each lane in
// every cycle. The beat is released in the cycle in which its last pending
// slot goes out, and the next beat may be taken in that cycle, so the ready
// predictions below are exact.
module lue_crossbar (
    input  logic         clk,
    input  logic         rst,
    input  logic [3:0]   k,
    input  logic         load,
    input  logic         load_ready,
    input  logic [255:0] in_data,
    output logic         load_spread,
    output logic         holding,
    output logic         release_now,
    output logic         release_next,
    output logic [7:0]   pick_sel,
    output logic [255:0] pick_data,
    output logic         fresh,
    output logic [3:0]   fresh_count,
    output logic         range_error
);

    logic [7:0]  pending;
    logic [11:0] row [8];
    logic        fresh_q;
    logic        range_error_q;

    logic [7:0]  load_valid;
    logic [7:0]  load_in_range;
    logic [7:0]  load_pending;
    logic [7:0]  load_lane_slots [8];
    logic [7:0]  live [8];
    logic [7:0]  pick [8];
    logic [7:0]  served;
    logic [7:0]  lane_two;
    logic [7:0]  lane_three;
    logic [7:0]  load_lane_two;

    // one, two and three or more of eight bits
    function automatic logic at_least_two(logic [7:0] bits);
        logic [3:0] one_a;
        logic [3:0] two_a;
        logic [1:0] one_b;
        logic [1:0] two_b;
        for (int n = 0; n < 4; n++) begin
            one_a[n] = bits[2 * n] | bits[2 * n + 1];
            two_a[n] = bits[2 * n] & bits[2 * n + 1];
        end
        for (int n = 0; n < 2; n++) begin
            one_b[n] = one_a[2 * n] | one_a[2 * n + 1];
            two_b[n] = two_a[2 * n] | two_a[2 * n + 1] | (one_a[2 * n] & one_a[2 * n + 1]);
        end
        return two_b[0] | two_b[1] | (one_b[0] & one_b[1]);
    endfunction

    function automatic logic at_least_three(logic [7:0] bits);
        logic [1:0] count_a [4];
        logic [1:0] count_b [2];
        logic [2:0] sum;
        for (int n = 0; n < 4; n++) begin
            count_a[n] = {1'b0, bits[2 * n]} + {1'b0, bits[2 * n + 1]};
        end
        for (int n = 0; n < 2; n++) begin
            sum = {1'b0, count_a[2 * n]} + {1'b0, count_a[2 * n + 1]};
            count_b[n] = sum[2] ? 2'd3 : sum[1:0];
        end
        sum = {1'b0, count_b[0]} + {1'b0, count_b[1]};
        return sum >= 3'd3;
    endfunction

    // slots of the offered beat
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            load_valid[s] = in_data[32 * s + 31];
            case (k)
                4'd9: load_in_range[s] = in_data[32 * s + 11 -: 3] == 3'b000;
                4'd10: load_in_range[s] = in_data[32 * s + 11 -: 2] == 2'b00;
                4'd11: load_in_range[s] = ~in_data[32 * s + 11];
                default: load_in_range[s] = 1'b1;
            endcase
        end
        load_pending = load_valid & load_in_range;
        for (int lane = 0; lane < 8; lane++) begin
            for (int s = 0; s < 8; s++) begin
                load_lane_slots[lane][s] = load_pending[s] & (in_data[32 * s +: 3] == 3'(lane));
            end
            load_lane_two[lane] = at_least_two(load_lane_slots[lane]);
        end
        load_spread = ~|load_lane_two;
    end

    function automatic logic [3:0] count_ones(logic [7:0] bits);
        logic [3:0] count;
        count = '0;
        for (int n = 0; n < 8; n++) begin
            count = count + 4'(bits[n]);
        end
        return count;
    endfunction

    // held beat
    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= '0;
            fresh_q <= 1'b0;
            range_error_q <= 1'b0;
        end else if (load) begin
            pending <= load_pending;
            fresh_q <= 1'b1;
            range_error_q <= |(load_valid & ~load_in_range);
        end else begin
            pending <= pending & ~served;
            fresh_q <= 1'b0;
            range_error_q <= 1'b0;
        end
    end

    // Rows follow in_data whenever a beat may be taken. Without a take the
    // pending mask is empty, so they are not read.
    always_ff @(posedge clk) begin
        if (load_ready) begin
            for (int s = 0; s < 8; s++) begin
                row[s] <= in_data[32 * s +: 12];
            end
        end
    end

    // first-one pickers
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            for (int s = 0; s < 8; s++) begin
                live[lane][s] = pending[s] & (row[s][2:0] == 3'(lane));
            end
            pick[lane] = live[lane] & ~(live[lane] - 8'd1);
            lane_two[lane] = at_least_two(live[lane]);
            lane_three[lane] = at_least_three(live[lane]);
        end
        served = '0;
        pick_data = '0;
        for (int lane = 0; lane < 8; lane++) begin
            served = served | pick[lane];
            pick_sel[lane] = |live[lane];
            for (int s = 0; s < 8; s++) begin
                pick_data[32 * lane +: 9] = pick_data[32 * lane +: 9] | ({9{pick[lane][s]}} & row[s][11:3]);
            end
        end
    end

    assign holding = |pending;
    assign release_now = ~|lane_two;
    assign release_next = ~|lane_three;
    assign fresh = fresh_q;
    assign fresh_count = count_ones(pending & {8{fresh_q}});
    assign range_error = range_error_q;

endmodule
