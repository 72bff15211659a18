// Register ring node of the block, on clk_ring. Every packet is registered
// and forwarded in the next cycle; a packet whose hop count has run out and
// that is not yet served is served here. The node also synchronizes the ring
// reset for itself and the ring half of the crossings.
module lue_ring_node (
    input  logic        clk_ring,
    input  logic        rst_ring_n,
    input  logic        test_mode,
    output logic        rst_ring,

    input  logic        ring_in_valid,
    input  logic        ring_in_write,
    input  logic        ring_in_done,
    input  logic [3:0]  ring_in_hop,
    input  logic [7:0]  ring_in_addr,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_write,
    output logic        ring_out_done,
    output logic [3:0]  ring_out_hop,
    output logic [7:0]  ring_out_addr,
    output logic [31:0] ring_out_data,

    input  logic [5:0]  status,
    input  logic [4:0]  errors,
    input  logic [31:0] queries,
    input  logic [31:0] batches,
    output logic        clear_valid,
    output logic [4:0]  clear_mask
);

    localparam logic [31:0] ID = 32'h4c55_4501;
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h01;
    localparam logic [7:0] ADDR_ERRORS = 8'h02;
    localparam logic [7:0] ADDR_QUERIES = 8'h03;
    localparam logic [7:0] ADDR_BATCHES = 8'h04;
    localparam logic [7:0] ADDR_SCRATCH = 8'h05;

    logic        rst_sync;
    logic        rst_q;
    logic        valid_q;
    logic        target;
    logic [31:0] scratch;
    logic [31:0] read_value;

    // One register past the synchronizer, so that a packet in the third
    // cycle after the release is still dropped.
    lue_reset_sync u_reset_sync (
        .clk      (clk_ring),
        .rst_n    (rst_ring_n),
        .test_mode(test_mode),
        .rst      (rst_sync)
    );

    always_ff @(posedge clk_ring) begin
        rst_q <= rst_sync;
    end

    assign rst_ring = rst_sync | rst_q;

    assign target = ring_in_valid & ~ring_in_done & (ring_in_hop == 4'd0);

    // register map
    always_comb begin
        case (ring_in_addr)
            ADDR_ID: read_value = ID;
            ADDR_STATUS: read_value = {26'd0, status};
            ADDR_ERRORS: read_value = {27'd0, errors};
            ADDR_QUERIES: read_value = queries;
            ADDR_BATCHES: read_value = batches;
            ADDR_SCRATCH: read_value = scratch;
            default: read_value = '0;
        endcase
    end

    always_ff @(posedge clk_ring) begin
        if (rst_ring) begin
            scratch <= '0;
            clear_valid <= 1'b0;
            clear_mask <= '0;
        end else begin
            clear_valid <= target & ring_in_write & (ring_in_addr == ADDR_ERRORS);
            clear_mask <= ring_in_data[4:0];
            if (target & ring_in_write & (ring_in_addr == ADDR_SCRATCH)) begin
                scratch <= ring_in_data;
            end
        end
    end

    // forwarding register
    always_ff @(posedge clk_ring) begin
        if (rst_ring) begin
            valid_q <= 1'b0;
            ring_out_write <= 1'b0;
            ring_out_done <= 1'b0;
            ring_out_hop <= '0;
            ring_out_addr <= '0;
            ring_out_data <= '0;
        end else begin
            valid_q <= ring_in_valid;
            ring_out_write <= ring_in_write;
            ring_out_addr <= ring_in_addr;
            if (target) begin
                ring_out_done <= 1'b1;
                ring_out_hop <= '0;
                ring_out_data <= ring_in_write ? ring_in_data : read_value;
            end else begin
                ring_out_done <= ring_in_done;
                ring_out_hop <= (ring_in_hop != 4'd0) ? ring_in_hop - 4'd1 : 4'd0;
                ring_out_data <= ring_in_data;
            end
        end
    end

    // The node empties as soon as its reset is asserted, one cycle before the
    // forwarding register is cleared.
    assign ring_out_valid = valid_q & ~rst_ring;

endmodule
