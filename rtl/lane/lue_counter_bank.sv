// Counter bank of a lane: 256 counters modulo p, two to a word of one counter memory.
// Each increment reads its word, adds one to its half in the next cycle and
// writes the word back at the end of that cycle. A request that names the word
// written at the same edge as its read takes the written word from a
// forwarding register, because the memory's read data is then undefined. A
// copy read returns the word and writes zero to it, and after reset the bank
// writes zero to every word.
module lue_counter_bank
    import lue_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        increment_valid,
    input  logic [7:0]  increment_counter,
    input  logic        copy_read,
    input  logic [6:0]  copy_address,
    output logic        copy_data_valid,
    output logic [63:0] copy_data,
    output logic        clearing
);

    logic [6:0]  request_word;
    logic        request_valid;
    logic        read_enable;
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    // request into the read port
    assign request_word = copy_read ? copy_address : increment_counter[7:1];
    assign request_valid = increment_valid | copy_read;
    assign read_enable = request_valid;

    // clear after reset
    logic [6:0] clear_address;

    always_ff @(posedge clk) begin
        if (rst) begin
            clearing <= 1'b1;
            clear_address <= '0;
        end else if (clearing) begin
            clear_address <= clear_address + 7'd1;
            if (clear_address == 7'd127) begin
                clearing <= 1'b0;
            end
        end
    end

    // pipeline into the update cycle
    // The half selects are decoded a cycle early so that the read data meets
    // only the increment and one AND-OR level on its way to the write pins.
    logic       update_increment;
    logic       update_copy;
    logic [6:0] update_word;
    logic       update_forward;
    logic       select_low_read_plus;
    logic       select_low_read_keep;
    logic       select_low_forward_plus;
    logic       select_low_forward_keep;
    logic       select_high_read_plus;
    logic       select_high_read_keep;
    logic       select_high_forward_plus;
    logic       select_high_forward_keep;
    logic       hit;

    assign hit = (update_increment | update_copy) & (update_word == request_word);

    always_ff @(posedge clk) begin
        if (rst) begin
            update_increment <= 1'b0;
            update_copy <= 1'b0;
            update_forward <= 1'b0;
            select_low_read_plus <= 1'b0;
            select_low_read_keep <= 1'b0;
            select_low_forward_plus <= 1'b0;
            select_low_forward_keep <= 1'b0;
            select_high_read_plus <= 1'b0;
            select_high_read_keep <= 1'b0;
            select_high_forward_plus <= 1'b0;
            select_high_forward_keep <= 1'b0;
        end else begin
            update_increment <= increment_valid;
            update_copy <= copy_read;
            update_forward <= request_valid & hit;
            select_low_read_plus <= increment_valid & ~hit & ~increment_counter[0];
            select_low_read_keep <= increment_valid & ~hit & increment_counter[0];
            select_low_forward_plus <= increment_valid & hit & ~increment_counter[0];
            select_low_forward_keep <= increment_valid & hit & increment_counter[0];
            select_high_read_plus <= increment_valid & ~hit & increment_counter[0];
            select_high_read_keep <= increment_valid & ~hit & ~increment_counter[0];
            select_high_forward_plus <= increment_valid & hit & increment_counter[0];
            select_high_forward_keep <= increment_valid & hit & ~increment_counter[0];
        end
    end

    always_ff @(posedge clk) begin
        update_word <= request_word;
    end

    // forwarding register
    logic [63:0] forward_data;

    always_ff @(posedge clk) begin
        forward_data <= write_data;
    end

    // increment modulo p
    function automatic base_t increment(base_t value);
        return (value == MODULUS - 31'd1) ? '0 : value + 31'd1;
    endfunction

    base_t read_low;
    base_t read_high;
    base_t forward_low;
    base_t forward_high;
    base_t next_low;
    base_t next_high;

    assign read_low = read_data[30:0];
    assign read_high = read_data[62:32];
    assign forward_low = forward_data[30:0];
    assign forward_high = forward_data[62:32];

    // All selects are low for a copy or a clear, which writes zero.
    assign next_low = ({31{select_low_read_plus}} & increment(read_low))
                    | ({31{select_low_read_keep}} & read_low)
                    | ({31{select_low_forward_plus}} & increment(forward_low))
                    | ({31{select_low_forward_keep}} & forward_low);
    assign next_high = ({31{select_high_read_plus}} & increment(read_high))
                     | ({31{select_high_read_keep}} & read_high)
                     | ({31{select_high_forward_plus}} & increment(forward_high))
                     | ({31{select_high_forward_keep}} & forward_high);

    // write port
    assign write_enable = clearing | update_increment | update_copy;
    assign write_address = clearing ? clear_address : update_word;
    assign write_data = {1'b0, next_high, 1'b0, next_low};

    // copy out
    assign copy_data_valid = update_copy;
    assign copy_data = update_forward ? forward_data : read_data;

    lue_counter_ram u_ram (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_address (request_word),
        .read_data    (read_data),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data)
    );

endmodule
