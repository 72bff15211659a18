// Top of the LogUp engine. The ingress deals commands and data beats to the
// eight lanes over one broadcast down bus, and the lanes' up buses feed the
// batch-total inverter, the round and query sums and the egress. A register
// ring on its own clock reads status and errors through two handshakes.
module lue_top
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         clk_ring,
    input  logic         rst_n,
    input  logic         rst_ring_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [55:0]  scan_in,
    output logic [55:0]  scan_out,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_cmd,
    input  logic [255:0] in_data,

    output logic         out_valid,
    output logic [3:0]   out_kind,
    output logic [31:0]  out_tag,
    output logic [255:0] out_data,
    input  logic         chal_valid,
    input  logic [127:0] chal_data,

    input  logic         ring_in_valid,
    input  logic         ring_in_write,
    input  logic         ring_in_done,
    input  logic [3:0]   ring_in_hop,
    input  logic [7:0]   ring_in_addr,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_write,
    output logic         ring_out_done,
    output logic [3:0]   ring_out_hop,
    output logic [7:0]   ring_out_addr,
    output logic [31:0]  ring_out_data
);

    logic rst;
    logic lane_rst_q;
    logic lane_rst;

    // down bus, one registered copy per lane column
    logic         dn_valid [4];
    logic [2:0]   dn_op [4];
    logic [7:0]   dn_sel [4];
    logic [15:0]  dn_info [4];
    logic [255:0] dn_data [4];

    // lane up buses
    logic         up_valid [8];
    logic [2:0]   up_op [8];
    logic [15:0]  up_info [8];
    logic [255:0] up_data [8];
    logic         up_busy [8];

    // core reset
    lue_reset_sync u_core_reset (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .rst      (rst)
    );

    // lane reset register
    always_ff @(posedge clk) begin
        lane_rst_q <= rst;
    end

    assign lane_rst = test_mode ? rst : lane_rst_q;

    // lanes
    lue_lane u_lane_0 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[5:0]),
        .scan_out  (scan_out[5:0]),
        .dn_lane_id(3'd0),
        .dn_valid  (dn_valid[0]),
        .dn_op     (dn_op[0]),
        .dn_sel    (dn_sel[0]),
        .dn_info   (dn_info[0]),
        .dn_data   (dn_data[0]),
        .up_valid  (up_valid[0]),
        .up_op     (up_op[0]),
        .up_info   (up_info[0]),
        .up_data   (up_data[0]),
        .up_busy   (up_busy[0])
    );

    lue_lane u_lane_1 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:6]),
        .scan_out  (scan_out[11:6]),
        .dn_lane_id(3'd1),
        .dn_valid  (dn_valid[0]),
        .dn_op     (dn_op[0]),
        .dn_sel    (dn_sel[0]),
        .dn_info   (dn_info[0]),
        .dn_data   (dn_data[0]),
        .up_valid  (up_valid[1]),
        .up_op     (up_op[1]),
        .up_info   (up_info[1]),
        .up_data   (up_data[1]),
        .up_busy   (up_busy[1])
    );

    lue_lane u_lane_2 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[17:12]),
        .scan_out  (scan_out[17:12]),
        .dn_lane_id(3'd2),
        .dn_valid  (dn_valid[1]),
        .dn_op     (dn_op[1]),
        .dn_sel    (dn_sel[1]),
        .dn_info   (dn_info[1]),
        .dn_data   (dn_data[1]),
        .up_valid  (up_valid[2]),
        .up_op     (up_op[2]),
        .up_info   (up_info[2]),
        .up_data   (up_data[2]),
        .up_busy   (up_busy[2])
    );

    lue_lane u_lane_3 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[23:18]),
        .scan_out  (scan_out[23:18]),
        .dn_lane_id(3'd3),
        .dn_valid  (dn_valid[1]),
        .dn_op     (dn_op[1]),
        .dn_sel    (dn_sel[1]),
        .dn_info   (dn_info[1]),
        .dn_data   (dn_data[1]),
        .up_valid  (up_valid[3]),
        .up_op     (up_op[3]),
        .up_info   (up_info[3]),
        .up_data   (up_data[3]),
        .up_busy   (up_busy[3])
    );

    lue_lane u_lane_4 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[29:24]),
        .scan_out  (scan_out[29:24]),
        .dn_lane_id(3'd4),
        .dn_valid  (dn_valid[2]),
        .dn_op     (dn_op[2]),
        .dn_sel    (dn_sel[2]),
        .dn_info   (dn_info[2]),
        .dn_data   (dn_data[2]),
        .up_valid  (up_valid[4]),
        .up_op     (up_op[4]),
        .up_info   (up_info[4]),
        .up_data   (up_data[4]),
        .up_busy   (up_busy[4])
    );

    lue_lane u_lane_5 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[35:30]),
        .scan_out  (scan_out[35:30]),
        .dn_lane_id(3'd5),
        .dn_valid  (dn_valid[2]),
        .dn_op     (dn_op[2]),
        .dn_sel    (dn_sel[2]),
        .dn_info   (dn_info[2]),
        .dn_data   (dn_data[2]),
        .up_valid  (up_valid[5]),
        .up_op     (up_op[5]),
        .up_info   (up_info[5]),
        .up_data   (up_data[5]),
        .up_busy   (up_busy[5])
    );

    lue_lane u_lane_6 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[41:36]),
        .scan_out  (scan_out[41:36]),
        .dn_lane_id(3'd6),
        .dn_valid  (dn_valid[3]),
        .dn_op     (dn_op[3]),
        .dn_sel    (dn_sel[3]),
        .dn_info   (dn_info[3]),
        .dn_data   (dn_data[3]),
        .up_valid  (up_valid[6]),
        .up_op     (up_op[6]),
        .up_info   (up_info[6]),
        .up_data   (up_data[6]),
        .up_busy   (up_busy[6])
    );

    lue_lane u_lane_7 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[47:42]),
        .scan_out  (scan_out[47:42]),
        .dn_lane_id(3'd7),
        .dn_valid  (dn_valid[3]),
        .dn_op     (dn_op[3]),
        .dn_sel    (dn_sel[3]),
        .dn_info   (dn_info[3]),
        .dn_data   (dn_data[3]),
        .up_valid  (up_valid[7]),
        .up_op     (up_op[7]),
        .up_info   (up_info[7]),
        .up_data   (up_data[7]),
        .up_busy   (up_busy[7])
    );

    // the top's own chains are stitched by the flow
    assign scan_out[55:48] = '0;

    // placeholders until the control units land
    always_ff @(posedge clk) begin
        for (int column = 0; column < 4; column++) begin
            dn_valid[column] <= 1'b0;
            dn_op[column] <= DN_NOP;
            dn_sel[column] <= '0;
            dn_info[column] <= '0;
            dn_data[column] <= '0;
        end
    end

    assign in_ready = 1'b0;
    assign out_valid = 1'b0;
    assign out_kind = '0;
    assign out_tag = '0;
    assign out_data = '0;
    assign ring_out_valid = 1'b0;
    assign ring_out_write = 1'b0;
    assign ring_out_done = 1'b0;
    assign ring_out_hop = '0;
    assign ring_out_addr = '0;
    assign ring_out_data = '0;

endmodule
