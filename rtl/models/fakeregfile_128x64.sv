// Behavioural model of the fakeregfile_128x64 macro.
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] mem [128];

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read that meets a write to the same word at the same edge is
    // undefined in the macro. Both clocks are tied together in use, so wclk
    // being high at the read edge marks a write at that edge.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if ((wclk & wen_in & (waddr_in == raddr_in)) !== 1'b0) begin
                rdata_out <= 'x;
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end else if (ren_in !== 1'b0) begin
            rdata_out <= 'x;
        end
    end

endmodule
