// The two prefix memories of a lane, written by the forward pass and read by the backward pass.
module lue_prefix_store (
    input  logic         clk,
    input  logic         write_enable,
    input  logic         write_macro,
    input  logic [5:0]   write_address,
    input  logic [255:0] write_data,
    input  logic         read_enable,
    input  logic         read_macro,
    input  logic [5:0]   read_address,
    output logic [255:0] read_data
);

    logic [1:0][255:0] macro_data;
    logic              read_macro_held;

    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
        logic writing;
        logic reading;

        assign writing = write_enable && (write_macro == 1'(macro));
        assign reading = read_enable && (read_macro == 1'(macro));

        lue_prefix_ram u_ram (
            .clk         (clk),
            .enable      (writing || reading),
            .write_enable(writing),
            .address     (writing ? write_address : read_address),
            .write_data  (write_data),
            .read_data   (macro_data[macro])
        );
    end

    // read data of the macro last read
    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_macro_held <= read_macro;
        end
    end

    assign read_data = macro_data[read_macro_held];

    // The schedule never writes and reads in the same cycle.
    always_ff @(posedge clk) begin
        assert (!(write_enable === 1'b1 && read_enable === 1'b1));
    end

endmodule
