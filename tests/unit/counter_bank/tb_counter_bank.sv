// Unit bench of lue_counter_bank against a counter array in the bench.
module tb_counter_bank;

    localparam logic [30:0] P = 31'h7fff_ffff;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic        rst;
    logic        increment_valid;
    logic [7:0]  increment_counter;
    logic        copy_read;
    logic [6:0]  copy_address;
    logic        copy_data_valid;
    logic [63:0] copy_data;
    logic        clearing;

    lue_counter_bank u_bank (
        .clk              (clk),
        .rst              (rst),
        .increment_valid  (increment_valid),
        .increment_counter(increment_counter),
        .copy_read        (copy_read),
        .copy_address     (copy_address),
        .copy_data_valid  (copy_data_valid),
        .copy_data        (copy_data),
        .clearing         (clearing)
    );

    // reference counters
    logic [30:0] counts [256];
    logic [63:0] copies_expected [$];
    int errors = 0;
    int copies_checked = 0;
    int increments = 0;

    function automatic logic [63:0] model_word(int word);
        return {1'b0, counts[2 * word + 1], 1'b0, counts[2 * word]};
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors < 10) $error("%s", message);
    endtask

    // copy results and control outputs, between edges
    always @(negedge clk) begin
        if (rst === 1'b0) begin
            if ($isunknown({copy_data_valid, clearing})) begin
                fail("control output unknown after reset");
            end
            if (copy_data_valid === 1'b1) begin
                if (copies_expected.size() == 0) begin
                    fail("copy data without a copy read");
                end else begin
                    logic [63:0] expected;
                    expected = copies_expected.pop_front();
                    copies_checked++;
                    if (copy_data !== expected) begin
                        fail($sformatf("copy: got %h, expected %h", copy_data, expected));
                    end
                end
            end
        end
    end

    // one request a cycle, driven after the falling edge
    task automatic idle();
        @(negedge clk);
        increment_valid = 1'b0;
        copy_read = 1'b0;
    endtask

    task automatic increment(int counter);
        @(negedge clk);
        increment_valid = 1'b1;
        increment_counter = 8'(counter);
        copy_read = 1'b0;
        counts[counter] = (counts[counter] == P - 31'd1) ? '0 : counts[counter] + 31'd1;
        increments++;
    endtask

    task automatic copy(int word);
        @(negedge clk);
        increment_valid = 1'b0;
        copy_read = 1'b1;
        copy_address = 7'(word);
        copies_expected.push_back(model_word(word));
        counts[2 * word] = '0;
        counts[2 * word + 1] = '0;
    endtask

    // set a word in the memory model and in the reference
    task automatic preload(int word, logic [30:0] low, logic [30:0] high);
        u_bank.u_ram.u_macro.mem[word] = {1'b0, high, 1'b0, low};
        counts[2 * word] = low;
        counts[2 * word + 1] = high;
    endtask

    task automatic check_memory();
        for (int word = 0; word < 128; word++) begin
            if (u_bank.u_ram.u_macro.mem[word] !== model_word(word)) begin
                fail($sformatf("word %0d: memory %h, expected %h", word, u_bank.u_ram.u_macro.mem[word], model_word(word)));
            end
        end
    endtask

    int clearing_cycles;

    initial begin
        rst = 1'b1;
        increment_valid = 1'b0;
        increment_counter = '0;
        copy_read = 1'b0;
        copy_address = '0;
        foreach (counts[n]) begin
            counts[n] = '0;
        end
        repeat (16) @(negedge clk);
        rst = 1'b0;

        // clear after reset
        clearing_cycles = 0;
        while (clearing !== 1'b0) begin
            @(negedge clk);
            clearing_cycles++;
        end
        if (clearing_cycles != 128) begin
            fail($sformatf("clearing lasted %0d cycles", clearing_cycles));
        end
        check_memory();

        // one counter back to back, then both halves of one word in turn
        repeat (20) increment(37);
        for (int n = 0; n < 20; n++) begin
            increment(80 + (n % 2));
        end
        repeat (3) begin
            increment(81);
            increment(81);
            increment(80);
        end
        idle();
        idle();
        check_memory();

        // wrap from p - 1 to 0
        preload(9, P - 31'd2, P - 31'd1);
        increment(19);
        increment(18);
        increment(18);
        increment(19);
        increment(18);
        idle();
        preload(10, P - 31'd1, P - 31'd1);
        increment(20);
        idle();
        increment(21);
        idle();
        idle();
        if (counts[18] != 31'd1 || counts[19] != 31'd1 || counts[20] != 31'd0 || counts[21] != 31'd0) begin
            fail("reference did not wrap");
        end
        check_memory();

        // random increments, mostly on a few words so that repeats are common
        for (int n = 0; n < 20000; n++) begin
            int counter;
            counter = ($urandom() % 4 == 0) ? 32'($urandom() % 256) : 32'(8 + $urandom() % 6);
            if ($urandom() % 8 == 0) begin
                idle();
            end else begin
                increment(counter);
            end
        end
        idle();
        idle();
        check_memory();

        // copy-out of every word, back to back
        for (int word = 0; word < 128; word++) begin
            copy(word);
        end
        idle();
        idle();
        check_memory();

        // increments around copies of their own word
        for (int n = 0; n < 4000; n++) begin
            int word;
            word = 32'($urandom() % 4);
            case ($urandom() % 4)
                0: copy(word);
                1: idle();
                default: increment(2 * word + 32'($urandom() % 2));
            endcase
        end
        increment(6);
        copy(3);
        increment(7);
        copy(3);
        copy(3);
        increment(6);
        increment(6);
        copy(3);
        idle();
        idle();
        check_memory();

        // copy-out and zero-back of the remaining counts
        for (int word = 0; word < 128; word++) begin
            copy(word);
        end
        idle();
        idle();
        check_memory();
        for (int word = 0; word < 128; word++) begin
            if (u_bank.u_ram.u_macro.mem[word] !== 64'd0) begin
                fail($sformatf("word %0d not zero after copy-out", word));
            end
        end

        if (copies_expected.size() != 0) begin
            fail($sformatf("%0d copies never returned", copies_expected.size()));
        end
        if (errors != 0) begin
            $error("tb_counter_bank FAILED: %0d errors", errors);
        end else begin
            $display("tb_counter_bank PASSED: %0d increments, %0d copies", increments, copies_checked);
        end
        $finish;
    end

endmodule
