// Local side of the loop engine's schedule mailbox.
//
// Each transfer from the loop domain carries one user's seven or six entries
// in the schedule buffer. We copy them into the NCO schedule port, keep the lock flag
// of every user and symbol, put the column of a symbol on lock_flags when the
// NCO units take up its entry, and flag a symbol whose entries from the last
// DMRS had not all reached the NCO units by then. A loop reset clears the
// loop's entries in the NCO units, so a round that it cuts leaves nothing.
module loop_schedule_port #(
    parameter int PORT_DELAY = 2
) (
    input  logic        local_clk,
    input  logic        rst,

    input  logic        host_schedule,
    input  logic        loop_reset_request,

    input  logic        smp_sample_valid,
    input  logic        smp_prefix,
    input  logic        smp_valid,
    input  logic [10:0] smp_index,
    input  logic [3:0]  smp_symbol,
    input  logic [3:0]  smp_subframe,
    input  logic        smp_extended,

    input  logic        transfer_toggle,
    output logic        transfer_acknowledge,
    input  logic [2:0]  transfer_user,
    input  logic [7:0]  transfer_tag,
    input  logic        transfer_lock,
    input  logic        transfer_six_entries,

    output logic [7:0]  buffer_address,
    input  logic [35:0] buffer_data,

    output logic        loop_sched_we,
    output logic [2:0]  loop_sched_path,
    output logic [3:0]  loop_sched_symbol,
    output logic [87:0] loop_sched_data,
    output logic        schedule_clear,

    output logic [4:0]  lock_flags,
    output logic        late_schedule,
    output logic        late_schedule_pulse
);

    // A transfer still crossing when a loop reset is requested comes from
    // the engine as it was before the reset, so it is dropped, and so is
    // anything arriving for a few clocks after the request. The request and
    // the reset stop the write port at once, the rest acts a clock later.
    logic [3:0] discard_hold;
    logic       discard, discard_late;

    always_ff @(posedge local_clk) begin
        if (rst || loop_reset_request)
            discard_hold <= 4'd15;
        else if (discard_hold != 4'd0)
            discard_hold <= discard_hold - 4'd1;
        discard_late <= rst || loop_reset_request || discard_hold != 4'd0;
    end

    assign discard = rst || loop_reset_request || discard_late;

    // The local reset clears CONTROL, so the schedule mode is kept from before
    // it. Entries that the host wrote survive every reset.
    // verilator lint_off PROCASSINIT
    logic host_mode_held = 1'b0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge local_clk) begin
        if (!rst)
            host_mode_held <= host_schedule;
        schedule_clear <= (loop_reset_request && !host_schedule) || (rst && !host_mode_held);
    end

    // transfer receiver
    logic pulse, seen;

    toggle_sync transfer_sync (
        .clk   (local_clk),
        .rst   (discard),
        .toggle(transfer_toggle),
        .pulse (pulse),
        .seen  (seen)
    );

    // entry copy, three buffer words per entry
    logic       copying, data_valid, entry_ready, entry_last;
    logic [2:0] held_user, entry, data_entry;
    logic [1:0] word, data_word;
    logic [7:0] held_tag;
    logic       held_lock;
    logic [2:0] last_entry;
    logic [31:0] phase;
    logic [35:0] frequency_low;

    assign buffer_address = {held_user, entry, word};

    // The acknowledge waits for the copy, so the engine never hands over a
    // second user while the first is still being read.
    always_ff @(posedge local_clk)
        if (discard || (!copying && !pulse))
            transfer_acknowledge <= seen;

    // The round of a subframe's first DMRS writes s + 3 onwards in its own
    // subframe. That of the second DMRS writes the subframe's last symbol and
    // then symbols 0 onwards of the next subframe, whatever the two modes.
    wire [3:0] dmrs_symbol = held_tag[3:0];
    wire       second_dmrs = dmrs_symbol == 4'd10 || dmrs_symbol == 4'd8;
    wire [3:0] first_symbol = dmrs_symbol + 4'd3;

    function automatic logic [3:0] symbol_after(input logic [3:0] first, input logic second,
                                                input logic [2:0] k);
        if (!second)
            return first + {1'b0, k};
        return (k == 3'd0) ? first : {1'b0, k - 3'd1};
    endfunction

    always_ff @(posedge local_clk) begin
        entry_ready <= 1'b0;
        entry_last <= 1'b0;
        data_valid <= copying;
        data_entry <= entry;
        data_word <= word;

        if (pulse) begin
            copying <= 1'b1;
            held_user <= transfer_user;
            held_tag <= transfer_tag;
            held_lock <= transfer_lock;
            last_entry <= transfer_six_entries ? 3'd5 : 3'd6;
            entry <= 3'd0;
            word <= 2'd0;
        end else if (copying) begin
            if (word == 2'd2) begin
                word <= 2'd0;
                entry <= entry + 3'd1;
                if (entry == last_entry)
                    copying <= 1'b0;
            end else begin
                word <= word + 2'd1;
            end
        end

        if (data_valid) begin
            case (data_word)
                2'd0: phase <= buffer_data[31:0];
                2'd1: frequency_low <= buffer_data;
                default: begin
                    loop_sched_data <= {buffer_data[19:4], buffer_data[3:0], frequency_low, phase};
                    loop_sched_path <= held_user;
                    loop_sched_symbol <= symbol_after(first_symbol, second_dmrs, data_entry);
                    entry_ready <= 1'b1;
                    entry_last <= data_entry == last_entry;
                end
            endcase
        end

        if (discard) begin
            copying <= 1'b0;
            data_valid <= 1'b0;
            entry_ready <= 1'b0;
            entry_last <= 1'b0;
        end
    end

    assign loop_sched_we = entry_ready && !host_schedule && !discard;

    // lock flags of every user and symbol
    // The flags of one symbol form a row of LUT RAM. A clear only marks the
    // rows empty, and the first write to an empty row clears its other users.
    logic [4:0]  lock_table [16];
    logic [13:0] lock_row_valid;
    logic        lock_write, lock_clear, lock_value;
    logic [2:0]  lock_path;
    logic [3:0]  lock_symbol;
    logic [4:0]  lock_row;

    always_comb begin
        lock_row = lock_row_valid[lock_symbol] ? lock_table[lock_symbol] : 5'd0;
        lock_row[lock_path] = lock_value;
    end

    // The bit is written when its entry reaches the NCO units, so that a
    // take-up sees either both or neither.
    logic       write_delay [PORT_DELAY];
    logic [2:0] path_delay [PORT_DELAY];
    logic [3:0] symbol_delay [PORT_DELAY];
    logic       lock_delay [PORT_DELAY];

    always_ff @(posedge local_clk) begin
        write_delay[0] <= loop_sched_we;
        path_delay[0] <= loop_sched_path;
        symbol_delay[0] <= loop_sched_symbol;
        lock_delay[0] <= held_lock;
        for (int d = 1; d < PORT_DELAY; d++) begin
            write_delay[d] <= write_delay[d - 1];
            path_delay[d] <= path_delay[d - 1];
            symbol_delay[d] <= symbol_delay[d - 1];
            lock_delay[d] <= lock_delay[d - 1];
        end
        if (discard)
            for (int d = 0; d < PORT_DELAY; d++)
                write_delay[d] <= 1'b0;
    end

    assign lock_write = write_delay[PORT_DELAY - 1];
    assign lock_path = path_delay[PORT_DELAY - 1];
    assign lock_symbol = symbol_delay[PORT_DELAY - 1];
    assign lock_value = lock_delay[PORT_DELAY - 1];

    always_ff @(posedge local_clk) begin
        lock_clear <= discard || host_schedule;
        if (lock_clear) begin
            lock_row_valid <= '0;
        end else if (lock_write) begin
            lock_table[lock_symbol] <= lock_row;
            lock_row_valid[lock_symbol] <= 1'b1;
        end
    end

    // take-up of each symbol's entry, by the same rule as the NCO units
    wire prefix_start = smp_sample_valid && smp_prefix && smp_index == 11'd1984;
    wire body_zero = smp_sample_valid && !smp_prefix && smp_index == 11'd0;

    logic       prefix_run;
    logic [6:0] prefix_next;
    logic [3:0] prefix_symbol;

    wire prefix_whole = prefix_run && prefix_next == 7'd64 && smp_symbol == prefix_symbol;
    wire take_up = prefix_start || (body_zero && !prefix_whole);

    always_ff @(posedge local_clk) begin
        if (rst) begin
            prefix_run <= 1'b0;
            prefix_next <= '0;
        end else if (prefix_start) begin
            prefix_run <= 1'b1;
            prefix_next <= 7'd1;
            prefix_symbol <= smp_symbol;
        end else if (smp_sample_valid && smp_prefix) begin
            if (prefix_next != 7'd64 && smp_index[5:0] == prefix_next[5:0])
                prefix_next <= prefix_next + 7'd1;
            else
                prefix_run <= 1'b0;
        end else if (smp_sample_valid) begin
            prefix_run <= 1'b0;
        end
    end

    // expected updates, one slot for the first and one for the second DMRS
    // symbol of a subframe, in either mode
    wire smp_first_dmrs = smp_symbol == (smp_extended ? 4'd2 : 4'd3);
    wire smp_second_dmrs = smp_symbol == (smp_extended ? 4'd8 : 4'd10);
    wire dmrs_end = smp_valid && smp_index == 11'd2047 && (smp_first_dmrs || smp_second_dmrs);

    logic [1:0]       expect_valid;
    logic [1:0][7:0]  expect_tag;
    logic [1:0][4:0]  delivered;
    logic [1:0]       complete [PORT_DELAY];

    // A DMRS symbol that ends in host schedule mode expects no update.
    always_ff @(posedge local_clk) begin
        if (dmrs_end && !host_schedule) begin
            expect_valid[smp_second_dmrs] <= 1'b1;
            expect_tag[smp_second_dmrs] <= {smp_subframe, smp_symbol};
            delivered[smp_second_dmrs] <= '0;
        end
        if (entry_last && !host_schedule) begin
            if (expect_valid[0] && held_tag == expect_tag[0])
                delivered[0][loop_sched_path] <= 1'b1;
            if (expect_valid[1] && held_tag == expect_tag[1])
                delivered[1][loop_sched_path] <= 1'b1;
        end
        if (discard) begin
            expect_valid <= '0;
            delivered <= '0;
        end
    end

    // The last entry written on clock k sets delivered on k + 1 and reaches
    // the NCO units on k + PORT_DELAY, which is on time for a take-up on
    // k + PORT_DELAY + 1 or later. complete shows it from that clock on.
    always_ff @(posedge local_clk) begin
        complete[0] <= {&delivered[1], &delivered[0]};
        for (int d = 1; d < PORT_DELAY; d++)
            complete[d] <= complete[d - 1];
    end

    // late check and lock flags at the take-up
    // Symbols 6 to 12 (5 to 10 in extended CP) belong to the first DMRS of
    // their subframe, the last symbol to the second, and the symbols before
    // the first round's to the second DMRS of the subframe before.
    logic       check_slot;
    logic [3:0] wanted_subframe;
    wire  [3:0] round_begin = smp_extended ? 4'd5 : 4'd6;
    wire  [3:0] round_end = smp_extended ? 4'd10 : 4'd12;

    always_comb begin
        check_slot = !(smp_symbol >= round_begin && smp_symbol <= round_end);
        if (smp_symbol < round_begin)
            wanted_subframe = (smp_subframe == 4'd0) ? 4'd9 : smp_subframe - 4'd1;
        else
            wanted_subframe = smp_subframe;
    end

    wire [7:0] checked_tag = expect_tag[check_slot];
    wire late = expect_valid[check_slot] && checked_tag[7:4] == wanted_subframe
                && !complete[PORT_DELAY - 1][check_slot] && !host_schedule && !discard;

    always_ff @(posedge local_clk) begin
        late_schedule_pulse <= 1'b0;
        if (take_up) begin
            late_schedule <= late;
            late_schedule_pulse <= late;
            lock_flags <= lock_row_valid[smp_symbol] ? lock_table[smp_symbol] : 5'd0;
        end
        if (discard)
            lock_flags <= '0;
        if (rst) begin
            late_schedule <= 1'b0;
            late_schedule_pulse <= 1'b0;
        end
    end

endmodule
