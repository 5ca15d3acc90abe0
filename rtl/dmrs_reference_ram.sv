// Reference, coefficient and table RAM of one estimator, 2,048 words of 18 bits
module dmrs_reference_ram (
    input  logic        clk,

    input  logic        a_we,
    input  logic [10:0] a_address,
    input  logic [17:0] a_write_data,
    output logic [17:0] a_read_data,

    input  logic [10:0] b_address,
    output logic [17:0] b_read_data
);

    // word map
    // X per subcarrier at 0 to 1,199, sigma and gamma of PRB j at 1,200 + 2j
    // and 1,201 + 2j, the Zadoff-Chu length of n PRBs at 1,400 + n, and the
    // first-quadrant pair and power of phase word p at 1,536 + p and
    // 1,792 + p. The tables are set at configuration and never written.
    localparam int LENGTH_BASE = 1400;
    localparam int PAIR_BASE   = 1536;
    localparam int POWER_BASE  = 1792;
    localparam int POWER_FLOOR = 15360;

    // largest prime below 12 n, zero where no Zadoff-Chu sequence is used
    function automatic int zc_length(input int count);
        int length;
        bit prime;
        if (count < 3 || count > 100)
            return 0;
        length = 12 * count;
        prime = 1'b0;
        while (!prime) begin
            length--;
            prime = 1'b1;
            for (int d = 2; d * d <= length; d++)
                if (length % d == 0)
                    prime = 1'b0;
        end
        return length;
    endfunction

    // Integer Taylor series for cos(2 pi p / 1024) * 2^30, p = 0 to 256. The
    // nearest half-integer of 127 cos is 0.001 away at any p, so the error of
    // about 1e-9 never moves the rounding.
    function automatic longint cosine_fixed(input int p);
        longint x, square, term, total;
        x = (longint'(2) * 64'sd3373259426 * longint'(p)) / 1024;
        square = (x * x) >>> 30;
        term = longint'(1) << 30;
        total = term;
        for (int n = 1; n < 12; n++) begin
            term = ((term * square) >>> 30) / longint'((2 * n - 1) * (2 * n));
            total = (n % 2 == 1) ? total - term : total + term;
        end
        return total;
    endfunction

    function automatic int cosine(input int p);
        return int'((longint'(127) * cosine_fixed(p) + (longint'(1) << 29)) >>> 30);
    endfunction

    // Words from the length table up are evaluated once at elaboration, so
    // the initial block below only copies them.
    localparam int TABLE_WORDS = 2048 - LENGTH_BASE;

    function automatic logic [TABLE_WORDS*18-1:0] table_image();
        logic [TABLE_WORDS*18-1:0] image;
        int c, s;
        // verilator lint_off WIDTHCONCAT
        image = '0;
        // verilator lint_on WIDTHCONCAT
        for (int n = 0; n < 128; n++)
            image[n*18 +: 18] = 18'(zc_length(n));
        for (int p = 0; p < 256; p++) begin
            c = cosine(p);
            s = cosine(256 - p);
            image[(PAIR_BASE - LENGTH_BASE + p)*18 +: 18] = {4'd0, c[6:0], s[6:0]};
            image[(POWER_BASE - LENGTH_BASE + p)*18 +: 18] = 18'(c * c + s * s - POWER_FLOOR);
        end
        return image;
    endfunction

    localparam logic [TABLE_WORDS*18-1:0] TABLE = table_image();

    // Port B only reads words that port A does not write during a build, so
    // no read-during-write bypass is needed.
    (* no_rw_check *)
    logic [17:0] words [2048];

    initial
        for (int w = 0; w < 2048; w++)
            words[w] = w < LENGTH_BASE ? 18'd0 : TABLE[(w - LENGTH_BASE)*18 +: 18];

    always_ff @(posedge clk) begin
        if (a_we)
            words[a_address] <= a_write_data;
        a_read_data <= words[a_address];
    end

    always_ff @(posedge clk)
        b_read_data <= words[b_address];

endmodule
