// Ping-pong bin buffer of one FFT unit, 9,600 words of 36 bits.
module fft_bin_buffer (
    input  logic        clk,
    input  logic        rst,

    input  logic        write_enable,
    input  logic [13:0] write_address,
    input  logic [35:0] write_word,

    input  logic [13:0] bufb_addr,
    input  logic        bufb_we,
    input  logic [35:0] bufb_wdata,
    output logic [35:0] bufb_rdata
);

    // Block RAM data leaves 4.3 ns after the clock without its output
    // register, so port B allows only a 2:1 select before bufb_rdata. Words 0
    // to 8191 are kept in eighteen 8192 x 2 slices and words 8192 to 9599 in
    // one 2048 x 36 block, 22 block RAMs where a five-row layout needs 20 and
    // a 5:1 select.
    logic write_low_a, write_high_a, write_low_b, write_high_b;

    assign write_low_a = write_enable && !write_address[13];
    assign write_high_a = write_enable && write_address[13];
    assign write_low_b = bufb_we && !rst && !bufb_addr[13];
    assign write_high_b = bufb_we && !rst && bufb_addr[13];

    logic [35:0] low_word, high_word;

    for (genvar s = 0; s < 18; s++) begin : slice
        // Port A and port B never use one address on one clock in normal
        // operation, so the collision bypass that Yosys would add is not wanted.
        (* no_rw_check *)
        logic [1:0] bits [8192];
        logic [1:0] read_bits;

        always_ff @(posedge clk)
            if (write_low_a)
                bits[write_address[12:0]] <= write_word[2*s+1:2*s];

        always_ff @(posedge clk) begin
            if (write_low_b)
                bits[bufb_addr[12:0]] <= bufb_wdata[2*s+1:2*s];
            read_bits <= bits[bufb_addr[12:0]];
        end

        assign low_word[2*s+1:2*s] = read_bits;
    end

    (* no_rw_check *)
    logic [35:0] high_words [2048];

    always_ff @(posedge clk)
        if (write_high_a)
            high_words[write_address[10:0]] <= write_word;

    always_ff @(posedge clk) begin
        if (write_high_b)
            high_words[bufb_addr[10:0]] <= bufb_wdata;
        high_word <= high_words[bufb_addr[10:0]];
    end

    logic read_high;

    always_ff @(posedge clk) begin
        read_high <= bufb_addr[13];
        bufb_rdata <= read_high ? high_word : low_word;
    end

endmodule
