// Self-checking testbench of the three NCO units against the model's vectors.
`timescale 1ns / 1ps

module nco_tb;

    parameter SINE_TABLE = "build/nco/quarter_sine.hex";
    parameter RAMP_TABLE = "rtl/gen/window_ramp.hex";

    // clocks from smp_valid to the stream 0 output of the same sample
    localparam int LATENCY = 17;
    localparam int UNITS = 3;
    localparam int MAX_CLOCKS = 1 << 20;
    localparam int MAX_OUTPUTS = 1 << 19;

    logic local_clk;
    initial local_clk = 1'b0;
    always #4 local_clk = ~local_clk;

    // stimulus
    logic        rst = 1'b1;
    logic        smp_valid = 1'b0;
    logic [63:0] smp_data = '0;
    logic        smp_prefix = 1'b0;
    logic [10:0] smp_index = '0;
    logic [3:0]  smp_symbol = '0;
    logic [3:0]  smp_subframe = '0;
    logic [1:0]  smp_tag_slot = '0;
    logic        smp_tag_stale = 1'b0;
    logic        smp_extended = 1'b0;
    logic        sched_we = 1'b0;
    logic [2:0]  sched_path = '0;
    logic [3:0]  sched_symbol = '0;
    logic [87:0] sched_data = '0;
    logic        sched_clear = 1'b0;

    logic               st_valid [UNITS];
    logic [1:0]         st_stream [UNITS];
    logic [10:0]        st_index [UNITS];
    logic signed [17:0] st_re [UNITS];
    logic signed [17:0] st_im [UNITS];
    logic [11:0]        st_tag [UNITS];

    for (genvar u = 0; u < UNITS; u++) begin : unit
        nco_unit #(
            .UNIT(u),
            .SINE_TABLE(SINE_TABLE),
            .RAMP_TABLE(RAMP_TABLE)
        ) dut (
            .local_clk(local_clk),
            .rst(rst),
            .smp_valid(smp_valid),
            .smp_data(smp_data),
            .smp_prefix(smp_prefix),
            .smp_index(smp_index),
            .smp_zero(smp_index == 11'd0),
            .smp_fold_first(smp_index == dfc_pkg::FOLD_FIRST_NORMAL_CP),
            .smp_symbol(smp_symbol),
            .smp_subframe(smp_subframe),
            .smp_tag_slot(smp_tag_slot),
            .smp_tag_stale(smp_tag_stale),
            .smp_extended(smp_extended),
            .sched_we(sched_we),
            .sched_path(sched_path),
            .sched_symbol(sched_symbol),
            .sched_data(sched_data),
            .sched_clear(sched_clear),
            .st_valid(st_valid[u]),
            .st_stream(st_stream[u]),
            .st_index(st_index[u]),
            .st_re(st_re[u]),
            .st_im(st_im[u]),
            .st_tag(st_tag[u]),
            .path_freq()
        );
    end

    // expected outputs of every unit
    int expect_cycle [UNITS][MAX_OUTPUTS];
    int expect_stream [UNITS][MAX_OUTPUTS];
    int expect_index [UNITS][MAX_OUTPUTS];
    int expect_tag [UNITS][MAX_OUTPUTS];
    int expect_re [UNITS][MAX_OUTPUTS];
    int expect_im [UNITS][MAX_OUTPUTS];
    int expect_count [UNITS];
    int next_output [UNITS];

    // samples that follow a write to their own symbol's entry, per unit and path
    bit [1:0] overwritten_at [UNITS][MAX_CLOCKS];
    bit       in_progress [UNITS][2];
    int       progress_symbol [UNITS][2];
    bit       overwritten [UNITS][2];

    int errors = 0;
    int compared = 0;
    int extended_compared = 0;
    int mode_changes = 0;
    int last_mode [UNITS] = '{-1, -1, -1};
    int overwrite_compared = 0;
    int dropped = 0;
    int clears = 0;
    int last_reset = -1;
    int last_sample = -4;
    int cycle = 0;
    int reset_clocks, idle_clocks;
    string vectors;

    // Files are read a line at a time, and a line with a field too many or
    // too few stops the run, because $fscanf would read on into the next line.
    function automatic int field_count(input string text);
        bit in_field = 1'b0;
        field_count = 0;
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r")
                in_field = 1'b0;
            else if (!in_field) begin
                in_field = 1'b1;
                field_count++;
            end
        end
    endfunction

    task automatic load_expected(input int u);
        int fd, count, fields;
        int c, s, n, t, re, im;
        string text;
        fd = $fopen($sformatf("%s/expect_unit%0d.txt", vectors, u), "r");
        if (fd == 0) $fatal(1, "cannot open expected output of unit %0d", u);
        count = 0;
        while ($fgets(text, fd) != 0) begin
            fields = $sscanf(text, "%d %d %d %h %d %d", c, s, n, t, re, im);
            if (fields != 6 || field_count(text) != 6) $fatal(1, "unit %0d expected output line %0d unparsed", u, count + 1);
            if (count >= MAX_OUTPUTS) $fatal(1, "too many expected outputs");
            expect_cycle[u][count] = c;
            expect_stream[u][count] = s;
            expect_index[u][count] = n;
            expect_tag[u][count] = t;
            expect_re[u][count] = re;
            expect_im[u][count] = im;
            count++;
        end
        $fclose(fd);
        if (count == 0) $fatal(1, "unit %0d has no expected output", u);
        expect_count[u] = count;
        next_output[u] = 0;
    endtask

    // compare one unit's outputs at this clock
    task automatic check_unit(input int u);
        int k;
        bit due, match;
        bit [1:0] flags;

        // A reset drops every sample in flight, so its outputs are skipped.
        while (next_output[u] < expect_count[u]
               && expect_cycle[u][next_output[u]] + LATENCY + expect_stream[u][next_output[u]] <= cycle
               && last_reset >= expect_cycle[u][next_output[u]]) begin
            next_output[u]++;
            dropped++;
        end

        k = next_output[u];
        due = k < expect_count[u] && expect_cycle[u][k] + LATENCY + expect_stream[u][k] == cycle;
        if (!due) begin
            if (st_valid[u]) begin
                $display("unit %0d cycle %0d: output with none expected", u, cycle);
                errors++;
            end
            return;
        end

        next_output[u]++;
        if (!st_valid[u]) begin
            $display("unit %0d cycle %0d: missing output, stream %0d index %0d", u, cycle,
                     expect_stream[u][k], expect_index[u][k]);
            errors++;
            return;
        end

        match = st_stream[u] == 2'(expect_stream[u][k]) && st_index[u] == 11'(expect_index[u][k])
                && st_tag[u] == 12'(expect_tag[u][k]) && int'(st_re[u]) == expect_re[u][k]
                && int'(st_im[u]) == expect_im[u][k];
        compared++;
        if (expect_tag[u][k][11]) extended_compared++;
        if (last_mode[u] != -1 && last_mode[u] != int'(expect_tag[u][k][11])) mode_changes++;
        last_mode[u] = int'(expect_tag[u][k][11]);
        if (!match) begin
            $display("unit %0d cycle %0d: got stream %0d index %0d tag %03x (%0d, %0d), expected stream %0d index %0d tag %03x (%0d, %0d)",
                     u, cycle, st_stream[u], st_index[u], st_tag[u], st_re[u], st_im[u],
                     expect_stream[u][k], expect_index[u][k], expect_tag[u][k], expect_re[u][k],
                     expect_im[u][k]);
            errors++;
        end

        flags = overwritten_at[u][expect_cycle[u][k]];
        if (flags[expect_stream[u][k] / 2]) begin
            overwrite_compared++;
            overwrite_kept: assert (match)
                else $display("unit %0d cycle %0d: schedule write changed the symbol in progress", u, cycle);
        end
    endtask

    // follow which entries are in use, to find writes to the symbol in progress
    task automatic track_schedule(input bit line_rst, input bit valid, input bit prefix, input int index,
                                  input int symbol, input bit we, input int path,
                                  input int write_symbol, input int line);
        for (int u = 0; u < UNITS; u++) begin
            for (int p = 0; p < 2; p++) begin
                if (line_rst) begin
                    in_progress[u][p] = 1'b0;
                    overwritten[u][p] = 1'b0;
                end else begin
                    if (valid && index == (prefix ? 1984 : 0)) begin
                        in_progress[u][p] = 1'b1;
                        progress_symbol[u][p] = symbol;
                        overwritten[u][p] = 1'b0;
                    end
                    if (we && path == 2 * u + p && path != 5 && in_progress[u][p]
                        && write_symbol == progress_symbol[u][p])
                        overwritten[u][p] = 1'b1;
                end
            end
            overwritten_at[u][line] = {overwritten[u][1], overwritten[u][0]};
        end
    endtask

    initial begin
        int fd, fields;
        bit line_rst, valid, prefix, stale, extended, we, clear;
        bit [10:0] index;
        bit [3:0] symbol, subframe, path, write_symbol;
        bit [1:0] slot;
        bit [63:0] data;
        bit [87:0] write_data;
        string text;

        if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors= folder given");
        for (int u = 0; u < UNITS; u++) load_expected(u);
        fd = $fopen($sformatf("%s/stimulus.txt", vectors), "r");
        if (fd == 0) $fatal(1, "cannot open stimulus");

        // Reset from power-up and idle clocks ahead of the vectors, for runs
        // that start every register at a random value. These clocks are not
        // stimulus lines, so cycle stays at 0 for the vectors.
        if (!$value$plusargs("reset_clocks=%d", reset_clocks)) reset_clocks = 0;
        if (!$value$plusargs("idle_clocks=%d", idle_clocks)) idle_clocks = 0;
        if (reset_clocks > 0 || idle_clocks > 0) begin
            rst = 1'b1;
            repeat (reset_clocks) @(negedge local_clk);
            rst = 1'b0;
            for (int i = 0; i < idle_clocks; i++) begin
                @(negedge local_clk);
                for (int u = 0; u < UNITS; u++) begin
                    if (st_valid[u]) begin
                        $display("unit %0d idle clock %0d: output with no sample sent", u, i);
                        errors++;
                    end
                end
            end
            $display("nco_tb: %0d clocks of reset and %0d idle clocks before the vectors", reset_clocks,
                     idle_clocks);
        end

        // one stimulus line per clock, driven on the falling edge
        forever begin
            @(negedge local_clk);
            for (int u = 0; u < UNITS; u++) check_unit(u);

            if ($fgets(text, fd) == 0) break;
            fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", line_rst, valid, prefix,
                             index, symbol, subframe, slot, stale, extended, data, we, path, write_symbol,
                             write_data, clear);
            if (fields != 15 || field_count(text) != 15) $fatal(1, "stimulus line %0d unparsed", cycle + 1);
            if (cycle >= MAX_CLOCKS) $fatal(1, "stimulus longer than %0d clocks", MAX_CLOCKS);

            rst = line_rst;
            smp_valid = valid;
            smp_prefix = prefix;
            smp_index = index;
            smp_symbol = symbol;
            smp_subframe = subframe;
            smp_tag_slot = slot;
            smp_tag_stale = stale;
            smp_extended = extended;
            smp_data = data;
            sched_we = we;
            sched_path = path[2:0];
            sched_symbol = write_symbol;
            sched_data = write_data;
            sched_clear = clear;
            if (clear) clears++;
            if (line_rst) last_reset = cycle;
            if (valid) begin
                // +close_samples lets a planted pair through to the unit's own check
                if (cycle - last_sample < 4 && !$test$plusargs("close_samples"))
                    $fatal(1, "stimulus line %0d: samples closer than four clocks", cycle + 1);
                last_sample = cycle;
            end
            track_schedule(line_rst, valid, prefix, int'(index), int'(symbol), we, int'(path),
                           int'(write_symbol), cycle);
            cycle++;
        end
        $fclose(fd);

        // drain
        smp_valid = 1'b0;
        sched_we = 1'b0;
        sched_clear = 1'b0;
        repeat (LATENCY + 8) begin
            @(negedge local_clk);
            for (int u = 0; u < UNITS; u++) check_unit(u);
            cycle++;
        end

        for (int u = 0; u < UNITS; u++) begin
            if (next_output[u] != expect_count[u]) begin
                $display("unit %0d: %0d expected outputs never came", u, expect_count[u] - next_output[u]);
                errors++;
            end
        end
        if (overwrite_compared == 0) begin
            $display("no output followed a write to the entry in progress");
            errors++;
        end
        if (dropped == 0) begin
            $display("no sample was dropped by a reset");
            errors++;
        end
        if (clears == 0) begin
            $display("no clock of sched_clear in the stimulus");
            errors++;
        end

        $display("nco_tb: %0d clocks, %0d outputs compared, %0d after a write to their own entry, %0d dropped by reset, %0d clocks of sched_clear, %0d errors",
                 cycle, compared, overwrite_compared, dropped, clears, errors);
        $display("nco_tb: %0d outputs with the extended bit in their tag, %0d changes of mode between outputs of a unit",
                 extended_compared, mode_changes);
        if (errors != 0) $fatal(1, "nco_tb: FAIL");
        $display("nco_tb: PASS");
        $finish;
    end

endmodule
