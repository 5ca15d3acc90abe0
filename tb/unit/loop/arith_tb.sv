// Discriminator division and CORDIC of the loop engine against the model's answers
`timescale 1ps / 1ps
// verilator lint_off UNUSEDSIGNAL

module arith_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5000 clk = !clk;

    logic               divide_start = 1'b0;
    logic signed [55:0] numerator;
    logic signed [57:0] denominator;
    logic signed [57:0] timing;
    logic               normalised, correct = 1'b0, negative;
    logic signed [39:0] timing_shifted;
    logic               divide_busy, reading_valid;
    logic signed [18:0] reading;

    loop_divider divider (
        .clk             (clk),
        .rst             (rst),
        .start           (divide_start),
        .numerator       (numerator),
        .denominator     (denominator),
        .timing          (timing),
        .normalised      (normalised),
        .timing_shifted  (timing_shifted),
        .correct         (correct),
        .correct_subtract(negative),
        .correction      (41'(product >>> 16)),
        .busy            (divide_busy),
        .valid           (reading_valid),
        .reading         (reading)
    );

    // the slope product as the core forms it, |ϑ| sat40(T >> s) + 2^15 - [ϑ < 0]
    logic               multiply_start = 1'b0;
    logic [15:0]        slope_magnitude;
    logic               multiply_busy;
    logic signed [63:0] product;

    loop_multiply multiply (
        .clk         (clk),
        .rst         (rst),
        .start       (multiply_start),
        .accumulate  (1'b0),
        .addend      ({48'd0, !negative, {15{negative}}}),
        .multiplicand(64'(timing_shifted)),
        .multiplier  (27'(slope_magnitude)),
        .busy        (multiply_busy),
        .result      (product)
    );

    logic               cordic_start = 1'b0;
    logic signed [43:0] real_part, imag_part;
    logic               cordic_busy;
    logic [15:0]        angle;

    loop_cordic cordic (
        .clk      (clk),
        .rst      (rst),
        .start    (cordic_start),
        .real_part(real_part),
        .imag_part(imag_part),
        .busy     (cordic_busy),
        .angle    (angle)
    );

    initial begin
        string vectors, line;
        int file, count, errors, divisions, angles, most_clocks, clocks;
        logic [63:0] first, second, third;
        int slope;
        logic [31:0] valid, expected;
        byte kind;

        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("FAIL: no +vectors");
            $finish;
        end
        file = $fopen({vectors, "/arith.txt"}, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %s/arith.txt", vectors);
            $finish;
        end
        errors = 0;
        divisions = 0;
        angles = 0;
        most_clocks = 0;
        repeat (3) @(negedge clk);
        rst = 1'b0;

        while ($fgets(line, file) > 0) begin
            kind = line[0];
            clocks = 0;
            if (kind == "d") begin
                count = $sscanf(line, "d %h %h %h %d %d %h", first, second, third, slope, valid, expected);
                numerator = first[55:0];
                denominator = second[57:0];
                timing = third[57:0];
                negative = slope < 0;
                slope_magnitude = 16'(negative ? -slope : slope);
                divide_start = 1'b1;
                @(negedge clk);
                divide_start = 1'b0;
                while (divide_busy && !normalised) begin
                    @(negedge clk);
                    clocks++;
                end
                if (normalised) begin
                    multiply_start = 1'b1;
                    @(negedge clk);
                    multiply_start = 1'b0;
                    while (multiply_busy)
                        @(negedge clk);
                    correct = 1'b1;
                    @(negedge clk);
                    correct = 1'b0;
                end
                while (divide_busy) begin
                    @(negedge clk);
                    clocks++;
                end
                if (reading_valid != valid[0] || (valid[0] && reading != expected[18:0])) begin
                    errors++;
                    if (errors <= 10)
                        $display("FAIL: division %h / %h with T %h and slope %0d gave %0d %h, expected %0d %h",
                                 numerator, denominator, timing, slope, reading_valid, reading, valid[0],
                                 expected[18:0]);
                end
                divisions++;
            end else if (kind == "c") begin
                count = $sscanf(line, "c %h %h %h", first, second, expected);
                real_part = first[43:0];
                imag_part = second[43:0];
                cordic_start = 1'b1;
                @(negedge clk);
                cordic_start = 1'b0;
                while (cordic_busy) begin
                    @(negedge clk);
                    clocks++;
                end
                if (angle != expected[15:0]) begin
                    errors++;
                    if (errors <= 10)
                        $display("FAIL: angle of %h %h gave %h, expected %h", real_part, imag_part, angle,
                                 expected[15:0]);
                end
                angles++;
            end
            if (clocks > most_clocks)
                most_clocks = clocks;
        end

        $display("arith_tb: %0d divisions, %0d angles, at most %0d clocks each", divisions, angles, most_clocks);
        if (errors != 0 || divisions == 0 || angles == 0)
            $display("FAIL: %0d mismatches", errors);
        else
            $display("PASS");
        $finish;
    end

endmodule
