// Loop engine with its mailboxes, from DMRS results to NCO schedule entries.
//
// The three estimators each hand over a DMRS mailbox with a toggle. When all
// three have arrived with the same tag, the core updates the five users in
// turn on the loop clock and passes each user's seven or six entries through a
// dual-clock buffer to the local side, which writes them into the NCO
// schedule, keeps the lock flags and clears the loop's entries at a reset.
module loop_engine #(
    parameter int PORT_DELAY = 2
) (
    input  logic              loop_clk,
    input  logic              loop_rst,
    input  logic              local_clk,
    input  logic              local_rst,

    // estimator mailboxes, unit u carries paths 2u and 2u + 1 (not path 5)
    input  logic [2:0]        mb_toggle,
    input  logic [2:0][11:0]  mb_tag,
    input  logic [2:0]        mb_next_extended,
    input  logic [2:0]        mb_ok,
    input  logic [4:0][55:0]  mb_num,
    input  logic [4:0][57:0]  mb_den,
    input  logic [4:0][57:0]  mb_timing,
    input  logic [4:0][87:0]  mb_slope,
    input  logic [4:0][6:0]   mb_first_prb,
    input  logic [4:0][6:0]   mb_prb_count,
    input  logic [4:0][1:0]   mb_user_flags,
    output logic [2:0][7:0]   mb_rd_addr,
    input  logic [2:0][35:0]  mb_rd_data,

    // local domain
    input  logic              host_schedule,
    input  logic              loop_reset_request,
    input  logic              smp_sample_valid,
    input  logic              smp_prefix,
    input  logic              smp_valid,
    input  logic [10:0]       smp_index,
    input  logic [3:0]        smp_symbol,
    input  logic [3:0]        smp_subframe,
    input  logic              smp_extended,
    output logic              loop_sched_we,
    output logic [2:0]        loop_sched_path,
    output logic [3:0]        loop_sched_symbol,
    output logic [87:0]       loop_sched_data,
    output logic              schedule_clear,
    output logic [4:0]        lock_flags,
    output logic              late_schedule,
    output logic              late_schedule_pulse
);

    // mailbox arrivals and held words
    logic [2:0]        arrival;
    logic [2:0]        arrived;
    logic [2:0][11:0]  held_tag;
    logic [2:0]        held_next_extended;
    logic [2:0]        held_ok;
    logic [4:0][55:0]  held_num;
    logic [4:0][57:0]  held_den;
    logic [4:0][57:0]  held_timing;
    logic [4:0][87:0]  held_slope;
    logic [4:0][6:0]   held_first_prb;
    logic [4:0][6:0]   held_prb_count;
    logic [4:0][1:0]   held_user_flags;

    // The estimators hold their mailbox until the next DMRS symbol and take
    // no acknowledge, so seen is left unused.
    // verilator lint_off UNUSEDSIGNAL
    logic [2:0] mailbox_seen;
    // verilator lint_on UNUSEDSIGNAL

    for (genvar u = 0; u < 3; u++) begin : unit
        toggle_sync mailbox_sync (
            .clk   (loop_clk),
            .rst   (loop_rst),
            .toggle(mb_toggle[u]),
            .pulse (arrival[u]),
            .seen  (mailbox_seen[u])
        );

        always_ff @(posedge loop_clk)
            if (arrival[u]) begin
                held_tag[u] <= mb_tag[u];
                held_next_extended[u] <= mb_next_extended[u];
                held_ok[u] <= mb_ok[u];
            end
    end

    for (genvar p = 0; p < 5; p++) begin : path
        always_ff @(posedge loop_clk)
            if (arrival[p / 2]) begin
                held_num[p] <= mb_num[p];
                held_den[p] <= mb_den[p];
                held_timing[p] <= mb_timing[p];
                held_slope[p] <= mb_slope[p];
                held_first_prb[p] <= mb_first_prb[p];
                held_prb_count[p] <= mb_prb_count[p];
                held_user_flags[p] <= mb_user_flags[p];
            end
    end

    // host schedule mode, sampled when a round starts
    logic host_mode;

    sync_level host_sync (
        .clk   (loop_clk),
        .level (host_schedule),
        .synced(host_mode)
    );

    // A round starts once all three units have arrived with the same tag and
    // next mode. A unit whose transfer was dropped in a reset leaves the
    // others waiting, and they are replaced by the next DMRS.
    logic core_busy, round_start, round_clear;
    wire  round_ready = &arrived && held_tag[0] == held_tag[1] && held_tag[1] == held_tag[2]
                        && held_next_extended[0] == held_next_extended[1]
                        && held_next_extended[1] == held_next_extended[2] && !core_busy
                        && !round_start && !round_clear;

    always_ff @(posedge loop_clk) begin
        round_start <= round_ready && !host_mode;
        round_clear <= round_ready && host_mode;
        if (round_ready)
            arrived <= arrival;
        else
            arrived <= arrived | arrival;
        if (loop_rst) begin
            arrived <= '0;
            round_start <= 1'b0;
            round_clear <= 1'b0;
        end
    end

    // current user's view of the mailbox
    logic [2:0] user;
    wire  [1:0] user_unit = 2'(user >> 1);

    logic [1:0]  user_flags;
    logic [35:0] z_data;

    assign user_flags = held_user_flags[user];
    assign z_data = mb_rd_data[user_unit];

    // wide mailbox words of the current user
    // Each unit first picks its own path's words into registers, and the
    // unit's pick is registered again here. That halves the wires that meet
    // at the core and keeps them off the core's paths. The words are first
    // read at BEGIN_USER, eleven clocks after the user or the mailbox last
    // changed, so the two clocks of delay are never seen.
    logic [2:0][55:0]  unit_num;
    logic [2:0][57:0]  unit_den;
    logic [2:0][57:0]  unit_timing;
    logic [2:0][87:0]  unit_slope;
    logic [55:0]       user_num;
    logic [57:0]       user_den;
    logic [57:0]       user_timing;
    logic [87:0]       user_slope;

    always_ff @(posedge loop_clk) begin
        for (int u = 0; u < 3; u++) begin
            unit_num[u]    <= held_num[u == 2 ? 4 : 2 * u + int'(user[0])];
            unit_den[u]    <= held_den[u == 2 ? 4 : 2 * u + int'(user[0])];
            unit_timing[u] <= held_timing[u == 2 ? 4 : 2 * u + int'(user[0])];
            unit_slope[u]  <= held_slope[u == 2 ? 4 : 2 * u + int'(user[0])];
        end
        user_num    <= unit_num[user_unit];
        user_den    <= unit_den[user_unit];
        user_timing <= unit_timing[user_unit];
        user_slope  <= unit_slope[user_unit];
    end

    logic [7:0] z_address;

    assign mb_rd_addr = {3{z_address}};

    logic        entry_write, send, send_lock, send_six_entries, send_busy;
    logic [7:0]  entry_address;
    logic [35:0] entry_data;

    loop_core core (
        .clk             (loop_clk),
        .rst             (loop_rst),
        .start           (round_start),
        .clear           (round_clear),
        .busy            (core_busy),
        .user            (user),
        .round_symbol    (held_tag[0][3:0]),
        .round_stale     (held_tag[0][10]),
        .round_extended  (held_tag[0][11]),
        .round_next_extended(held_next_extended[0]),
        .user_ok         (held_ok[user_unit]),
        .user_tracked    (user_flags[1]),
        .user_new        (user_flags[0]),
        .user_first_prb  (held_first_prb[user]),
        .user_prb_count  (held_prb_count[user]),
        .user_numerator  (user_num),
        .user_denominator(user_den),
        .user_timing     (user_timing),
        .user_slope_real (user_slope[87:44]),
        .user_slope_imag (user_slope[43:0]),
        .z_address       (z_address),
        .z_data          (z_data),
        .entry_write     (entry_write),
        .entry_address   (entry_address),
        .entry_data      (entry_data),
        .send            (send),
        .send_lock       (send_lock),
        .send_six_entries(send_six_entries),
        .send_busy       (send_busy)
    );

    // schedule buffer, written on the loop clock and read on the local clock
    (* ram_style = "block" *)
    logic [35:0] schedule_buffer [256];
    logic [7:0]  buffer_address;
    logic [35:0] buffer_data;

    // The reset asserts at once, so a write already on its way is held off here.
    always_ff @(posedge loop_clk)
        if (entry_write && !loop_rst)
            schedule_buffer[entry_address] <= entry_data;

    always_ff @(posedge local_clk)
        buffer_data <= schedule_buffer[buffer_address];

    // Transfer descriptor, held from the send until the local side has taken
    // it, and never reset.
    logic [2:0] transfer_user;
    logic [7:0] transfer_tag;
    logic       transfer_lock, transfer_six_entries;
    logic       transfer_toggle, transfer_acknowledge;

    always_ff @(posedge loop_clk)
        if (send && !send_busy) begin
            transfer_user <= user;
            transfer_tag <= held_tag[0][7:0];
            transfer_lock <= send_lock;
            transfer_six_entries <= send_six_entries;
        end

    cdc_toggle_send transfer_send (
        .clk        (loop_clk),
        .rst        (loop_rst),
        .send       (send),
        .acknowledge(transfer_acknowledge),
        .toggle     (transfer_toggle),
        .busy       (send_busy)
    );

    loop_schedule_port #(
        .PORT_DELAY(PORT_DELAY)
    ) schedule_port (
        .local_clk           (local_clk),
        .rst                 (local_rst),
        .host_schedule       (host_schedule),
        .loop_reset_request  (loop_reset_request),
        .smp_sample_valid    (smp_sample_valid),
        .smp_prefix          (smp_prefix),
        .smp_valid           (smp_valid),
        .smp_index           (smp_index),
        .smp_symbol          (smp_symbol),
        .smp_subframe        (smp_subframe),
        .smp_extended        (smp_extended),
        .transfer_toggle     (transfer_toggle),
        .transfer_acknowledge(transfer_acknowledge),
        .transfer_user       (transfer_user),
        .transfer_tag        (transfer_tag),
        .transfer_lock       (transfer_lock),
        .transfer_six_entries(transfer_six_entries),
        .buffer_address      (buffer_address),
        .buffer_data         (buffer_data),
        .loop_sched_we       (loop_sched_we),
        .loop_sched_path     (loop_sched_path),
        .loop_sched_symbol   (loop_sched_symbol),
        .loop_sched_data     (loop_sched_data),
        .schedule_clear      (schedule_clear),
        .lock_flags          (lock_flags),
        .late_schedule       (late_schedule),
        .late_schedule_pulse (late_schedule_pulse)
    );

`ifndef SYNTHESIS
    // Past LOAD (steps 0 to 2 are IDLE, CLEAR and LOAD) the core must see the
    // current user's mailbox words.
    always_ff @(posedge loop_clk)
        if (!loop_rst && core.step > 6'd2
            && {user_num, user_den, user_timing, user_slope}
               != {held_num[user], held_den[user], held_timing[user], held_slope[user]})
            $error("loop_engine: mailbox words of user %0d not yet through their registers", user);
`endif

endmodule
