// Query sum of an INVERT_QUERIES operation. We keep each lane's latest
// running sum, cleared with the operation's ALPHA, and add the eight one lane
// a cycle once the operation's last batch has finished.
module lue_query_sum
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         lane_valid [8],
    input  logic [2:0]   lane_op [8],
    input  logic [255:0] lane_data [8],
    input  logic         clear,
    input  logic         start,
    output logic         sum_valid,
    output ext_t         sum
);

    ext_t       latest [8];
    logic       adding;
    logic [2:0] index;
    logic       operand_valid;
    logic       operand_first;
    logic       operand_last;
    ext_t       operand;

    // latest sum of each lane
    for (genvar lane = 0; lane < 8; lane++) begin : g_latest
        always_ff @(posedge clk) begin
            if (rst | clear) begin
                latest[lane] <= '0;
            end else if (lane_valid[lane] & (lane_op[lane] == UP_QUERY_SUM)) begin
                latest[lane] <= lane_data[lane][127:0];
            end
        end
    end

    // one lane a cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            adding <= 1'b0;
            index <= '0;
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
        end else begin
            if (start) begin
                adding <= 1'b1;
                index <= '0;
            end else if (adding) begin
                index <= index + 3'd1;
                if (index == 3'd7) begin
                    adding <= 1'b0;
                end
            end
            operand_valid <= adding;
            operand_first <= adding & (index == 3'd0);
            operand_last <= adding & (index == 3'd7);
        end
    end

    always_ff @(posedge clk) begin
        operand <= latest[index];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
            sum <= '0;
        end else begin
            sum_valid <= operand_last;
            if (operand_valid) begin
                sum <= ext_add(operand_first ? '0 : sum, operand);
            end
        end
    end

endmodule
