// Crossings between the core and the register ring. The core holds a snapshot
// of STATUS, ERRORS, QUERIES and BATCHES stable while its request is high,
// and the ring copies it when the synchronized request rises. A write of 1s
// to ERRORS is collected in the ring domain and held stable while the clear
// request is high, and the core applies it when that request arrives. Either
// reset returns its own half of both handshakes to idle.
module lue_ring_crossing (
    // core side
    input  logic        clk,
    input  logic        rst,
    input  logic [5:0]  status,
    input  logic [4:0]  error_set,
    input  logic [31:0] queries,
    input  logic [31:0] batches,
    output logic [4:0]  errors,

    // ring side
    input  logic        clk_ring,
    input  logic        rst_ring,
    input  logic        clear_valid,
    input  logic [4:0]  clear_mask,
    output logic [5:0]  ring_status,
    output logic [4:0]  ring_errors,
    output logic [31:0] ring_queries,
    output logic [31:0] ring_batches
);

    // core half
    logic        snap_req;
    logic [74:0] snap_data;
    logic        snap_ack_core;
    logic        clear_req_core;
    logic        clear_ack;

    // ring half
    logic        snap_req_ring;
    logic        snap_ack;
    logic        clear_req;
    logic [4:0]  clear_data;
    logic [4:0]  clear_pending;
    logic        clear_ack_ring;
    logic        core_rst_ring;

    // synchronizers
    lue_sync #(.WIDTH(1)) u_snap_req_sync (
        .clk(clk_ring),
        .d  (snap_req),
        .q  (snap_req_ring)
    );

    lue_sync #(.WIDTH(1)) u_snap_ack_sync (
        .clk(clk),
        .d  (snap_ack),
        .q  (snap_ack_core)
    );

    lue_sync #(.WIDTH(1)) u_clear_req_sync (
        .clk(clk),
        .d  (clear_req),
        .q  (clear_req_core)
    );

    lue_sync #(.WIDTH(1)) u_clear_ack_sync (
        .clk(clk_ring),
        .d  (clear_ack),
        .q  (clear_ack_ring)
    );

    lue_sync #(.WIDTH(1)) u_core_rst_sync (
        .clk(clk_ring),
        .d  (rst),
        .q  (core_rst_ring)
    );

    // snapshot, core half
    always_ff @(posedge clk) begin
        if (rst) begin
            snap_req <= 1'b0;
        end else if (~snap_req & ~snap_ack_core) begin
            snap_req <= 1'b1;
        end else if (snap_req & snap_ack_core) begin
            snap_req <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            snap_data <= '0;
        end else if (~snap_req & ~snap_ack_core) begin
            snap_data <= {batches, queries, errors, status};
        end
    end

    // error flags, where a set wins over a clear in the same cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            errors <= '0;
            clear_ack <= 1'b0;
        end else begin
            if (clear_req_core & ~clear_ack) begin
                errors <= (errors & ~clear_data) | error_set;
                clear_ack <= 1'b1;
            end else begin
                errors <= errors | error_set;
                if (~clear_req_core) begin
                    clear_ack <= 1'b0;
                end
            end
        end
    end

    // snapshot, ring half
    always_ff @(posedge clk_ring) begin
        if (rst_ring | core_rst_ring) begin
            ring_status <= '0;
            ring_errors <= '0;
            ring_queries <= '0;
            ring_batches <= '0;
        end else if (snap_req_ring & ~snap_ack) begin
            {ring_batches, ring_queries, ring_errors, ring_status} <= snap_data;
        end
    end

    always_ff @(posedge clk_ring) begin
        if (rst_ring) begin
            snap_ack <= 1'b0;
        end else begin
            snap_ack <= snap_req_ring;
        end
    end

    // clears, ring half
    always_ff @(posedge clk_ring) begin
        if (rst_ring) begin
            clear_req <= 1'b0;
            clear_data <= '0;
            clear_pending <= '0;
        end else begin
            if (~clear_req & ~clear_ack_ring & (clear_pending != '0)) begin
                clear_req <= 1'b1;
                clear_data <= clear_pending;
                clear_pending <= clear_valid ? clear_mask : 5'd0;
            end else begin
                if (clear_req & clear_ack_ring) begin
                    clear_req <= 1'b0;
                end
                if (clear_valid) begin
                    clear_pending <= clear_pending | clear_mask;
                end
            end
        end
    end

endmodule
