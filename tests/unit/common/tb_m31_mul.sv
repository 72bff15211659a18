// Unit bench of lue_m31_mul at two and three stages.
module tb_m31_mul;

    localparam logic [63:0] P = 64'h7fff_ffff;
    localparam int RANDOM_PAIRS = 20000;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [30:0] a;
    logic [30:0] b;
    logic [30:0] y_two;
    logic [30:0] y_three;

    lue_m31_mul #(.STAGES(2)) u_mul_two (
        .clk(clk),
        .a  (a),
        .b  (b),
        .y  (y_two)
    );

    lue_m31_mul #(.STAGES(3)) u_mul_three (
        .clk(clk),
        .a  (a),
        .b  (b),
        .y  (y_three)
    );

    // expected products by age, shifted at every edge
    logic [30:0] expected [3];
    logic [2:0]  expected_valid = '0;
    logic        applied = 1'b0;
    int checked = 0;
    int errors = 0;

    function automatic logic [30:0] reference(logic [30:0] x, logic [30:0] z);
        logic [63:0] product;
        product = {33'd0, x} * {33'd0, z};
        return 31'(product % P);
    endfunction

    always @(posedge clk) begin
        expected[0] <= reference(a, b);
        expected[1] <= expected[0];
        expected[2] <= expected[1];
        expected_valid <= {expected_valid[1:0], applied};
    end

    // compare between edges
    always @(negedge clk) begin
        if (expected_valid[1]) begin
            checked++;
            if (y_two !== expected[1]) begin
                errors++;
                if (errors < 10) $error("two stages: got %h, expected %h", y_two, expected[1]);
            end
        end
        if (expected_valid[2]) begin
            checked++;
            if (y_three !== expected[2]) begin
                errors++;
                if (errors < 10) $error("three stages: got %h, expected %h", y_three, expected[2]);
            end
        end
    end

    task automatic apply(logic [30:0] x, logic [30:0] z);
        @(negedge clk);
        a = x;
        b = z;
        applied = 1'b1;
    endtask

    // The last value is p itself, which the multiplier also takes as zero.
    logic [30:0] edges [13] = '{
        31'd0, 31'd1, 31'd2, 31'h7fff_fffe, 31'h7fff_fffd, 31'h4000_0000,
        31'h3fff_ffff, 31'h4000_0001, 31'h0001_0000, 31'h0000_ffff, 31'h7fff_0000, 31'h5555_5555,
        31'h7fff_ffff
    };

    initial begin
        a = '0;
        b = '0;

        // edge values, every pair
        foreach (edges[i]) begin
            foreach (edges[j]) begin
                apply(edges[i], edges[j]);
            end
        end

        // random canonical operands
        for (int n = 0; n < RANDOM_PAIRS; n++) begin
            logic [30:0] x;
            logic [30:0] z;
            x = 31'($urandom() % 32'h7fff_ffff);
            z = 31'($urandom() % 32'h7fff_ffff);
            apply(x, z);
        end

        // Sparse and dense operands, which give long runs of equal bits and
        // so the Booth digits 0 and -0 at two stages.
        for (int n = 0; n < RANDOM_PAIRS; n++) begin
            logic [30:0] x;
            logic [30:0] z;
            x = 31'($urandom());
            z = 31'($urandom());
            case (n % 4)
                0: x = x & 31'($urandom()) & 31'($urandom());
                1: x = x | 31'($urandom()) | 31'($urandom());
                2: z = z | 31'($urandom()) | 31'($urandom());
                default: begin
                    x = x & 31'($urandom());
                    z = z | 31'($urandom());
                end
            endcase
            apply(x, z);
        end

        // drain
        @(negedge clk);
        applied = 1'b0;
        repeat (4) @(negedge clk);

        if (errors != 0 || checked < 4 * RANDOM_PAIRS) begin
            $error("tb_m31_mul FAILED: %0d errors in %0d checks", errors, checked);
        end else begin
            $display("tb_m31_mul PASSED: %0d checks", checked);
        end
        $finish;
    end

endmodule
