// Primitive model checks: PLL, edge clock, divider and the DDR loopback
module models_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real RADIO_PERIOD = 1000.0 / 122.88;
    localparam real REF_PERIOD = 1000.0 / 30.72;
    localparam real LOCK_TIME = 4000.0;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // Clock sources
    reg radio_clk = 1'b0;
    reg ref_clk = 1'b0;
    reg radio_running = 1'b1;
    real radio_period = RADIO_PERIOD;

    always begin
        #(radio_period / 2.0);
        if (radio_running)
            radio_clk = !radio_clk;
    end

    always #(REF_PERIOD / 2.0) ref_clk = !ref_clk;

    // Radio PLL, CLKOS a quarter of its period after CLKOP
    wire radio_op, radio_os, radio_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(2), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(0), .CLKOS_FPHASE(4)
    ) radio_pll (
        .CLKI(radio_clk), .CLKFB(radio_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(radio_op), .CLKOS(radio_os),
        .CLKOS2(), .CLKOS3(), .LOCK(radio_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Local PLL
    wire local_op, local_os, local_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(8), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(2), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8)
    ) local_pll (
        .CLKI(ref_clk), .CLKFB(local_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(local_op), .CLKOS(local_os),
        .CLKOS2(), .CLKOS3(), .LOCK(local_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Edge clock and divider
    reg eclk_stop = 1'b0;
    reg divider_reset = 1'b1;
    wire eclk, sclk;

    ECLKSYNCB edge_sync (.ECLKI(radio_os), .STOP(eclk_stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

    // DDR loopback through a half-bit delay
    reg [3:0] tx_word = 4'b0;
    reg [15:0] lfsr = 16'hACE1;
    reg ddr_reset = 1'b1;
    reg align = 1'b0;
    wire serial, delayed;
    wire [3:0] rx_word;

    ODDRX2F transmit (
        .SCLK(sclk), .ECLK(eclk), .RST(ddr_reset),
        .D3(tx_word[3]), .D2(tx_word[2]), .D1(tx_word[1]), .D0(tx_word[0]), .Q(serial)
    );

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) trim (.A(serial), .Z(delayed));

    IDDRX2F receive (
        .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(ddr_reset), .ALIGNWD(align),
        .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0])
    );

    // Bit streams, element 4k + i is bit i of the word at SCLK edge k
    localparam integer BITS = 32768;
    reg sent_bits [0:BITS-1];
    reg received_bits [0:BITS-1];
    integer word_count = 0;

    always @(posedge sclk) begin
        if (!ddr_reset && word_count < BITS / 4) begin
            {sent_bits[4*word_count+3], sent_bits[4*word_count+2],
             sent_bits[4*word_count+1], sent_bits[4*word_count]} = tx_word;
            word_count = word_count + 1;
        end
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        tx_word <= lfsr[3:0];
    end

    // IDDRX2F updates on the same edge, so sample its word half a cycle later.
    always @(negedge sclk)
        if (!ddr_reset && word_count > 0 && word_count <= BITS / 4)
            {received_bits[4*word_count-1], received_bits[4*word_count-2],
             received_bits[4*word_count-3], received_bits[4*word_count-4]} = rx_word;

    // Lag in bits of the received stream, or -1 if no lag fits
    function automatic integer stream_lag(input integer first_word, input integer words);
        integer lag, j;
        bit match;
        stream_lag = -1;
        for (lag = 0; lag < 64 && stream_lag < 0; lag = lag + 1) begin
            match = 1'b1;
            for (j = 4 * first_word; j < 4 * (first_word + words); j = j + 1)
                if (received_bits[j] !== sent_bits[j - lag])
                    match = 1'b0;
            if (match)
                stream_lag = lag;
        end
    endfunction

    // Edge timing monitors
    real op_rise = 0.0, os_rise = 0.0, clki_rise = 0.0, eclk_rise = 0.0, sclk_rise = 0.0;
    real op_period = 0.0, os_period = 0.0, sclk_period = 0.0;
    real local_op_rise = 0.0, local_os_rise = 0.0, local_op_period = 0.0, local_os_period = 0.0;
    real serial_edge = 0.0, delay_measured = -1.0, shortest_eclk_high = 1.0e9;
    integer op_edges = 0, clki_edges = 0;

    always @(posedge radio_clk) begin
        clki_rise = $realtime;
        clki_edges = clki_edges + 1;
    end
    always @(posedge radio_op) begin
        if (op_rise > 0.0) op_period = $realtime - op_rise;
        op_rise = $realtime;
        op_edges = op_edges + 1;
    end
    always @(posedge radio_os) begin
        if (os_rise > 0.0) os_period = $realtime - os_rise;
        os_rise = $realtime;
    end
    always @(posedge local_op) begin
        if (local_op_rise > 0.0) local_op_period = $realtime - local_op_rise;
        local_op_rise = $realtime;
    end
    always @(posedge local_os) begin
        if (local_os_rise > 0.0) local_os_period = $realtime - local_os_rise;
        local_os_rise = $realtime;
    end
    always @(posedge eclk) eclk_rise = $realtime;
    always @(negedge eclk)
        if ($realtime - eclk_rise < shortest_eclk_high)
            shortest_eclk_high = $realtime - eclk_rise;
    always @(posedge sclk) begin
        if (sclk_rise > 0.0) sclk_period = $realtime - sclk_rise;
        sclk_rise = $realtime;
    end
    always @(posedge serial or negedge serial) serial_edge = $realtime;
    always @(posedge delayed or negedge delayed) delay_measured = $realtime - serial_edge;

    function automatic bit near(input real value, input real expected, input real tolerance);
        near = (value > expected - tolerance) && (value < expected + tolerance);
    endfunction

    integer slip, lag, first_lag, aligned_slips, edges_before, k;
    integer lags [0:3];
    real stop_time;

    initial begin
        // Lock after the model's lock time
        wait (radio_lock);
        check($realtime > LOCK_TIME && $realtime < LOCK_TIME + 3.0 * RADIO_PERIOD, "radio PLL lock time");
        wait (local_lock);
        check($realtime > LOCK_TIME && $realtime < LOCK_TIME + 3.0 * REF_PERIOD, "local PLL lock time");
        #200;

        // Frequencies and phases
        check(near(op_period, RADIO_PERIOD / 2.0, 0.002), "radio CLKOP period");
        check(near(os_period, RADIO_PERIOD / 2.0, 0.002), "radio CLKOS period");
        check(near(local_op_period, REF_PERIOD / 8.0, 0.002), "local CLKOP period");
        check(near(local_os_period, REF_PERIOD / 2.0, 0.002), "local CLKOS period");
        @(posedge radio_clk);
        #0.5;
        check(near(op_rise, clki_rise, 0.002), "radio CLKOP aligned to CLKI");
        @(posedge radio_os);
        #0.01;
        check(near(os_rise - op_rise, RADIO_PERIOD / 8.0, 0.002), "radio CLKOS quarter-period phase");
        $display("radio CLKOP %.4f ns, CLKOS %.4f ns, CLKOS after CLKOP %.4f ns",
                 op_period, os_period, os_rise - op_rise);
        $display("local CLKOP %.4f ns, CLKOS %.4f ns", local_op_period, local_os_period);

        // Tracking a +100 ppm input
        radio_period = RADIO_PERIOD / 1.0001;
        repeat (20) @(posedge radio_clk);
        #1;
        edges_before = op_edges;
        repeat (1000) @(posedge radio_clk);
        #1;
        check(op_edges - edges_before == 2000, "CLKOP edge count tracks CLKI");
        check(near(op_period, radio_period / 2.0, 0.002), "CLKOP period tracks +100 ppm");
        check(radio_lock, "radio lock held through +100 ppm");
        radio_period = RADIO_PERIOD;

        // Divider and loopback
        @(negedge eclk);
        divider_reset = 1'b0;
        repeat (4) @(posedge sclk);
        #0.5;
        check(near(sclk_period, RADIO_PERIOD, 0.002), "CLKDIVF period");
        check(near(sclk_rise, eclk_rise, 0.002), "CLKDIVF rises with ECLK");
        @(posedge sclk);
        ddr_reset <= 1'b0;
        repeat (40) @(posedge sclk);
        check(near(delay_measured, 1.0, 0.002), "DELAYG 40 steps");
        $display("DELAYG measured %.4f ns", delay_measured);

        aligned_slips = 0;
        for (slip = 0; slip < 4; slip = slip + 1) begin
            if (slip > 0) begin
                @(posedge sclk);
                align <= 1'b1;
                @(posedge sclk);
                align <= 1'b0;
            end
            repeat (8) @(posedge sclk);
            @(negedge sclk);
            k = word_count;
            repeat (100) @(posedge sclk);
            @(negedge sclk);
            lag = stream_lag(k, 96);
            lags[slip] = lag;
            $display("ALIGNWD position %0d: received stream lags by %0d bits", slip, lag);
            check(lag >= 0, "received stream matches the sent one");
            if (lag >= 0 && lag % 4 == 0)
                aligned_slips = aligned_slips + 1;
        end
        first_lag = lags[0];
        for (slip = 1; slip < 4; slip = slip + 1)
            check((lags[slip] - first_lag + 16) % 4 == slip, "each ALIGNWD pulse slips one bit");
        check(aligned_slips == 1, "exactly one word-aligned position, Q0 = D0");

        // ECLKSYNCB stop leaves no runt
        @(posedge eclk);
        #0.3;
        eclk_stop = 1'b1;
        #50;
        check(!eclk, "ECLKSYNCB stopped low");
        eclk_stop = 1'b0;
        #50;
        check(shortest_eclk_high > RADIO_PERIOD / 4.0 - 0.002, "no runt pulse on ECLKO");

        // Loss and return of the radio clock
        radio_running = 1'b0;
        stop_time = $realtime;
        wait (!radio_lock);
        check($realtime - stop_time < 6.0 * RADIO_PERIOD, "LOCK falls within six periods of a stop");
        $display("LOCK fell %.2f ns after the clock stopped", $realtime - stop_time);
        #100;
        edges_before = op_edges;
        #100;
        check(op_edges == edges_before, "outputs stop with the input");
        radio_running = 1'b1;
        stop_time = $realtime;
        wait (radio_lock);
        check($realtime - stop_time > LOCK_TIME && $realtime - stop_time < LOCK_TIME + 3.0 * RADIO_PERIOD, "LOCK returns after the lock time");
        $display("LOCK returned %.1f ns after the clock restarted", $realtime - stop_time);
        #200;
        check(near(op_period, RADIO_PERIOD / 2.0, 0.002), "radio CLKOP period after relock");

        if (errors != 0)
            $fatal(1, "models_tb: %0d checks failed", errors);
        $display("PASS models_tb");
        $finish;
    end

    initial begin
        #100000;
        $fatal(1, "models_tb: time-out");
    end
endmodule
