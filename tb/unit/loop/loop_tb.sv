// Loop engine testbench, replaying model mailboxes and recording what comes out
`timescale 1ps / 1ps
// verilator lint_off UNUSEDSIGNAL

module loop_tb;

    // The loop clock runs 2 ps slow against twice the local period, so the
    // phase between the two clocks walks through every value during the run.
    localparam int LOCAL_HALF = 4069;
    localparam int LOOP_HALF = 8139;

    logic local_clk = 1'b0;
    logic loop_clk = 1'b0;

    always #(LOCAL_HALF) local_clk = !local_clk;
    always #(LOOP_HALF) loop_clk = !loop_clk;

    string vectors;
    int trace;

    // resets as the clocking block makes them
    logic local_rst = 1'b1;
    logic loop_reset_request = 1'b0;
    logic loop_rst;

    reset_sync loop_reset (
        .clk (loop_clk),
        .arst(local_rst || loop_reset_request),
        .rst (loop_rst)
    );

    // estimator mailboxes
    logic [2:0]        mb_toggle = '0;
    logic [2:0][11:0]  mb_tag = '0;
    logic [2:0]        mb_next_extended = '0;
    logic [2:0]        mb_ok = '0;
    logic [4:0][55:0]  mb_num = '0;
    logic [4:0][57:0]  mb_den = '0;
    logic [4:0][57:0]  mb_timing = '0;
    logic [4:0][87:0]  mb_slope = '0;
    logic [4:0][6:0]   mb_first_prb = '0;
    logic [4:0][6:0]   mb_prb_count = '0;
    logic [4:0][1:0]   mb_user_flags = '0;
    logic [2:0][7:0]   mb_rd_addr;
    logic [2:0][35:0]  mb_rd_data;
    logic [35:0]       z_ram [3][256];

    for (genvar u = 0; u < 3; u++) begin : unit_ram
        always_ff @(posedge loop_clk)
            mb_rd_data[u] <= z_ram[u][mb_rd_addr[u]];
    end

    // local side
    logic        host_schedule = 1'b0;
    logic        smp_sample_valid = 1'b0;
    logic        smp_prefix = 1'b0;
    logic        smp_valid = 1'b0;
    logic [10:0] smp_index = '0;
    logic [3:0]  smp_symbol = '0;
    logic [3:0]  smp_subframe = '0;
    logic        smp_extended = 1'b0;
    logic        loop_sched_we;
    logic [2:0]  loop_sched_path;
    logic [3:0]  loop_sched_symbol;
    logic [87:0] loop_sched_data;
    logic        schedule_clear;
    logic [4:0]  lock_flags;
    logic        late_schedule, late_schedule_pulse;

    loop_engine dut (
        .loop_clk           (loop_clk),
        .loop_rst           (loop_rst),
        .local_clk          (local_clk),
        .local_rst          (local_rst),
        .mb_toggle          (mb_toggle),
        .mb_tag             (mb_tag),
        .mb_next_extended   (mb_next_extended),
        .mb_ok              (mb_ok),
        .mb_num             (mb_num),
        .mb_den             (mb_den),
        .mb_timing          (mb_timing),
        .mb_slope           (mb_slope),
        .mb_first_prb       (mb_first_prb),
        .mb_prb_count       (mb_prb_count),
        .mb_user_flags      (mb_user_flags),
        .mb_rd_addr         (mb_rd_addr),
        .mb_rd_data         (mb_rd_data),
        .host_schedule      (host_schedule),
        .loop_reset_request (loop_reset_request),
        .smp_sample_valid   (smp_sample_valid),
        .smp_prefix         (smp_prefix),
        .smp_valid          (smp_valid),
        .smp_index          (smp_index),
        .smp_symbol         (smp_symbol),
        .smp_subframe       (smp_subframe),
        .smp_extended       (smp_extended),
        .loop_sched_we      (loop_sched_we),
        .loop_sched_path    (loop_sched_path),
        .loop_sched_symbol  (loop_sched_symbol),
        .loop_sched_data    (loop_sched_data),
        .schedule_clear     (schedule_clear),
        .lock_flags         (lock_flags),
        .late_schedule      (late_schedule),
        .late_schedule_pulse(late_schedule_pulse)
    );

    // the register block's stage and the path group's stage into the NCO
    // units, two clocks in all like PORT_DELAY
    logic        regs_sched_we = 1'b0;
    logic [2:0]  regs_sched_path;
    logic [3:0]  regs_sched_symbol;
    logic [87:0] regs_sched_data;
    logic        sched_we = 1'b0;
    logic        sched_clear = 1'b0;
    logic [2:0]  sched_path;
    logic [3:0]  sched_symbol;
    logic [87:0] sched_data;

    always_ff @(posedge local_clk) begin
        regs_sched_we <= loop_sched_we && !local_rst;
        regs_sched_path <= loop_sched_path;
        regs_sched_symbol <= loop_sched_symbol;
        regs_sched_data <= loop_sched_data;
        sched_we <= regs_sched_we && !local_rst;
        sched_clear <= schedule_clear && !local_rst;
        sched_path <= regs_sched_path;
        sched_symbol <= regs_sched_symbol;
        sched_data <= regs_sched_data;
    end

    // The NCO units' view of the loop entries: a write lands after a take-up
    // on the same clock, and a clear marks every entry zero.
    logic [87:0] nco_table [5][16];
    logic [15:0] nco_written [5];

    initial
        for (int p = 0; p < 5; p++)
            nco_written[p] = '0;

    wire take_up = smp_sample_valid && smp_prefix && smp_index == 11'd1984;

    always @(posedge local_clk) begin
        if (take_up) begin
            $fwrite(trace, "K %0d %0d %0d", local_cycle, smp_subframe, smp_symbol);
            for (int p = 0; p < 5; p++)
                $fwrite(trace, " %022h", nco_written[p][smp_symbol] ? nco_table[p][smp_symbol] : 88'd0);
            $fwrite(trace, "\n");
        end
        if (sched_clear)
            for (int p = 0; p < 5; p++)
                nco_written[p] <= '0;
        else if (sched_we)
            nco_written[sched_path][sched_symbol] <= 1'b1;
        if (sched_we)
            nco_table[sched_path][sched_symbol] <= sched_data;
    end

    // clock counters
    longint local_cycle = 0;
    longint loop_cycle = 0;

    always_ff @(posedge local_clk)
        local_cycle <= local_cycle + 1;

    always_ff @(posedge loop_clk)
        loop_cycle <= loop_cycle + 1;

    // local-side recording
    always @(posedge local_clk) begin
        if (take_up)
            $fdisplay(trace, "B %0d %0d %0d", local_cycle, smp_subframe, smp_symbol);
        if (smp_valid && smp_index == 11'd2047)
            $fdisplay(trace, "E %0d %0d %0d %0d %0d", local_cycle, smp_subframe, smp_symbol, lock_flags,
                      late_schedule);
        if (late_schedule_pulse)
            $fdisplay(trace, "P %0d", local_cycle);
        if (sched_we)
            $fdisplay(trace, "W %0d %0d %0d %022h", local_cycle, sched_path, sched_symbol, sched_data);
        if (local_rst && (loop_sched_we || regs_sched_we || sched_we))
            $fdisplay(trace, "Z %0d schedule write in local reset", local_cycle);
    end

    // loop-side recording
    logic loop_rst_before = 1'b1;
    logic transfer_toggle_before = 1'b0;

    always @(posedge loop_clk) begin
        loop_rst_before <= loop_rst;
        transfer_toggle_before <= dut.transfer_toggle;
        if (dut.round_start)
            $fdisplay(trace, "A %0d", loop_cycle);
        if (dut.round_clear)
            $fdisplay(trace, "C %0d", loop_cycle);
        if (dut.send && !loop_rst)
            $fdisplay(trace, "U %0d %0d", loop_cycle, dut.user);
        if (dut.entry_write && dut.entry_address == {3'd4, dut.core.last_entry, 2'd2})
            $fdisplay(trace, "X %0d", loop_cycle);
        if (dut.core.step == dut.core.READING && !loop_rst)
            $fdisplay(trace, "Q %0d %0d %0d %0d", loop_cycle, dut.user, dut.core.reading_taken, dut.core.reading);
        if (loop_rst_before && !loop_rst)
            $fdisplay(trace, "L %0d %0d", loop_cycle, |dut.arrival);
        if (loop_rst_before && dut.transfer_toggle != transfer_toggle_before)
            $fdisplay(trace, "Z %0d schedule transfer sent in loop reset", loop_cycle);
    end

    // mailbox staging from the vector file
    logic [11:0]  stage_tag [3];
    logic         stage_next_extended [3];
    logic         stage_ok [3];
    int           stage_delay [3];
    logic [55:0]  stage_num [5];
    logic [57:0]  stage_den [5];
    logic [57:0]  stage_timing [5];
    logic [87:0]  stage_slope [5];
    logic [6:0]   stage_first [5];
    logic [6:0]   stage_count [5];
    logic [1:0]   stage_flags [5];
    logic [35:0]  stage_z [3][256];

    // Stimulus changes on the falling edge, clear of the rising edge that
    // samples it. Offsets count from E(s), and the symbol task returns half
    // a clock before the fourth rising edge after it.
    task automatic deliver(input int unit);
        repeat (stage_delay[unit] - 4) @(negedge local_clk);
        hand_over(unit);
    endtask

    task automatic hand_over(input int unit);
        mb_tag[unit] = stage_tag[unit];
        mb_next_extended[unit] = stage_next_extended[unit];
        mb_ok[unit] = stage_ok[unit];
        for (int p = 2 * unit; p < 2 * unit + 2 && p < 5; p++) begin
            mb_num[p] = stage_num[p];
            mb_den[p] = stage_den[p];
            mb_timing[p] = stage_timing[p];
            mb_slope[p] = stage_slope[p];
            mb_first_prb[p] = stage_first[p];
            mb_prb_count[p] = stage_count[p];
            mb_user_flags[p] = stage_flags[p];
        end
        for (int a = 0; a < 256; a++)
            z_ram[unit][a] = stage_z[unit][a];
        mb_toggle[unit] = !mb_toggle[unit];
        $fdisplay(trace, "T %0d %0d %0d", local_cycle, loop_cycle, unit);
    endtask

    // The loop reset releases on the third loop edge after the request falls.
    // A toggle that changes between the loop edges shift + 1 and shift + 2
    // after the request falls leaves the synchronizer on edge shift relative
    // to the release. The 1 ns keeps it clear of both clock edges.
    task automatic deliver_aligned(input int unit, input int shift);
        repeat (shift + 1) @(posedge loop_clk);
        #1000;
        hand_over(unit);
    endtask

    task automatic pulse_reset(input int kind, input int offset, input int duration, input int shift [3]);
        repeat (offset - 4) @(negedge local_clk);
        $fdisplay(trace, "R %0d %0d %0d", local_cycle, kind, duration);
        if (kind == 1)
            local_rst = 1'b1;
        else
            loop_reset_request = 1'b1;
        repeat (duration) @(negedge local_clk);
        if (kind == 1)
            local_rst = 1'b0;
        else
            loop_reset_request = 1'b0;
        if (kind == 2) begin
            #1;
            for (int u = 0; u < 3; u++)
                fork
                    automatic int unit_copy = u;
                    automatic int shift_copy = shift[u];
                    deliver_aligned(unit_copy, shift_copy);
                join_none
        end
    endtask

    task automatic set_host(input int level, input int offset);
        repeat (offset - 4) @(negedge local_clk);
        host_schedule = level[0];
        $fdisplay(trace, "H %0d %0d", local_cycle, level);
    endtask

    // Placing an update's arrival: with arrive_offset set, the prefix of
    // symbol s + 3 waits until the last entry of user 4 from DMRS s is known
    // to reach the NCO units on clock a, and prefix sample -64 then comes on
    // clock a + 1 - arrive_offset. The deadline is clock c - 1 for a take-up
    // on clock c, so the offset is the arrival's distance past the deadline.
    int          arrive_offset;
    int          arrive_entries;
    logic        arrive_armed = 1'b0;
    logic [3:0]  arrive_symbol;
    longint      arrive_clock = -1;

    // user 4 writes its seven or six entries three clocks apart, the first for s + 3
    always @(posedge local_clk)
        if (arrive_armed && arrive_clock < 0 && loop_sched_we && loop_sched_path == 3'd4
            && loop_sched_symbol == arrive_symbol)
            arrive_clock <= local_cycle + 3 * (arrive_entries - 1) + 2;

    // one symbol, CP gap, the 64 prefix samples and 2,048 body samples four clocks apart
    task automatic present(input int subframe, input int symbol, input logic extended, input int index,
                           input logic prefix);
        smp_sample_valid = 1'b1;
        smp_prefix = prefix;
        smp_valid = !prefix;
        smp_index = 11'(index);
        smp_symbol = 4'(symbol);
        smp_subframe = 4'(subframe);
        smp_extended = extended;
        @(negedge local_clk);
        smp_sample_valid = 1'b0;
        smp_valid = 1'b0;
        smp_prefix = 1'b0;
        repeat (3) @(negedge local_clk);
    endtask

    task automatic run_symbol(input int subframe, input int symbol, input logic extended);
        int cp;
        longint take_up_clock;
        cp = extended ? 512 : (symbol == 0 || symbol == 7) ? 160 : 144;
        repeat (4 * (cp - 64)) @(negedge local_clk);
        if (arrive_armed && 4'(symbol) == arrive_symbol) begin
            while (arrive_clock < 0)
                @(negedge local_clk);
            take_up_clock = arrive_clock + 1 - longint'(arrive_offset);
            if (take_up_clock < local_cycle)
                $fdisplay(trace, "Z %0d arrive: the update ended %0d clocks too early to place", local_cycle,
                          local_cycle - take_up_clock);
            while (local_cycle < take_up_clock)
                @(negedge local_clk);
            $fdisplay(trace, "N %0d %0d %0d", local_cycle, arrive_clock, arrive_offset);
            arrive_armed = 1'b0;
        end
        for (int n = 0; n < 64; n++)
            present(subframe, symbol, extended, 1984 + n, 1'b1);
        for (int n = 0; n < 2048; n++)
            present(subframe, symbol, extended, n, 1'b0);
    endtask

    initial begin
        int file, count, subframe, symbol, unit, path, address, kind, offset, duration, flags, first;
        int ok, delay, level, idle_symbols, next_extended, mode, fields;
        logic [63:0] number, denominator, timing, slope_real, slope_imag;
        logic [35:0] word;
        logic [11:0] tag;
        logic extended, default_extended;
        int event_kind [4], event_offset [4], event_duration [4];
        int shifts [3];
        int events, host_level, host_offset;
        logic dmrs, host_change;
        string line, keyword;

        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("FAIL: no +vectors");
            $finish;
        end
        // Vectors of one mode throughout may name it in prefix_mode.txt
        // instead of on every symbol line.
        default_extended = 1'b0;
        file = $fopen({vectors, "/prefix_mode.txt"}, "r");
        if (file != 0) begin
            while ($fgets(line, file) > 0)
                if ($sscanf(line, "extended %d", mode) == 1)
                    default_extended = mode[0];
            $fclose(file);
        end
        extended = default_extended;

        file = $fopen({vectors, "/stimulus.txt"}, "r");
        trace = $fopen({vectors, "/trace.txt"}, "w");
        if (file == 0 || trace == 0) begin
            $display("FAIL: cannot open the vector files in %s", vectors);
            $finish;
        end

        repeat (20) @(negedge local_clk);
        local_rst = 1'b0;
        repeat (20) @(negedge local_clk);

        dmrs = 1'b0;
        events = 0;
        host_change = 1'b0;
        idle_symbols = 0;
        while ($fgets(line, file) > 0) begin
            count = $sscanf(line, "%s", keyword);
            if (keyword == "symbol") begin
                count = $sscanf(line, "symbol %d %d %d", subframe, symbol, mode);
                extended = count == 3 ? mode[0] : default_extended;
            end else if (keyword == "path") begin
                count = $sscanf(line, "path %d %h %h %d %d %d %h %h %h", path, number, denominator, first, duration,
                                flags, timing, slope_real, slope_imag);
                stage_num[path] = number[55:0];
                stage_den[path] = denominator[57:0];
                stage_timing[path] = timing[57:0];
                stage_slope[path] = {slope_real[43:0], slope_imag[43:0]};
                stage_first[path] = 7'(first);
                stage_count[path] = 7'(duration);
                stage_flags[path] = 2'(flags);
            end else if (keyword == "mailbox") begin
                count = $sscanf(line, "mailbox %d %d %h %d %d", unit, delay, tag, ok, next_extended);
                stage_tag[unit] = tag;
                stage_next_extended[unit] = count == 5 ? next_extended[0] : tag[11];
                stage_ok[unit] = ok[0];
                stage_delay[unit] = delay;
                dmrs = 1'b1;
            end else if (keyword == "z") begin
                count = $sscanf(line, "z %d %d %h", unit, address, word);
                stage_z[unit][address] = word;
            end else if (keyword == "reset") begin
                count = $sscanf(line, "reset %d %d %d %d %d %d", kind, offset, duration, shifts[0], shifts[1],
                                shifts[2]);
                event_kind[events] = kind;
                event_offset[events] = offset;
                event_duration[events] = duration;
                events++;
            end else if (keyword == "host") begin
                count = $sscanf(line, "host %d %d", host_level, host_offset);
                host_change = 1'b1;
            end else if (keyword == "arrive") begin
                count = $sscanf(line, "arrive %d %d", arrive_offset, arrive_entries);
                if (count != 2)
                    arrive_entries = extended ? 6 : 7;
                arrive_symbol = 4'(symbol + 3);
                arrive_clock = -1;
                arrive_armed = 1'b1;
            end else if (keyword == "stop") begin
                count = $sscanf(line, "stop %d", idle_symbols);
            end else if (keyword == "go") begin
                run_symbol(subframe, symbol, extended);

                // E(s) has just been presented
                if (dmrs)
                    for (int u = 0; u < 3; u++)
                        if (stage_delay[u] >= 0)
                            fork
                                automatic int unit_copy = u;
                                deliver(unit_copy);
                            join_none
                for (int e = 0; e < events; e++)
                    fork
                        automatic int k = event_kind[e];
                        automatic int o = event_offset[e];
                        automatic int d = event_duration[e];
                        pulse_reset(k, o, d, shifts);
                    join_none
                if (host_change)
                    fork
                        set_host(host_level, host_offset);
                    join_none
                if (idle_symbols != 0)
                    repeat (idle_symbols * (extended ? 10240 : 8768)) @(negedge local_clk);
                dmrs = 1'b0;
                events = 0;
                host_change = 1'b0;
                idle_symbols = 0;
            end else if (keyword == "end") begin
                break;
            end
        end

        repeat (30000) @(negedge local_clk);
        $fdisplay(trace, "D %0d", local_cycle);
        $fclose(trace);
        $display("loop_tb: stimulus done at local clock %0d", local_cycle);
        $finish;
    end

endmodule
