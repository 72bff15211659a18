// Unit bench of the batch-total inverter.
`timescale 1ns / 100ps

module tb_total_inverter;
    import top_arith_ref_pkg::*;

    localparam ext_t ONE = 128'd1;

    logic       clk;
    logic       rst;
    logic       in_valid;
    logic [2:0] in_lane;
    ext_t       in_total;
    logic       out_valid;
    logic [2:0] out_lane;
    ext_t       out_inverse;

    lue_total_inverter dut (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_lane     (in_lane),
        .in_total    (in_total),
        .out_valid   (out_valid),
        .out_lane    (out_lane),
        .out_inverse (out_inverse)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    generator random;
    longint unsigned seed;

    // scoreboard
    typedef struct {
        longint unsigned start;
        logic [2:0]      lane;
        ext_t            value;
    } pending_t;

    pending_t        pending [$];
    longint unsigned cycle;
    int              checked;
    int              zeros_checked;
    int              errors;
    bit              watching;

    task automatic fail(string message);
        errors++;
        $error("cycle %0d: %s", cycle, message);
    endtask

    always @(posedge clk) begin
        pending_t expected;
        cycle++;
        if (rst) begin
            pending.delete();
        end else if (watching) begin
            if ($isunknown({out_valid, out_lane})) begin
                fail("out_valid or out_lane unknown after reset");
            end
            if (in_valid) begin
                pending.push_back('{start: cycle, lane: in_lane, value: in_total});
            end
            if (out_valid) begin
                if (pending.size() == 0) begin
                    fail("out_valid with no total in flight");
                end else begin
                    expected = pending.pop_front();
                    if (cycle - expected.start != longint'(dut.INVERTER_LATENCY)) begin
                        fail($sformatf("latency %0d, expected %0d", cycle - expected.start,
                                       dut.INVERTER_LATENCY));
                    end
                    if (out_lane !== expected.lane) begin
                        fail($sformatf("lane %0d, expected %0d", out_lane, expected.lane));
                    end
                    if (!ext_canonical(out_inverse)) begin
                        fail($sformatf("inverse %032h not canonical", out_inverse));
                    end else if (expected.value == '0) begin
                        zeros_checked++;
                        if (out_inverse !== '0) begin
                            fail($sformatf("inverse of zero is %032h", out_inverse));
                        end
                    end else if (ext_mul(expected.value, out_inverse) !== ONE) begin
                        fail($sformatf("x %032h, x^-1 %032h, product %032h", expected.value, out_inverse,
                                       ext_mul(expected.value, out_inverse)));
                    end
                    checked++;
                end
            end
        end
    end

    // stimulus
    task automatic send(ext_t value);
        in_valid <= 1'b1;
        in_total <= value;
        in_lane <= 3'(random.below(8));
        @(posedge clk);
        in_valid <= 1'b0;
        in_total <= random.ext();
        in_lane <= 3'(random.below(8));
    endtask

    task automatic gap(int cycles);
        repeat (cycles - 1) @(posedge clk);
    endtask

    function automatic ext_t single(int position, longint unsigned value);
        ext_t word;
        word = '0;
        word[32 * position +: 31] = 31'(value);
        return word;
    endfunction

    ext_t directed [$];
    int   spacing [] = '{56, 56, 57, 58, 61, 70, 113, 200};

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random = new(seed);
        $display("seed %0d", seed);
        cycle = 0;
        checked = 0;
        zeros_checked = 0;
        errors = 0;
        watching = 1'b0;
        rst = 1'b1;
        in_valid = 1'b0;
        in_lane = '0;
        in_total = '0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        watching <= 1'b1;
        repeat (3) @(posedge clk);

        // base values, zero, single coefficients, all p - 1
        directed.push_back(single(0, 1));
        directed.push_back(single(0, P - 1));
        directed.push_back('0);
        for (int position = 0; position < 4; position++) begin
            directed.push_back(single(position, 1));
            directed.push_back(single(position, P - 1));
            directed.push_back(single(position, 2));
            directed.push_back(single(position, random.base() | 64'd1));
        end
        directed.push_back(pack(P - 1, P - 1, P - 1, P - 1));
        directed.push_back(pack(1, 1, 1, 1));
        directed.push_back('0);
        directed.push_back(pack(0, 0, P - 1, 1));
        directed.push_back(pack(1, P - 1, 0, 0));

        // two totals in flight at the minimum spacing, both phases
        foreach (directed[n]) begin
            send(directed[n]);
            gap((n % 2 == 0) ? 56 : 57);
        end

        // random values at random spacing
        for (int n = 0; n < 400; n++) begin
            send(random.ext());
            gap(spacing[random.below(spacing.size())]);
        end

        // a reset with totals in flight drops them
        send(random.ext());
        gap(56);
        send(random.ext());
        repeat (20) @(posedge clk);
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        repeat (150) @(posedge clk);
        send(single(2, 1));
        gap(56);
        send(random.ext());
        repeat (200) @(posedge clk);

        if (pending.size() != 0) begin
            fail($sformatf("%0d totals never came back", pending.size()));
        end
        if (checked != directed.size() + 402 || zeros_checked != 2) begin
            fail($sformatf("%0d results checked, %0d zeros", checked, zeros_checked));
        end
        if (errors != 0) begin
            $fatal(1, "FAILED: %0d errors", errors);
        end
        $display("tb_total_inverter PASSED: %0d inverses checked at latency %0d", checked, dut.INVERTER_LATENCY);
        $finish;
    end

endmodule
