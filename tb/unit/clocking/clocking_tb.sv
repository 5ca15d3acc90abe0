// Reset release order and per-domain resets of dfc_clocking
module clocking_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real RADIO_PERIOD = 1000.0 / 122.88;
    localparam real REF_PERIOD = 1000.0 / 30.72;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // Board clocks and reset
    logic radio_clk = 1'b0;
    logic ref_clk = 1'b0;
    logic reset_n = 1'b0;
    logic radio_running = 1'b1;

    always begin
        #(RADIO_PERIOD / 2.0);
        if (radio_running)
            radio_clk = !radio_clk;
    end

    always #(REF_PERIOD / 2.0) ref_clk = !ref_clk;

    logic radio_eclk, radio_sclk, radio_pll_lock, radio_ddr_rst, radio_rst;
    logic local_eclk, local_clk, local_pll_lock, local_ddr_rst, local_rst;
    logic loop_clk, loop_rst;
    logic radio_reset_request = 1'b0;
    logic loop_reset_request = 1'b0;

    dfc_clocking dut (.*);

    // Last rising edge of each clock, to show that every release is synchronous
    real radio_sclk_rise = 0.0, local_clk_rise = 0.0, loop_clk_rise = 0.0;
    integer local_clk_edges = 0;

    always @(posedge radio_sclk) radio_sclk_rise = $realtime;
    always @(posedge local_clk) begin
        local_clk_rise = $realtime;
        local_clk_edges = local_clk_edges + 1;
    end
    always @(posedge loop_clk) loop_clk_rise = $realtime;

    // Event times
    real local_lock_time, local_ddr_time, local_rst_time, loop_rst_time;
    real radio_lock_time, radio_ddr_time, radio_rst_time, mark;
    integer edges_before;

    task automatic radio_release;
        wait (radio_pll_lock);
        radio_lock_time = $realtime;
        wait (!radio_ddr_rst);
        radio_ddr_time = $realtime;
        wait (!radio_rst);
        radio_rst_time = $realtime;
        check(radio_rst_time == radio_sclk_rise, "radio_rst released on a radio_sclk edge");
        check(radio_lock_time < radio_ddr_time && radio_ddr_time < radio_rst_time, "radio release order");
        check(radio_rst_time - radio_ddr_time > 3.0 * RADIO_PERIOD, "radio_rst held three clocks after the DDR reset");
    endtask

    task automatic local_release;
        wait (local_pll_lock);
        local_lock_time = $realtime;
        wait (!local_ddr_rst);
        local_ddr_time = $realtime;
        wait (!local_rst);
        local_rst_time = $realtime;
        check(local_rst_time == local_clk_rise, "local_rst released on a local_clk edge");
        wait (!loop_rst);
        loop_rst_time = $realtime;
        check(loop_rst_time == loop_clk_rise, "loop_rst released on a loop_clk edge");
        check(local_lock_time < local_ddr_time && local_ddr_time < local_rst_time &&
              local_rst_time < loop_rst_time, "local release order");
        check(local_rst_time - local_ddr_time > 3.0 * RADIO_PERIOD, "local_rst held three clocks after the DDR reset");
    endtask

    initial begin
        // Power-up, every reset known and asserted
        #1;
        check(radio_rst === 1'b1 && local_rst === 1'b1 && loop_rst === 1'b1, "resets asserted at power-up");
        check(radio_ddr_rst === 1'b1 && local_ddr_rst === 1'b1, "DDR resets asserted at power-up");
        #999;
        reset_n = 1'b1;
        fork
            local_release;
            radio_release;
        join
        $display("release after reset_n (ns)");
        $display("  local PLL lock     %9.1f", local_lock_time);
        $display("  local_ddr_rst off  %9.1f", local_ddr_time);
        $display("  local_rst off      %9.1f", local_rst_time);
        $display("  loop_rst off       %9.1f", loop_rst_time);
        $display("  radio PLL lock     %9.1f", radio_lock_time);
        $display("  radio_ddr_rst off  %9.1f", radio_ddr_time);
        $display("  radio_rst off      %9.1f", radio_rst_time);

        // The local edge clock must have been stopped while its divider was reset.
        check(local_clk_edges > 0, "local_clk runs");

        // Radio reset request from the local domain
        #500;
        @(posedge local_clk);
        radio_reset_request <= 1'b1;
        #1;
        check(radio_rst && !local_rst && !loop_rst, "radio request resets the radio domain alone");
        repeat (20) @(posedge local_clk);
        check(radio_rst, "radio_rst held during the request");
        radio_reset_request <= 1'b0;
        mark = $realtime;
        wait (!radio_rst);
        check($realtime - mark < 5.0 * RADIO_PERIOD && $realtime == radio_sclk_rise,
              "radio_rst released within four radio clocks of the request");

        // Loop reset pulse, one local clock
        #200;
        @(posedge local_clk);
        loop_reset_request <= 1'b1;
        @(posedge local_clk);
        loop_reset_request <= 1'b0;
        #1;
        check(loop_rst && !local_rst && !radio_rst, "loop request resets the loop domain alone");
        wait (!loop_rst);
        check($realtime == loop_clk_rise, "loop_rst released on a loop_clk edge");

        // Radio clock loss asserts radio_rst with no radio clock running
        #200;
        radio_running = 1'b0;
        mark = $realtime;
        wait (!radio_pll_lock);
        radio_lock_time = $realtime;
        #1;
        check(radio_rst, "radio_rst asserted on radio PLL lock loss");
        wait (radio_ddr_rst);
        $display("radio clock stopped: lock low after %.1f ns, DDR reset after %.1f ns",
                 radio_lock_time - mark, $realtime - mark);
        #2000;
        check(radio_rst && radio_ddr_rst, "radio domain held in reset while the clock is away");
        check(!local_rst && !loop_rst, "local and loop domains run on through radio loss");
        radio_running = 1'b1;
        mark = $realtime;
        radio_release;
        check(!local_rst && !loop_rst, "local and loop domains run on through radio relock");
        $display("radio clock restarted: lock %.1f ns, radio_ddr_rst off %.1f ns, radio_rst off %.1f ns later",
                 radio_lock_time - mark, radio_ddr_time - mark, radio_rst_time - mark);

        // External reset resets every domain at once
        #500;
        reset_n = 1'b0;
        #1;
        check(radio_rst && local_rst && loop_rst, "reset_n resets every domain");
        #500;
        edges_before = local_clk_edges;
        reset_n = 1'b1;
        wait (local_ddr_rst == 1'b0);
        check(local_clk_edges == edges_before, "local_clk stopped while its divider is reset");
        wait (!local_rst && !loop_rst && !radio_rst);

        if (errors != 0)
            $fatal(1, "clocking_tb: %0d checks failed", errors);
        $display("PASS clocking_tb");
        $finish;
    end

    initial begin
        #100000;
        $fatal(1, "clocking_tb: time-out");
    end
endmodule
