// Input buffer of a batch: eight rows of eight values, one row a beat.
module lue_input_buffer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         write_enable,
    input  logic [2:0]   write_row,
    input  logic [255:0] write_data,
    input  logic [5:0]   read_index,
    output logic [31:0]  read_value
);

    logic [7:0][255:0] rows;

    // rows, each behind its own clock gate
    for (genvar row = 0; row < 8; row++) begin : g_row
        logic row_clk;

        lue_clock_gate u_gate (
            .clk      (clk),
            .enable   (write_enable && (write_row == 3'(row))),
            .scan_en  (scan_en),
            .rst      (rst),
            .gated_clk(row_clk)
        );

        logic [255:0] row_data;

        always_ff @(posedge row_clk) begin
            row_data <= write_data;
        end

        assign rows[row] = row_data;
    end

    // A beat can arrive in the cycle in which its first value is fetched,
    // so the fetch takes the value from the incoming beat then.
    logic        bypass;
    logic [31:0] stored_value;
    logic [31:0] incoming_value;

    assign bypass = write_enable && (write_row == read_index[5:3]);
    assign stored_value = rows[read_index[5:3]][32 * read_index[2:0] +: 32];
    assign incoming_value = write_data[32 * read_index[2:0] +: 32];
    assign read_value = bypass ? incoming_value : stored_value;

endmodule
