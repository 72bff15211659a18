// Lane partition of the LogUp engine (port skeleton, datapath follows).
module lue_lane (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [5:0]   scan_in,
    output logic [5:0]   scan_out,
    input  logic [2:0]   dn_lane_id,
    input  logic         dn_valid,
    input  logic [2:0]   dn_op,
    input  logic [7:0]   dn_sel,
    input  logic [15:0]  dn_info,
    input  logic [255:0] dn_data,
    output logic         up_valid,
    output logic [2:0]   up_op,
    output logic [15:0]  up_info,
    output logic [255:0] up_data,
    output logic         up_busy
);

    logic rst_reg;
    logic lane_rst;

    // lane reset register
    always_ff @(posedge clk) begin
        rst_reg <= rst;
    end

    assign lane_rst = test_mode ? rst : rst_reg;

    // up bus registers
    always_ff @(posedge clk) begin
        if (lane_rst) begin
            up_valid <= 1'b0;
            up_op <= '0;
            up_info <= '0;
            up_data <= '0;
            up_busy <= 1'b1;
        end else begin
            up_valid <= 1'b0;
            up_op <= '0;
            up_info <= '0;
            up_data <= '0;
            up_busy <= 1'b0;
        end
    end

    // scan chain ends
    always_ff @(posedge clk) begin
        scan_out <= scan_in;
    end

endmodule
