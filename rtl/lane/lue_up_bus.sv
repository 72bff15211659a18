// Up-bus output registers of a lane.
module lue_up_bus
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    input  logic         total_valid,
    input  ext_t         total_value,
    input  logic [5:0]   total_batch,
    input  logic         inverse_valid,
    input  ext_t         inverse_value,
    input  logic [13:0]  inverse_info,
    input  logic         query_sum_valid,
    input  ext_t         query_sum,
    input  logic         round_valid,
    input  ext_t         round_g0,
    input  ext_t         round_g1,
    input  ext_t         round_g2,
    input  logic         final_valid,
    input  ext_t         final_m,
    input  ext_t         final_t,
    input  logic         busy,

    output logic         up_valid,
    output logic [2:0]   up_op,
    output logic [15:0]  up_info,
    output logic [255:0] up_data,
    output logic         up_busy
);

    // Assertions are judged only once the reset has been seen, because a
    // random start state holds any value until the reset has acted. The flag
    // feeds nothing but the assertions.
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            checks_armed <= 1'b1;
        end
    end

    // ROUND_B follows ROUND_A by one cycle
    logic round_b;

    always_ff @(posedge clk) begin
        if (rst) begin
            round_b <= 1'b0;
        end else begin
            round_b <= round_valid;
        end
    end

    logic [2:0]   op_next;
    logic [15:0]  info_next;
    logic [255:0] data_next;

    always_comb begin
        op_next = UP_NOP;
        info_next = '0;
        data_next = '0;
        if (total_valid) begin
            op_next = UP_TOTAL;
            info_next = {10'd0, total_batch};
            data_next = {128'd0, total_value};
        end
        if (inverse_valid) begin
            op_next = UP_INVERSE;
            info_next = {2'd0, inverse_info};
            data_next = {128'd0, inverse_value};
        end
        if (query_sum_valid) begin
            op_next = UP_QUERY_SUM;
            data_next = {128'd0, query_sum};
        end
        if (round_valid) begin
            op_next = UP_ROUND_A;
            data_next = {round_g1, round_g0};
        end
        if (round_b) begin
            op_next = UP_ROUND_B;
            data_next = {128'd0, round_g2};
        end
        if (final_valid) begin
            op_next = UP_FINAL;
            data_next = {final_t, final_m};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            up_valid <= 1'b0;
            up_op <= UP_NOP;
            up_info <= '0;
            up_data <= '0;
            up_busy <= 1'b1;
        end else begin
            up_valid <= op_next != UP_NOP;
            up_op <= op_next;
            up_info <= info_next;
            up_data <= data_next;
            up_busy <= busy;
        end
    end

    // The schedule gives every source its own cycles.
    always_ff @(posedge clk) begin
        if (!rst && checks_armed) begin
            assert ($onehot0({total_valid, inverse_valid, query_sum_valid, round_valid, round_b, final_valid}));
        end
    end

endmodule
