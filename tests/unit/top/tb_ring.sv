// Unit bench of the ring node and the crossings, with clk and clk_ring
// running asynchronously, and each reset applied alone.
module tb_ring;

    localparam logic [31:0] ID = 32'h4c55_4501;

    logic clk = 1'b0;
    logic clk_ring = 1'b0;
    int   ring_offset;

    initial begin
        if (!$value$plusargs("ring_offset=%d", ring_offset)) ring_offset = 3217;
        #(ring_offset);
        forever #5000 clk_ring = ~clk_ring;
    end

    always #451 clk = ~clk;

    logic        rst_n;
    logic        rst_ring_n;
    logic        rst;
    logic        rst_ring;
    logic [5:0]  status;
    logic [4:0]  error_set;
    logic [31:0] queries;
    logic [31:0] batches;
    logic [4:0]  errors;
    logic        clear_valid;
    logic [4:0]  clear_mask;
    logic [5:0]  ring_status;
    logic [4:0]  ring_errors;
    logic [31:0] ring_queries;
    logic [31:0] ring_batches;

    logic        in_valid;
    logic        in_write;
    logic        in_done;
    logic [3:0]  in_hop;
    logic [7:0]  in_addr;
    logic [31:0] in_data;
    logic        out_valid;
    logic        out_write;
    logic        out_done;
    logic [3:0]  out_hop;
    logic [7:0]  out_addr;
    logic [31:0] out_data;

    lue_reset_sync u_core_reset (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(1'b0),
        .rst      (rst)
    );

    lue_ring_crossing u_crossing (
        .clk         (clk),
        .rst         (rst),
        .status      (status),
        .error_set   (error_set),
        .queries     (queries),
        .batches     (batches),
        .errors      (errors),
        .clk_ring    (clk_ring),
        .rst_ring    (rst_ring),
        .clear_valid (clear_valid),
        .clear_mask  (clear_mask),
        .ring_status (ring_status),
        .ring_errors (ring_errors),
        .ring_queries(ring_queries),
        .ring_batches(ring_batches)
    );

    lue_ring_node u_node (
        .clk_ring      (clk_ring),
        .rst_ring_n    (rst_ring_n),
        .test_mode     (1'b0),
        .rst_ring      (rst_ring),
        .ring_in_valid (in_valid),
        .ring_in_write (in_write),
        .ring_in_done  (in_done),
        .ring_in_hop   (in_hop),
        .ring_in_addr  (in_addr),
        .ring_in_data  (in_data),
        .ring_out_valid(out_valid),
        .ring_out_write(out_write),
        .ring_out_done (out_done),
        .ring_out_hop  (out_hop),
        .ring_out_addr (out_addr),
        .ring_out_data (out_data),
        .status        (ring_status),
        .errors        (ring_errors),
        .queries       (ring_queries),
        .batches       (ring_batches),
        .clear_valid   (clear_valid),
        .clear_mask    (clear_mask)
    );

    int failures = 0;
    int packets = 0;
    bit wrong_input;

    task automatic fail(string message);
        failures++;
        if (failures < 10) $error("%s", message);
    endtask

    // The core's own registers behind the snapshot; error flags are pulsed.
    task automatic core_cycles(int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic set_error(int flag);
        @(negedge clk);
        error_set = 5'(1 << flag);
        @(negedge clk);
        error_set = '0;
    endtask

    // ring stimulus, driven between edges
    task automatic ring_idle(int n);
        repeat (n) begin
            @(negedge clk_ring);
            in_valid = 1'b0;
            in_write = 1'b0;
            in_done = 1'b0;
            in_hop = '0;
            in_addr = '0;
            in_data = '0;
        end
    endtask

    // One packet, checked as it leaves in the next cycle.
    task automatic packet(logic write, logic done, logic [3:0] hop, logic [7:0] addr,
                          logic [31:0] data, logic expect_valid, logic expect_done,
                          logic [3:0] expect_hop, logic [31:0] expect_data, string what);
        @(negedge clk_ring);
        in_valid = 1'b1;
        in_write = write;
        in_done = done;
        in_hop = hop;
        in_addr = addr;
        in_data = data;
        @(negedge clk_ring);
        in_valid = 1'b0;
        packets++;
        if (out_valid !== expect_valid) begin
            fail($sformatf("%s: ring_out_valid %b, expected %b", what, out_valid, expect_valid));
        end else if (expect_valid) begin
            if ((out_write !== write) || (out_addr !== addr) || (out_done !== expect_done)
                || (out_hop !== expect_hop) || (out_data !== expect_data)) begin
                fail($sformatf("%s: got write %b done %b hop %0d addr %h data %h, expected done %b hop %0d data %h",
                               what, out_write, out_done, out_hop, out_addr, out_data,
                               expect_done, expect_hop, expect_data));
            end
        end
    endtask

    task automatic read_expect(logic [7:0] addr, logic [31:0] value, string what);
        packet(1'b0, 1'b0, 4'd0, addr, 32'hdead_beef, 1'b1, 1'b1, 4'd0, value, what);
    endtask

    task automatic write_reg(logic [7:0] addr, logic [31:0] value, string what);
        packet(1'b1, 1'b0, 4'd0, addr, value, 1'b1, 1'b1, 4'd0, value, what);
    endtask

    // the node never shows a packet it did not take
    always @(negedge clk_ring) begin
        if ($isunknown(out_valid) && (rst_ring_n === 1'b1)) begin
            fail("ring_out_valid unknown");
        end
    end

    initial begin
        logic [31:0] scratch_value;
        int          cycles;

        wrong_input = $test$plusargs("wrong_input");
        rst_n = 1'b0;
        rst_ring_n = 1'b0;
        status = 6'h15;
        error_set = '0;
        queries = 32'd1234;
        batches = 32'd56;
        ring_idle(6);
        rst_ring_n = 1'b1;
        core_cycles(20);
        @(negedge clk);
        rst_n = 1'b1;
        ring_idle(20);

        // register map
        read_expect(8'h00, ID, "ID");
        read_expect(8'h01, 32'h15, "STATUS");
        read_expect(8'h03, 32'd1234, "QUERIES");
        read_expect(8'h04, 32'd56, "BATCHES");
        read_expect(8'h02, 32'd0, "ERRORS after reset");
        read_expect(8'h05, 32'd0, "SCRATCH after reset");
        scratch_value = 32'h1357_9bdf;
        write_reg(8'h05, wrong_input ? ~scratch_value : scratch_value, "SCRATCH write");
        read_expect(8'h05, scratch_value, "SCRATCH read");
        read_expect(8'h42, 32'd0, "unmapped read");
        write_reg(8'h42, 32'h1111_2222, "unmapped write");
        write_reg(8'h00, 32'h0, "ID write");
        read_expect(8'h00, ID, "ID after write");

        // forwarding
        packet(1'b0, 1'b0, 4'd3, 8'h00, 32'h0bad_cafe, 1'b1, 1'b0, 4'd2, 32'h0bad_cafe, "hop 3");
        packet(1'b1, 1'b0, 4'd1, 8'h05, 32'h0, 1'b1, 1'b0, 4'd0, 32'h0, "write passing by");
        read_expect(8'h05, scratch_value, "SCRATCH after a passing write");
        packet(1'b0, 1'b1, 4'd0, 8'h00, 32'h7777_0000, 1'b1, 1'b1, 4'd0, 32'h7777_0000, "served already");
        packet(1'b0, 1'b1, 4'd5, 8'h00, 32'h7777_0001, 1'b1, 1'b1, 4'd4, 32'h7777_0001, "served, hops left");

        // the copies follow the core within 16 ring cycles
        @(negedge clk);
        queries = 32'hffff_0001;
        batches = 32'h0000_00aa;
        status = 6'h2b;
        ring_idle(16);
        read_expect(8'h03, 32'hffff_0001, "QUERIES refreshed");
        read_expect(8'h04, 32'h0000_00aa, "BATCHES refreshed");
        read_expect(8'h01, 32'h2b, "STATUS refreshed");

        // sticky flags and write-1-to-clear
        set_error(1);
        set_error(3);
        ring_idle(16);
        read_expect(8'h02, 32'h0a, "ERRORS set");
        write_reg(8'h02, 32'h02, "ERRORS clear");
        cycles = 0;
        while (errors !== 5'h08 && cycles < 20) begin
            @(posedge clk_ring);
            cycles++;
        end
        if (errors !== 5'h08) begin
            fail($sformatf("clear did not reach the core, errors %b", errors));
        end else if (cycles > 8) begin
            fail($sformatf("clear took %0d ring cycles", cycles));
        end
        ring_idle(16);
        read_expect(8'h02, 32'h08, "ERRORS after clear");

        // a flag set while its clear arrives stays set
        @(negedge clk);
        error_set = 5'h10;
        write_reg(8'h02, 32'h1f, "ERRORS clear all while set");
        ring_idle(12);
        @(negedge clk);
        error_set = '0;
        ring_idle(16);
        read_expect(8'h02, 32'h10, "flag set during its clear");
        write_reg(8'h02, 32'h10, "ERRORS clear last");
        ring_idle(16);
        read_expect(8'h02, 32'h00, "ERRORS empty");

        // core reset alone: the ring goes on, the copies read zero
        set_error(0);
        ring_idle(16);
        read_expect(8'h02, 32'h01, "ERRORS before core reset");
        @(negedge clk);
        rst_n = 1'b0;
        ring_idle(4);
        read_expect(8'h03, 32'd0, "QUERIES during core reset");
        read_expect(8'h02, 32'd0, "ERRORS during core reset");
        read_expect(8'h05, scratch_value, "SCRATCH during core reset");
        read_expect(8'h00, ID, "ID during core reset");
        @(negedge clk);
        queries = 32'd0;
        batches = 32'd0;
        status = 6'h11;
        rst_n = 1'b1;
        ring_idle(16);
        read_expect(8'h01, 32'h11, "STATUS after core reset");
        read_expect(8'h02, 32'd0, "ERRORS after core reset");

        // ring reset alone: empty node, SCRATCH and copies to zero
        @(negedge clk);
        queries = 32'd77;
        set_error(2);
        ring_idle(16);
        read_expect(8'h03, 32'd77, "QUERIES before ring reset");
        @(negedge clk_ring);
        in_valid = 1'b1;
        in_addr = 8'h00;
        rst_ring_n = 1'b0;
        for (int cycle = 0; cycle < 4; cycle++) begin
            @(negedge clk_ring);
            // two synchronizer edges, then the node is empty
            if ((cycle >= 1) && (out_valid !== 1'b0)) begin
                fail($sformatf("ring_out_valid high in reset cycle %0d", cycle));
            end
        end
        rst_ring_n = 1'b1;
        for (int cycle = 1; cycle <= 3; cycle++) begin
            @(negedge clk_ring);
            if (out_valid !== 1'b0) begin
                fail($sformatf("ring_out_valid high in cycle %0d after the ring reset", cycle));
            end
        end
        // packets offered in cycles 1 to 3 were dropped; the one in cycle 4 is taken
        @(negedge clk_ring);
        in_valid = 1'b0;
        if ((out_valid !== 1'b1) || (out_done !== 1'b1) || (out_data !== ID)) begin
            fail($sformatf("packet of cycle 4 after the ring reset: valid %b done %b data %h", out_valid, out_done, out_data));
        end
        read_expect(8'h05, 32'd0, "SCRATCH after ring reset");
        if (errors !== 5'h04) begin
            fail($sformatf("core flags changed by the ring reset: %b", errors));
        end
        ring_idle(16);
        read_expect(8'h03, 32'd77, "QUERIES refreshed after ring reset");
        read_expect(8'h02, 32'h04, "ERRORS refreshed after ring reset");

        if (failures == 0) begin
            $display("tb_ring PASSED (%0d packets)", packets);
        end else begin
            $display("tb_ring FAILED (%0d errors)", failures);
        end
        $finish;
    end

endmodule
