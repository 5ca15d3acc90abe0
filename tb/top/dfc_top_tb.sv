// Top-level testbench of the compensator, driven and checked at the pins against the model's vectors

`ifndef DFC_DUT
`define DFC_DUT dfc_top
`endif
`ifndef DFC_LOCAL_CLK
`define DFC_LOCAL_CLK u_dfc.local_clk
`endif
`ifndef DFC_SYMBOL_EVENT
`define DFC_SYMBOL_EVENT u_dfc.symbol_event
`endif
`ifndef DFC_LINK_START
`define DFC_LINK_START u_dfc.link_start
`endif

module dfc_top_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real LOCAL_NS = 1000.0 / 122.88;
    localparam real REF_NS = 1000.0 / 30.72;
    localparam real SAMPLE_NS = 4.0 * LOCAL_NS;
    localparam integer SLOT_GROUPS = 6408;
    localparam integer HEADER_GROUPS = 8;
    localparam integer RE_WORDS = 2400;
    localparam integer OUTPUT_DELAY_LIMIT = 8;
    localparam integer RING = 65536;
    localparam integer EVENT_RING = 16;
    localparam [31:0] ID_VALUE = 32'hCA7ADFC0;
    localparam [14:0] ID_ADDRESS = 15'h0000;
    localparam [14:0] CONTROL = 15'h0002;
    localparam [14:0] STATUS = 15'h0003;
    localparam [14:0] UNTRACKED_OFFSET = 15'h0007;
    localparam [14:0] FRAMING_ERRORS = 15'h0010;
    localparam [14:0] RADIO_LOSSES = 15'h0011;
    localparam [14:0] COMMITS_ACCEPTED = 15'h0012;
    localparam [14:0] COMMITS_REFUSED = 15'h0013;
    localparam [14:0] LATE_SCHEDULES = 15'h0014;
    localparam [31:0] HOST_SCHEDULE = 32'h1;
    localparam [31:0] LOOP_RESET = 32'h2;
    localparam [31:0] EXTENDED_CP = 32'h4;
    // STATUS out of frame after a local reset, radio PLL locked, with NEXT_EXTENDED
    localparam [31:0] STATUS_AFTER_LOCAL = 32'h0000_0404;
    localparam [31:0] NEXT_EXTENDED = 32'h0040_0000;
    localparam [31:0] STATUS_RESET = 32'h0000_0400;
    localparam real RESTART_LIMIT_NS = 40000.0;
    // The counter reads start this many sample times before the radio stream
    // ends, room for nine reads of about 71 sample times each.
    localparam integer STATUS_LEAD = 640;
    localparam real KNOWN_AFTER_NS = 10000.0;
    localparam real POWER_ON_NS = 10.0;
    localparam real T_CSS_NS = 20.0;

    // Pins

    logic radio_clk = 1'b0;
    logic [3:0] radio_data = 4'b0;
    logic radio_frame = 1'b0;
    logic ref_clk = 1'b0;
    logic reset_n = 1'b1;
    logic spi_sck = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    wire bb_clk;
    wire [2:0] bb_data;
    wire bb_frame;
    wire spi_miso;
    wire irq_n;

    `DFC_DUT u_dfc (
        .radio_clk(radio_clk),
        .radio_data(radio_data),
        .radio_frame(radio_frame),
        .bb_clk(bb_clk),
        .bb_data(bb_data),
        .bb_frame(bb_frame),
        .ref_clk(ref_clk),
        .reset_n(reset_n),
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .irq_n(irq_n)
    );

    // Settings

    string vectors;
    string radio_path;
    string spi_path;
    string expect_path;
    integer slot_delay;
    integer slot_delay_extended;
    integer latency_bound;
    integer latency_bound_extended;
    integer gap_limit;
    integer gap_limit_extended;
    integer report_limit;
    real radio_phase_ns;
    real reset_release_ns;
    real reset_width_ns;
    real ref_stop_ns;
    real lock_loss_ns;
    real first_access_ns;
    integer first_cycle;
    logic status_check;
    integer radio_lines;
    integer expected_accepted;
    integer expected_refused;
    integer expected_framing;
    integer expected_losses;
    integer expected_late;
    real spi_period_ns;
    real spi_lead_ns;
    real spi_hold_ns;
    real spi_idle_ns;
    real drain_ns;

`ifdef DFC_TRACE
    integer trace = 0;
    integer radio_edges = 0;
    real radio_edge_time = 0.0;
    integer fifo_writes = 0;
    integer fifo_overflows = 0;
`endif

    integer errors = 0;
    integer reported = 0;
    logic started = 1'b0;
    real last_header = -1.0;
    logic reset_since_header = 1'b0;

    // Unknown levels on the baseband pins and irq_n are checked from
    // KNOWN_AFTER_NS after reset_n rises or ref_clk restarts, and on spi_miso
    // from T_CSS after reset_n rises. A negative time turns the check off.
    real known_from = -1.0;
    real miso_known_from = -1.0;

    // With random initial values (+random_init) the registers that the
    // testbench probes and the output cells hold any level until the first
    // reset reaches them. So the trace and the probes' events start with the
    // first window, and the groups before it count as unknown ones instead of
    // being decoded.
    logic random_init = 1'b0;
    real power_up_known = -1.0;
    integer unknown_groups = 0;
    real last_unknown_group = -1.0;

    // Local PLL lock loss
    // With +lock_loss_ns the local reset comes from the local PLL dropping
    // LOCK for that time while ref_clk runs on. The first access is an ID
    // read that starts first_access_ns after LOCK falls, so that its request
    // reaches the register block in the first local clock after local_rst
    // falls, and the first radio marker after the loss must reach the pins in
    // that same clock.
    real lock_loss_start = -1.0;
    real local_rst_rise = -1.0;
    real local_rst_fall = -1.0;
    real radio_rst_rise = -1.0;
    real radio_rst_fall = -1.0;
    real loop_rst_rise = -1.0;
    real loop_rst_fall = -1.0;
    real bb_clk_last = -1.0;
    real bb_clk_stop = -1.0;
    real bb_clk_restart = -1.0;
    real marker_after_loss = -1.0;
    logic first_read_pending = 1'b0;
    integer first_read_cycle = -1;
    real first_request = -1.0;
    integer cycles_after_release = 0;

    function automatic logic after(input real from);
        after = from >= 0.0 && $realtime >= from;
    endfunction

    function automatic logic traced();
        traced = !random_init || after(power_up_known);
    endfunction

    // Link errors are listed up to a limit. Register, reset and end-of-run
    // errors are few and always listed.
    task automatic fail_always(input string text);
        errors = errors + 1;
        $display("ERROR %0.3f us: %0s", $realtime / 1000.0, text);
    endtask

    task automatic fail(input string text);
        errors = errors + 1;
        if (reported < report_limit)
            $display("ERROR %0.3f us: %0s", $realtime / 1000.0, text);
        else if (reported == report_limit)
            $display("ERROR %0.3f us: further errors are counted, not listed", $realtime / 1000.0);
        reported = reported + 1;
    endtask

    // A wait shorter than half a picosecond is made one picosecond long. It would
    // round to #0, after which the Verilator runtime holds a write back from the
    // continuous assignments of the design until the next scheduled event.
    task automatic wait_until(input real when);
        integer picoseconds;
        if (when > $realtime) begin
            picoseconds = $rtoi((when - $realtime) * 1000.0 + 0.5);
            #((picoseconds > 0 ? picoseconds : 1) / 1000.0);
        end
    endtask

    function automatic [7:0] first_char(input string text);
        integer i;
        first_char = 8'd0;
        for (i = 0; i < text.len(); i = i + 1)
            if (first_char == 8'd0 && text[i] != " " && text[i] != "\t" && text[i] != "\n")
                first_char = text[i];
    endfunction

    // Reference clock

    real ref_stop_from = -1.0;
    real ref_stop_to = -1.0;

    initial begin : reference
        integer edge_number;
        edge_number = 0;
        wait (started);
        forever begin
            wait_until(edge_number * REF_NS);
            if ($realtime < ref_stop_from || $realtime >= ref_stop_to) begin
                ref_clk = 1'b1;
                wait_until((edge_number + 0.5) * REF_NS);
                ref_clk = 1'b0;
            end
            edge_number = edge_number + 1;
        end
    end

    // Radio link

    integer radio_line = -1;
    logic radio_done = 1'b0;
    real radio_end = -1.0;
    real line_time [0:RING-1];
    real line_last_bit [0:RING-1];

    task automatic send_sample(input real start, input real period, input [63:0] words, input [15:0] frame);
        integer c, b;
        reg [15:0] word;
        reg [3:0] group;
        for (c = 0; c < 4; c = c + 1) begin
            word = words[63 - 16 * c -: 16];
            group = frame[15 - 4 * c -: 4];
            for (b = 0; b < 4; b = b + 1) begin
                wait_until(start + c * period + b * period / 4.0);
                radio_clk = (b < 2);
                radio_data[0] = word[15 - b];
                radio_data[1] = word[11 - b];
                radio_data[2] = word[7 - b];
                radio_data[3] = word[3 - b];
                radio_frame = group[3 - b];
            end
        end
    endtask

    task automatic radio_stream;
        integer handle, count, line, mark, number, stopped, bad_left, value;
`ifdef DFC_TRACE
        integer trace_countdown = -1;
        integer marker_number = 0;
`endif
        string text;
        string keyword;
        reg [15:0] i0, q0, i1, q1;
        reg [3:0] group2, group3;
        logic numbered;
        real period, now, ppm;

        handle = $fopen(radio_path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %0s", radio_path);
        period = LOCAL_NS;
        now = radio_phase_ns;
        line = 0;
        stopped = 0;
        bad_left = 0;
        while (!$feof(handle)) begin
            if ($fgets(text, handle) == 0)
                break;
            if (first_char(text) == "#" || first_char(text) == 8'd0)
                continue;

            // The subframe number takes a scan of its own, because the $sscanf of
            // the Verilator runtime gives -1 rather than 5 when a line ends early.
            count = $sscanf(text, "%h %h %h %h %d", i0, q0, i1, q1, mark);
            if (count == 5 && mark >= 0 && mark <= 2) begin
                numbered = $sscanf(text, "%h %h %h %h %d %d", i0, q0, i1, q1, mark, number) == 6;
                group2 = 4'b0000;
                group3 = 4'b0000;
                if (mark == 0 && numbered)
                    $fatal(1, "radio.txt line %0d: a subframe number on a sample that is no marker", line);
                if (mark != 0) begin
                    if (!numbered)
                        $fatal(1, "radio.txt line %0d: marker without its subframe number", line);
                    if (number < 0 || number > 15)
                        $fatal(1, "radio.txt line %0d: marker %0d with clock 3 group %0d", line, mark, number);
                    group2 = (mark == 2) ? 4'b1001 : 4'b0110;
                    group3 = number[3:0];
                end
                wait_until(now);
`ifdef DFC_TRACE
                // The counts are taken in the CP of symbol 0, 80 lines after the
                // marker, because the last body sample before the marker is
                // written to the FIFO a few radio clocks after it.
                if (mark != 0) begin
                    trace_countdown = 80;
                    marker_number = number;
                end
                if (trace != 0 && trace_countdown == 0)
                    $fdisplay(trace, "M %0.3f %0d %0d %0.3f %0d %0d %0d", now, line, radio_edges, radio_edge_time,
                              fifo_writes, fifo_overflows, marker_number);
                if (trace_countdown >= 0)
                    trace_countdown = trace_countdown - 1;
`endif
                // the marker group is clock 2 of the line
                if (mark != 0 && lock_loss_start >= 0.0 && marker_after_loss < 0.0)
                    marker_after_loss = now + 2.0 * period;
                line_time[line % RING] = now;
                line_last_bit[line % RING] = now + 3.75 * period;
                radio_line = line;
                send_sample(now, period, {i0, q0, i1, q1},
                            {4'b1111, (bad_left > 0) ? 4'b0101 : 4'b0000, group2, group3});
                if (bad_left > 0)
                    bad_left = bad_left - 1;
                now = now + 4.0 * period;
                line = line + 1;
                continue;
            end

            void'($sscanf(text, "%s", keyword));
            if (keyword == "STOP" && $sscanf(text, "STOP %d", value) == 1 && value > 0) begin
                wait_until(now);
`ifdef DFC_TRACE
                if (trace != 0)
                    $fdisplay(trace, "X %0.3f %0d %0d", now, line, value);
`endif
                radio_clk = 1'b0;
                radio_data = 4'b0;
                radio_frame = 1'b0;
                now = now + value * SAMPLE_NS;
                stopped = stopped + value;
            end else if (keyword == "BAD" && $sscanf(text, "BAD %d", value) == 1 && value > 0) begin
                bad_left = value;
            end else if (keyword == "PPM" && $sscanf(text, "PPM %f", ppm) == 1) begin
                period = LOCAL_NS / (1.0 + ppm * 1.0e-6);
            end else begin
                $fatal(1, "radio.txt: cannot read line %0d: %0s", line, text);
            end
        end
        $fclose(handle);

        // The forwarded clock stops after the last line, as at a radio loss.
        wait_until(now);
        radio_clk = 1'b0;
        radio_data = 4'b0;
        radio_frame = 1'b0;
        radio_end = $realtime;
        radio_done = 1'b1;
        $display("radio: %0d sample lines sent, %0d sample times stopped, ends at %0.3f us", line, stopped, $realtime / 1000.0);
    endtask

    // SPI host

    logic spi_done = 1'b0;
    integer spi_accesses = 0;
    reg [31:0] untracked_offset = 32'd0;
    reg [31:0] control = 32'd0;
    logic after_reset = 1'b0;

    // Reads in the register block's reset
    // A read whose load edge (the SCK fall after rising edge 24) comes while
    // regs_rst is high must return zero. Within one local clock of the rise
    // each bit may give its value or zero, so such a load is not compared.
    real regs_rst_rise = 0.0;
    real request_edge = -1.0;
    real load_edge = -1.0;

    // STATUS reads placed in local resets, see placed_read
    localparam integer PLACED_READ_LIMIT = 8;
    real placed_read_ns [PLACED_READ_LIMIT];
    integer placed_read_count = 0;
    integer local_stops = 0;

`ifdef DFC_REGS_RST
    always @(posedge `DFC_REGS_RST)
        regs_rst_rise = $realtime;

    function automatic logic in_register_reset;
        in_register_reset = `DFC_REGS_RST === 1'b1 && $realtime - regs_rst_rise >= LOCAL_NS;
    endfunction
`else
    function automatic logic in_register_reset;
        in_register_reset = 1'b0;
    endfunction
`endif

    task automatic spi_bit(input logic value, output logic miso);
        spi_mosi = value;
        #(spi_period_ns / 2.0);
        miso = spi_miso;
        spi_sck = 1'b1;
        #(spi_period_ns / 2.0);
        spi_sck = 1'b0;
    endtask

    // Mode 0 frame at the shortest CS_N timing. With abort_after > 0 CS_N
    // rises after that many SCK cycles, which ends the frame early. At the
    // shortest hold CS_N rises in the same step as the last falling edge.
    task automatic spi_frame(input logic read, input [14:0] address, input [31:0] data,
                             input integer abort_after, output [31:0] read_data);
        integer cycle, cycles;
        logic miso;
        logic load_in_reset;
        reg [55:0] frame;
        frame = read ? {1'b1, address, 40'd0} : {1'b0, address, data, 8'd0};
        cycles = read ? 56 : 48;
        read_data = 32'd0;
        load_in_reset = 1'b0;
        spi_cs_n = 1'b0;
        spi_mosi = frame[55];
        if (spi_lead_ns > spi_period_ns / 2.0)
            #(spi_lead_ns - spi_period_ns / 2.0);
        for (cycle = 1; cycle <= cycles && (abort_after == 0 || cycle <= abort_after); cycle = cycle + 1) begin
            spi_bit(frame[56 - cycle], miso);
            if (cycle == 16)
                request_edge = $realtime - spi_period_ns / 2.0;
            if (read && cycle == 24) begin
                load_edge = $realtime;
                load_in_reset = in_register_reset();
            end
            if (read && cycle >= 17 && cycle <= 24 && miso !== 1'b0)
                fail($sformatf("SPI read of %04h: MISO %b in turnaround cycle %0d", address, miso, cycle));
            if (read && cycle >= 25)
                read_data = {read_data[30:0], miso};
        end
        if (load_in_reset && read_data !== 32'd0)
            fail_always($sformatf("SPI read of %04h loaded %0.3f ns after regs_rst rose, read %08h, expected zero",
                                  address, load_edge - regs_rst_rise, read_data));
        if (spi_hold_ns > spi_period_ns / 2.0)
            #(spi_hold_ns - spi_period_ns / 2.0);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
`ifdef DFC_FOUR_STATE
        #1;
        if (spi_miso !== 1'bz)
            fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
        #(spi_idle_ns - 1.0);
`else
        #(spi_idle_ns);
`endif
    endtask

    // Forced CONTROL writes
    // With +first_write_control, on the first local clock after regs_rst,
    // loop_rst or radio_rst falls, the register block's CONTROL write strobe
    // is forced for one clock with the value the host holds, as if an SPI
    // write reached it on that clock, which the SPI crossing cannot place.
    // Placed mode writes (+mode_write_N) use the same force.
    logic first_write_control = 1'b0;
    reg [31:0] restore_control = 32'd0;
    integer first_writes_done = 0;
    integer first_writes_checked = 0;
    localparam integer FORCED_LIMIT = 8;
    integer forced_count = 0;
    integer forced_clock [FORCED_LIMIT];
    reg [31:0] forced_value [FORCED_LIMIT];
    logic forced_first [FORCED_LIMIT];
    integer forced_state [FORCED_LIMIT];
    logic regs_rst_before = 1'b1;
    logic loop_rst_before = 1'b1;
    logic radio_rst_before = 1'b1;
    logic resets_released = 1'b0;
    reg [31:0] forced_data = 32'd0;
    integer local_count = 0;

    task automatic spi_read_check(input [14:0] address, input [31:0] expected, input logic compare,
                                  input string what);
        reg [31:0] value;
        spi_frame(1'b1, address, 32'd0, 0, value);
        if (compare && value !== expected)
            fail_always($sformatf("%0s: read %04h gave %08h, expected %08h", what, address, value, expected));
    endtask

    task automatic spi_program;
        integer handle, at, count;
        string text;
        string kind;
        string field;
        reg [31:0] address, data, dummy;
        real due;

        handle = $fopen(spi_path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %0s", spi_path);
        while (!$feof(handle)) begin
            if ($fgets(text, handle) == 0)
                break;
            if (first_char(text) == "#" || first_char(text) == 8'd0)
                continue;
            if (first_char(text) == "O") begin
                irq_host_access(text);
                spi_accesses = spi_accesses + 1;
                continue;
            end
            count = $sscanf(text, "AT %d %s %s", at, kind, field);
            if (count != 3)
                $fatal(1, "spi.txt: cannot read: %0s", text);

            wait (radio_line >= at || radio_done);
            if (radio_line < at)
                $fatal(1, "spi.txt: access at sample time %0d lies past the radio stream", at);
            due = line_time[at % RING];
            if ($realtime > due + 0.001 && !after_reset)
                fail($sformatf("SPI access at sample time %0d starts %0.1f ns late, after the one before",
                               at, $realtime - due));

            if (kind == "W") begin
                if ($sscanf(text, "AT %d W %h %h", at, address, data) != 3)
                    $fatal(1, "spi.txt: cannot read: %0s", text);
                spi_frame(1'b0, address[14:0], data, 0, dummy);
                if (address[14:0] == UNTRACKED_OFFSET)
                    untracked_offset = {16'd0, data[15:0]};
                if (address[14:0] == CONTROL) begin
                    control = data & (HOST_SCHEDULE | EXTENDED_CP);
                    restore_control = control;
                end
            end else if (kind == "R") begin
                if (field == "-") begin
                    if ($sscanf(text, "AT %d R %h", at, address) != 2)
                        $fatal(1, "spi.txt: cannot read: %0s", text);
                    spi_read_check(address[14:0], 32'd0, 1'b0, "host read");
                end else begin
                    if ($sscanf(text, "AT %d R %h %h", at, address, data) != 3)
                        $fatal(1, "spi.txt: cannot read: %0s", text);
                    spi_read_check(address[14:0], data, 1'b1, "host read");
                end
            end else if (kind == "RESET") begin
                domain_reset(field);
            end else begin
                $fatal(1, "spi.txt: unknown access: %0s", text);
            end
            after_reset = (kind == "RESET");
            spi_accesses = spi_accesses + 1;
        end
        $fclose(handle);

        // status counters near the end of the stream, before the radio stops
        if (status_check) begin
            wait (radio_line >= radio_lines - STATUS_LEAD || radio_done);
            irq_final_reads();
            spi_read_check(COMMITS_ACCEPTED, expected_accepted, 1'b1, "COMMITS_ACCEPTED");
            spi_read_check(COMMITS_REFUSED, expected_refused, 1'b1, "COMMITS_REFUSED");
            spi_read_check(FRAMING_ERRORS, expected_framing, 1'b1, "FRAMING_ERRORS");
            spi_read_check(RADIO_LOSSES, expected_losses, 1'b1, "RADIO_LOSSES");
            spi_read_check(LATE_SCHEDULES, expected_late, 1'b1, "LATE_SCHEDULES");
            if (first_write_control)
                spi_read_check(CONTROL, control, 1'b1, "CONTROL at the end");
            if (radio_done)
                fail_always("status reads ran past the end of the radio stream");
            $display("status: counters read at %0.3f us", $realtime / 1000.0);
        end else begin
            $display("status: counters not checked");
        end
        stopped_radio_reads();
        spi_done = 1'b1;
        $display("spi: %0d accesses", spi_accesses);
    endtask

    // Domain resets

    // Reads of ID until the local domain answers. Reads return zero while it
    // is held in reset, so zero is the only other value allowed.
    task automatic wait_for_local(input string what);
        reg [31:0] value;
        real give_up;
        give_up = $realtime + RESTART_LIMIT_NS;
        value = 32'd0;
        while (value != ID_VALUE && $realtime < give_up) begin
            spi_frame(1'b1, ID_ADDRESS, 32'd0, 0, value);
            if (value != ID_VALUE && value != 32'd0)
                fail_always($sformatf("%0s: ID read gave %08h", what, value));
        end
        if (value != ID_VALUE)
            fail_always($sformatf("%0s: ID not back after %0.1f us", what, RESTART_LIMIT_NS / 1000.0));
        else
            $display("reset: %0s, ID back at %0.3f us", what, $realtime / 1000.0);
    endtask

    task automatic domain_reset(input string domain);
        reg [31:0] dummy;
        reset_since_header = 1'b1;
        restore_control = control;
        if (domain == "external") begin
            known_from = -1.0;
            miso_known_from = -1.0;
            reset_n = 1'b0;
            #(reset_width_ns);
            reset_n = 1'b1;
            known_from = $realtime + KNOWN_AFTER_NS;
            miso_known_from = $realtime + T_CSS_NS;
            untracked_offset = 32'd0;
            control = 32'd0;
            wait_for_local("after the external reset");
            first_write_check("external");
        end else if (domain == "local" && lock_loss_ns > 0.0) begin
            local_lock_loss();
            status_after_local();
            first_write_check("local");
        end else if (domain == "local") begin
            // A placed read before the stop delays the stop.
            ref_stop_from = $realtime;
            if (local_stops < placed_read_count && placed_read_ns[local_stops] < 0.0)
                ref_stop_from = $realtime - placed_read_ns[local_stops];
            ref_stop_to = ref_stop_from + ref_stop_ns;
            known_from = -1.0;
            if (local_stops < placed_read_count)
                placed_read(ref_stop_from + placed_read_ns[local_stops]);
            local_stops = local_stops + 1;
            wait_until(ref_stop_to);
            known_from = ref_stop_to + KNOWN_AFTER_NS;
            untracked_offset = 32'd0;
            control = control & EXTENDED_CP;
            wait_for_local("after the local reset");
            status_after_local();
            first_write_check("local");
        end else if (domain == "loop") begin
            spi_frame(1'b0, CONTROL, control | LOOP_RESET, 0, dummy);
            spi_read_check(CONTROL, control, 1'b1, "first access after the loop reset");
        end else if (domain == "spi") begin
            spi_frame(1'b0, UNTRACKED_OFFSET, ~untracked_offset, 24, dummy);
            irq_cut_frame();
            if (first_write_control)
                spi_frame(1'b0, CONTROL, control, 0, dummy);
            spi_read_check(UNTRACKED_OFFSET, untracked_offset, 1'b1, "first access after an SPI frame reset");
        end else begin
            $fatal(1, "no %0s reset can be requested from spi.txt, the radio reset comes from a STOP event",
                   domain);
        end
    endtask


    // STATUS after a local reset in an extended-CP cell, read as soon as ID
    // answers, while the receiver is still out of frame
    task automatic status_after_local;
        if ((control & EXTENDED_CP) == 0)
            return;
        spi_read_check(STATUS, STATUS_AFTER_LOCAL | NEXT_EXTENDED, 1'b1, "STATUS after the local reset");
    endtask

    // Reads with the radio stopped for good
    // +stop_read_N=OFFSET reads STATUS OFFSET ns after the radio stream ends
    // and expects +stop_status. With +stop_reset, reset_n is pulsed once the
    // first symbol after the list, a flywheel symbol, has left the link, and
    // STATUS must then read its reset value, because the radio PLL cannot
    // lock without its clock.
    localparam integer STOP_READ_LIMIT = 4;
    localparam real STOP_RESET_GAP_NS = 1000.0;
    localparam real STOP_RESET_LATER_NS = 20000.0;
    localparam real STOP_LIMIT_NS = 400000.0;
    real stop_read_ns [STOP_READ_LIMIT];
    integer stop_read_count = 0;
    reg [31:0] stop_status = 32'd0;
    logic stop_reset = 1'b0;
    integer ignored_ends = 0;
    reg [31:0] ignored_header = 32'd0;

    task automatic read_stop_settings;
        string text;
        integer i;
        real offset;
        for (i = 0; i < STOP_READ_LIMIT; i = i + 1)
            if ($value$plusargs($sformatf("stop_read_%0d=%%s", i), text)) begin
                if (i != stop_read_count || $sscanf(text, "%f", offset) != 1 || offset < 0.0 ||
                    offset >= STOP_LIMIT_NS || (i > 0 && offset <= stop_read_ns[i - 1]))
                    $fatal(1, "+stop_read_%0d=%0s is not a rising offset from 0 to %0.0f ns", i, text,
                           STOP_LIMIT_NS);
                stop_read_ns[i] = offset;
                stop_read_count = stop_read_count + 1;
            end
        if (stop_read_count > 0 && !$value$plusargs("stop_status=%h", stop_status))
            $fatal(1, "+stop_read_N needs +stop_status");
        stop_reset = $test$plusargs("stop_reset");
    endtask

    // set while the link sends a symbol's REs
    logic in_symbol = 1'b0;

    task automatic stopped_radio_reads;
        integer i, ends_before;
        reg [31:0] value;
        if (stop_read_count == 0 && !stop_reset)
            return;
        wait (radio_done);
        ends_before = ignored_ends;
        $display("stopped radio: stream ended at %0.3f us with the link %0s", radio_end / 1000.0,
                 in_symbol ? "sending a symbol" : "idle");
        for (i = 0; i < stop_read_count; i = i + 1) begin
            if ($realtime > radio_end + stop_read_ns[i])
                fail_always($sformatf("stopped radio: STATUS read %0d due %0.1f ns after the stop, but the bus was busy until %0.1f ns",
                                      i, stop_read_ns[i], $realtime - radio_end));
            wait_until(radio_end + stop_read_ns[i]);
            spi_frame(1'b1, STATUS, 32'd0, 0, value);
            $display("stopped radio: STATUS read %0d at %0.3f us after the stop gave %08h", i,
                     stop_read_ns[i] / 1000.0, value);
            if (value !== stop_status)
                fail_always($sformatf("STATUS %0.3f us after the radio stopped: read %04h gave %08h, expected %08h",
                                      stop_read_ns[i] / 1000.0, STATUS, value, stop_status));
        end
        if (!stop_reset)
            return;

        // first flywheel slot over
        while (ignored_ends == ends_before && $realtime < radio_end + STOP_LIMIT_NS)
            #(100.0);
        if (ignored_ends == ends_before) begin
            fail_always($sformatf("stopped radio: no link symbol after the list within %0.1f us of the stop",
                                  STOP_LIMIT_NS / 1000.0));
            return;
        end
        $display("stopped radio: symbol after the list, header %08h (subframe %0d symbol %0d valid %b), ended %0.3f us after the stop",
                 ignored_header, ignored_header[23:20], ignored_header[19:16], ignored_header[15],
                 ($realtime - radio_end) / 1000.0);

        wait_until($realtime + STOP_RESET_GAP_NS);
        $display("stopped radio: reset_n low at %0.3f us after the stop", ($realtime - radio_end) / 1000.0);
        reset_since_header = 1'b1;
        known_from = -1.0;
        miso_known_from = -1.0;
        reset_n = 1'b0;
        #(reset_width_ns);
        reset_n = 1'b1;
        known_from = $realtime + KNOWN_AFTER_NS;
        miso_known_from = $realtime + T_CSS_NS;
        untracked_offset = 32'd0;
        control = 32'd0;
        wait_for_local("after reset_n with the radio stopped");
        spi_frame(1'b1, STATUS, 32'd0, 0, value);
        $display("stopped radio: STATUS after reset_n gave %08h", value);
        if (value !== STATUS_RESET)
            fail_always($sformatf("STATUS right after ID answers: read %04h gave %08h, expected %08h", STATUS, value,
                                  STATUS_RESET));
        wait_until($realtime + STOP_RESET_LATER_NS);
        spi_frame(1'b1, STATUS, 32'd0, 0, value);
        $display("stopped radio: STATUS %0.1f us later gave %08h", STOP_RESET_LATER_NS / 1000.0, value);
        if (value !== STATUS_RESET)
            fail_always($sformatf("STATUS %0.1f us after ID answers: read %04h gave %08h, expected %08h",
                                  STOP_RESET_LATER_NS / 1000.0, STATUS, value, STATUS_RESET));
    endtask

    // Placed STATUS reads
    // +reset_read_N=OFFSET starts a STATUS read OFFSET ns after ref_clk stops
    // for the local reset N of the case (N = 0 to 7), without waiting for the
    // local domain. A read in the register block's reset is checked by
    // spi_frame, and every read is reported with its edges against regs_rst.
    task automatic read_placed_reads;
        string text;
        integer i;
        real offset;
        for (i = 0; i < PLACED_READ_LIMIT; i = i + 1)
            if ($value$plusargs($sformatf("reset_read_%0d=%%s", i), text)) begin
                if (i != placed_read_count || $sscanf(text, "%f", offset) != 1 || offset < -2000.0 ||
                    offset > 10000.0)
                    $fatal(1, "+reset_read_%0d=%0s is not an offset from -2000 to 10000 ns in order", i, text);
                placed_read_ns[i] = offset;
                placed_read_count = placed_read_count + 1;
            end
    endtask

    task automatic placed_read(input real at);
        reg [31:0] value;
        real start;
        wait_until(at);
        start = $realtime;
        spi_frame(1'b1, STATUS, 32'd0, 0, value);
        $display("reset: STATUS read %0d from %0.3f ns after the ref_clk stop, request %0.3f ns and load %0.3f ns (%0.2f local clocks) from regs_rst rising, read %08h",
                 local_stops, start - ref_stop_from, request_edge - regs_rst_rise, load_edge - regs_rst_rise,
                 (load_edge - regs_rst_rise) / LOCAL_NS, value);
    endtask

    // The CONTROL write that the register block got in its first clock after
    // its own reset, read back over SPI. After a loop or radio reset the read
    // at the end of the run checks it, because the bus time of a loop reset
    // has no room for another frame.
    task automatic first_write_check(input string domain);
        if (!first_write_control)
            return;
        wait (first_writes_done > first_writes_checked);
        first_writes_checked = first_writes_done;
        if (domain == "external" || domain == "local")
            control = restore_control;
        spi_read_check(CONTROL, control, 1'b1, {"CONTROL written in the first clock after the ", domain, " reset"});
    endtask

    task automatic schedule_write(input integer clock, input [31:0] value, input logic first, input string what);
        if (forced_count == FORCED_LIMIT)
            $fatal(1, "more than %0d forced CONTROL writes", FORCED_LIMIT);
        forced_clock[forced_count] = clock;
        forced_value[forced_count] = value;
        forced_first[forced_count] = first;
        forced_state[forced_count] = 0;
        forced_count = forced_count + 1;
        $display("forced write: CONTROL = %08h due at local clock %0d, %0s", value, clock, what);
    endtask

`ifdef DFC_REGS_WRITE
    // Between the edges local_count shows the edge just taken, and a force
    // made here is what edge local_count + 1 samples.
    always @(negedge `DFC_LOCAL_CLK) begin : forced_write
        integer i;
        if (first_write_control && resets_released) begin
            if (regs_rst_before && `DFC_REGS_RST === 1'b0)
                schedule_write(local_count + 1, restore_control, 1'b1, "first clock after regs_rst");
            if (loop_rst_before && `DFC_LOOP_RST === 1'b0)
                schedule_write(local_count + 1, restore_control, 1'b1, "first clock after loop_rst");
            if (radio_rst_before && `DFC_RADIO_RST === 1'b0)
                schedule_write(local_count + 1, restore_control, 1'b1, "first clock after radio_rst");
        end
        if (`DFC_REGS_RST === 1'b0 && `DFC_LOOP_RST === 1'b0 && `DFC_RADIO_RST === 1'b0)
            resets_released = 1'b1;
        regs_rst_before = `DFC_REGS_RST === 1'b1;
        loop_rst_before = `DFC_LOOP_RST === 1'b1;
        radio_rst_before = `DFC_RADIO_RST === 1'b1;

        for (i = 0; i < forced_count; i = i + 1) begin
            if (forced_state[i] == 0 && local_count + 1 == forced_clock[i]) begin
                // A force follows its expression, so the value is held in a
                // variable that no later iteration changes.
                forced_data = forced_value[i];
                force `DFC_REGS_WRITE = 1'b1;
                force `DFC_REGS_WRITE_DATA = forced_data;
                forced_state[i] = 1;
            end else if (forced_state[i] == 1 && local_count == forced_clock[i]) begin
                release `DFC_REGS_WRITE;
                release `DFC_REGS_WRITE_DATA;
                forced_state[i] = 2;
                if (forced_first[i])
                    first_writes_done = first_writes_done + 1;
            end else if (forced_state[i] == 0 && local_count + 1 > forced_clock[i]) begin
                fail_always($sformatf("forced CONTROL write %0d: clock %0d had passed when it was predicted", i,
                                      forced_clock[i]));
                forced_state[i] = 2;
            end
        end
    end
`else
    initial
        if ($test$plusargs("first_write_control") || $test$plusargs("mode_write_0"))
            $fatal(1, "forced CONTROL writes need the register probes, which only the RTL build defines");
`endif

    // Local PLL lock loss

`ifdef DFC_LOCAL_PLL
    task automatic local_lock_loss;
        reg [31:0] value;
        lock_loss_start = $realtime;
        known_from = -1.0;
        fork
            `DFC_LOCAL_PLL.drop_lock(lock_loss_ns);
        join_none
        wait_until(lock_loss_start + first_access_ns);
        first_read_pending = 1'b1;
        fork
            begin
                @(`DFC_READ_TOGGLE);
                first_request = $realtime;
            end
        join_none
        spi_frame(1'b1, ID_ADDRESS, 32'd0, 0, value);
        first_read_pending = 1'b0;
        known_from = lock_loss_start + lock_loss_ns + KNOWN_AFTER_NS;
        untracked_offset = 32'd0;
        control = control & EXTENDED_CP;
        if (value !== ID_VALUE)
            fail_always($sformatf("first access after the local PLL lock loss: ID read gave %08h", value));
        else
            $display("reset: local PLL lock loss, ID read at %0.3f us", $realtime / 1000.0);
    endtask

    always @(posedge `DFC_LOCAL_RST)
        if (lock_loss_start >= 0.0 && local_rst_rise < 0.0)
            local_rst_rise = $realtime;
    always @(negedge `DFC_LOCAL_RST)
        if (local_rst_rise >= 0.0 && local_rst_fall < 0.0)
            local_rst_fall = $realtime;
    always @(posedge `DFC_RADIO_RST)
        if (lock_loss_start >= 0.0 && radio_rst_rise < 0.0)
            radio_rst_rise = $realtime;
    always @(negedge `DFC_RADIO_RST)
        if (radio_rst_rise >= 0.0 && radio_rst_fall < 0.0)
            radio_rst_fall = $realtime;
    always @(posedge `DFC_LOOP_RST)
        if (lock_loss_start >= 0.0 && loop_rst_rise < 0.0)
            loop_rst_rise = $realtime;
    always @(negedge `DFC_LOOP_RST)
        if (loop_rst_rise >= 0.0 && loop_rst_fall < 0.0)
            loop_rst_fall = $realtime;

    // Half a clock after each rising edge, away from the edge, so the flops
    // have settled. Cycle 1 is the first clock edge with the register
    // block's copy of local_rst low, one clock after the root reset.
    always @(negedge `DFC_LOCAL_CLK) begin : cycle_count
        if (local_rst_fall >= 0.0 && `DFC_REGS_RST === 1'b0)
            cycles_after_release = cycles_after_release + 1;
        if (first_read_pending && first_read_cycle < 0 && `DFC_READ_SEEN === 1'b1)
            first_read_cycle = cycles_after_release;
    end

    always @(posedge bb_clk) begin : link_clock
        if (lock_loss_start >= 0.0 && bb_clk_stop < 0.0 && bb_clk_last >= 0.0 &&
            $realtime - bb_clk_last > 2.0 * LOCAL_NS)
            bb_clk_stop = bb_clk_last;
        if (bb_clk_stop >= 0.0 && bb_clk_restart < 0.0)
            bb_clk_restart = $realtime;
        bb_clk_last = $realtime;
    end

    // The start-up sequence raises ready on the 48th loop clock after LOCK
    // rises, and local_rst falls on the third local clock after that.
    localparam real LOOP_NS = 1000.0 / 61.44;
    localparam real RELEASE_MIN_NS = 47.0 * LOOP_NS + 2.0 * LOCAL_NS;
    localparam real RELEASE_MAX_NS = 48.0 * LOOP_NS + 3.0 * LOCAL_NS;

    task automatic check_lock_loss;
        real lock_back, release_delay, marker_offset;
        if (lock_loss_start < 0.0) begin
            fail_always("the case asks for a local PLL lock loss and none was made");
            return;
        end
        lock_back = lock_loss_start + lock_loss_ns;
        release_delay = local_rst_fall - lock_back;
        marker_offset = marker_after_loss - local_rst_fall;
        $display("reset: LOCK low at %0.3f us for %0.1f ns, the times below in ns from LOCK falling",
                 lock_loss_start / 1000.0, lock_loss_ns);
        $display("reset: local_rst %0.3f to %0.3f, %0.3f after LOCK rises", local_rst_rise - lock_loss_start,
                 local_rst_fall - lock_loss_start, release_delay);
        $display("reset: radio_rst %0.3f to %0.3f, loop_rst %0.3f to %0.3f", radio_rst_rise - lock_loss_start,
                 radio_rst_fall - lock_loss_start, loop_rst_rise - lock_loss_start, loop_rst_fall - lock_loss_start);
        $display("reset: last bb_clk edge %0.3f, next %0.3f", bb_clk_stop - lock_loss_start,
                 bb_clk_restart - lock_loss_start);
        $display("reset: first read request toggles at %0.3f and reaches the registers in cycle %0d after their reset falls",
                 first_request - lock_loss_start, first_read_cycle);
        $display("reset: first marker group at %0.3f, %0.3f after local_rst and %0.3f after radio_rst falls",
                 marker_after_loss - lock_loss_start, marker_offset, marker_after_loss - radio_rst_fall);
        if (local_rst_rise < 0.0 || local_rst_rise - lock_loss_start > 1.0)
            fail_always("local_rst not asserted within 1 ns of LOCK falling");
        if (local_rst_fall < 0.0 || release_delay < RELEASE_MIN_NS || release_delay > RELEASE_MAX_NS)
            fail_always($sformatf("local_rst released %0.1f ns after LOCK rose, outside %0.1f to %0.1f ns",
                                  release_delay, RELEASE_MIN_NS, RELEASE_MAX_NS));
        if (loop_rst_rise < 0.0 || loop_rst_rise > local_rst_rise + 1.0 || loop_rst_fall < local_rst_fall)
            fail_always("loop_rst does not cover the local reset");
        if (radio_rst_rise < 0.0 || radio_rst_rise - lock_loss_start > LOOP_NS + 1.0 ||
            radio_rst_fall < 0.0 || radio_rst_fall - local_rst_fall >= LOCAL_NS ||
            local_rst_fall - radio_rst_fall >= LOCAL_NS)
            fail_always("radio_rst not asserted within a loop clock of LOCK falling or not released within a clock of local_rst");
        if (bb_clk_stop < 0.0 || bb_clk_stop - lock_loss_start > LOOP_NS + 1.0 || bb_clk_restart < lock_back ||
            bb_clk_restart > local_rst_fall)
            fail_always("bb_clk does not stop within a loop clock of LOCK falling and restart before local_rst falls");
        if (first_read_cycle != first_cycle)
            fail_always($sformatf("the first read reached the registers in cycle %0d after their reset fell, not %0d",
                                  first_read_cycle, first_cycle));
        if (marker_after_loss < 0.0 || marker_offset < (first_cycle - 1) * LOCAL_NS ||
            marker_offset >= first_cycle * LOCAL_NS)
            fail_always($sformatf("the first marker after the lock loss reached the pins %0.3f ns after local_rst fell, not in cycle %0d",
                                  marker_offset, first_cycle));
    endtask
`else
    task automatic local_lock_loss;
        $fatal(1, "+lock_loss_ns needs DFC_LOCAL_PLL and the reset probes, which only the RTL build defines");
    endtask

    task automatic check_lock_loss;
    endtask
`endif

    // Internal latency, E(s) to header group 0 at the output cells

    integer event_clock [0:EVENT_RING-1];
    integer events_seen = 0;
    integer start_event [0:EVENT_RING-1];
    integer start_event_extended [0:EVENT_RING-1];
    real start_time [0:EVENT_RING-1];
    integer starts_seen = 0;
    integer starts_taken = 0;

    always @(posedge `DFC_LOCAL_CLK) begin : internal_measure
        integer i, found, found_extended;
        local_count = local_count + 1;
        if (`DFC_SYMBOL_EVENT === 1'b1 && traced()) begin
            event_clock[events_seen % EVENT_RING] = local_count;
            events_seen = events_seen + 1;
        end
        if (`DFC_LINK_START === 1'b1 && traced()) begin
            found = -1;
            found_extended = -1;
            for (i = 0; i < EVENT_RING && i < events_seen; i = i + 1) begin
                if (event_clock[i] == local_count - slot_delay)
                    found = event_clock[i];
                if (event_clock[i] == local_count - slot_delay_extended)
                    found_extended = event_clock[i];
            end
            start_event[starts_seen % EVENT_RING] = found;
            start_event_extended[starts_seen % EVENT_RING] = found_extended;
            start_time[starts_seen % EVENT_RING] = $realtime;
            starts_seen = starts_seen + 1;
        end
    end

`ifdef DFC_BANK_WRITE
    // Bin buffer bank use
    // Port B holds symbol s in its bank from the start of its cleanup window
    // to the link's last read of s, which the specification puts at
    // E(s) + 17,338 in both modes. A port A write to that bank in
    // between is an error. The window start, the writes and the reads are the
    // design's own, and a link read or cleanup write-back outside the span
    // also fails, so the reads bound the modelled end as well.
    localparam integer BANK_WORDS = 4800;
    localparam integer BANK_EVENTS = 8;
    localparam integer BANK_SLOTS = 6;

    // Margins at a change of mode, from the link's last read of s to the
    // first write of s + 2, with s + 1 the invalid last symbol of the old mode.
    localparam integer MARGIN_TO_EXTENDED = 1670;
    localparam integer MARGIN_TO_NORMAL = 1730;

    wire [2:0] bank_write = `DFC_BANK_WRITE;
    wire [41:0] bank_write_address = `DFC_BANK_WRITE_ADDRESS;
    wire [35:0] bank_write_tag = `DFC_BANK_WRITE_TAG;
    wire [2:0] window_start = `DFC_WINDOW_START;
    wire [2:0] window_bank = `DFC_WINDOW_BANK;
    wire [2:0] cleanup_write = `DFC_CLEANUP_WRITE;
    wire [41:0] cleanup_address = `DFC_CLEANUP_ADDRESS;
    wire [2:0] link_read = `DFC_LINK_READ;
    wire [41:0] link_address = `DFC_LINK_ADDRESS;

    integer bank_read_end [2];
    integer margin_floor [4];
    integer handover_floor [2];
    integer bank_clock = 0;
    integer bank_event_clock [BANK_EVENTS];
    reg [8:0] bank_event_key [BANK_EVENTS];
    integer bank_events = 0;

    // per unit and bank, at 2 unit + bank
    reg [8:0] bank_owner [BANK_SLOTS];
    logic bank_owned [BANK_SLOTS];
    reg [8:0] held_key [BANK_SLOTS];
    integer held_event [BANK_SLOTS];
    integer held_from [BANK_SLOTS];
    integer held_until [BANK_SLOTS];
    integer held_last_read [BANK_SLOTS];
    logic held_measured [BANK_SLOTS];

    // margins by {mode of s, mode of s + 2}
    integer margin_min [4] = '{-1, -1, -1, -1};
    integer margin_count [4] = '{0, 0, 0, 0};
    integer margin_unit [4];
    reg [8:0] margin_key [4];
    integer window_min [2] = '{-1, -1};
    integer window_max [2] = '{-1, -1};
    integer read_max [2] = '{-1, -1};
    integer windows_seen = 0;
    integer bank_writes_seen = 0;
    integer link_reads_seen = 0;
    integer cleanup_writes_seen = 0;
    integer bank_errors [2] = '{0, 0};

    // port B hand-over, from the link's last read of s to the window of s + 1
    integer unit_last_read [3] = '{-1, -1, -1};
    logic unit_read_extended [3];
    integer handover_min [4] = '{-1, -1, -1, -1};
    integer handover_count [4] = '{0, 0, 0, 0};

    function automatic string symbol_text(input [8:0] key);
        if (key[8])
            return $sformatf("subframe %0d symbol %0d extended", key[7:4], key[3:0]);
        return $sformatf("subframe %0d symbol %0d", key[7:4], key[3:0]);
    endfunction

    function automatic string margin_text(input integer kind);
        case (kind)
            0: return "normal";
            1: return "normal to extended";
            2: return "extended to normal";
            default: return "extended";
        endcase
    endfunction

    // Icarus takes no array element as the target of $value$plusargs.
    task automatic read_bank_settings;
        integer value;
        bank_read_end[0] = $value$plusargs("bank_read_end=%d", value) ? value : 17338;
        bank_read_end[1] = $value$plusargs("bank_read_end_extended=%d", value) ? value : 17338;
        margin_floor[0] = $value$plusargs("bank_margin=%d", value) ? value : 194;
        margin_floor[1] = MARGIN_TO_EXTENDED;
        margin_floor[2] = MARGIN_TO_NORMAL;
        margin_floor[3] = $value$plusargs("bank_margin_extended=%d", value) ? value : 3138;
        handover_floor[0] = $value$plusargs("port_b_margin=%d", value) ? value : 389;
        handover_floor[1] = $value$plusargs("port_b_margin_extended=%d", value) ? value : 1861;
    endtask

    task automatic port_b_use(input integer unit, input [13:0] address, input string who);
        integer slot;
        slot = 2 * unit + (address >= BANK_WORDS);
        if (held_until[slot] < 0 || bank_clock < held_from[slot] || bank_clock > held_until[slot]) begin
            fail($sformatf("bank use: unit %0d %0s of bank %0d (word %0d) outside the port B span of any symbol",
                           unit, who, address >= BANK_WORDS, address));
            return;
        end
        if (who == "link read") begin
            held_last_read[slot] = bank_clock;
            unit_last_read[unit] = bank_clock;
            unit_read_extended[unit] = held_key[slot][8];
            if (bank_clock - held_event[slot] > read_max[held_key[slot][8]])
                read_max[held_key[slot][8]] = bank_clock - held_event[slot];
        end
    endtask

    always @(posedge `DFC_LOCAL_CLK) begin : bank_use
        integer unit, slot, i, found, margin, kind;
        reg [8:0] key;
        bank_clock = bank_clock + 1;
        if (`DFC_LOCAL_RST === 1'b1) begin
            for (slot = 0; slot < BANK_SLOTS; slot = slot + 1) begin
                bank_owned[slot] = 1'b0;
                held_until[slot] = -1;
            end
            for (unit = 0; unit < 3; unit = unit + 1)
                unit_last_read[unit] = -1;
        end else begin
            if (`DFC_SYMBOL_EVENT === 1'b1) begin
                bank_event_clock[bank_events % BANK_EVENTS] = bank_clock;
                bank_event_key[bank_events % BANK_EVENTS] = {`DFC_BODY_EXTENDED, `DFC_BODY_SUBFRAME, `DFC_BODY_SYMBOL};
                bank_events = bank_events + 1;
            end

            for (unit = 0; unit < 3; unit = unit + 1) begin
                // window start, from here the bank's symbol belongs to port B
                if (window_start[unit] === 1'b1) begin
                    slot = 2 * unit + window_bank[unit];
                    key = bank_owner[slot];
                    found = -1;
                    for (i = 0; i < BANK_EVENTS && i < bank_events; i = i + 1)
                        if (bank_event_key[i] == key && bank_event_clock[i] > found)
                            found = bank_event_clock[i];
                    if (!bank_owned[slot] || found < 0) begin
                        fail($sformatf("bank use: unit %0d starts a window on bank %0d, which holds no symbol with an event",
                                       unit, window_bank[unit]));
                        held_until[slot] = -1;
                    end else begin
                        held_key[slot] = key;
                        held_event[slot] = found;
                        held_from[slot] = bank_clock;
                        held_until[slot] = found + bank_read_end[key[8]];
                        held_last_read[slot] = -1;
                        held_measured[slot] = 1'b0;
                        windows_seen = windows_seen + 1;
                        if (unit_last_read[unit] >= 0) begin
                            margin = bank_clock - unit_last_read[unit];
                            kind = 2 * unit_read_extended[unit] + key[8];
                            handover_count[kind] = handover_count[kind] + 1;
                            if (handover_min[kind] < 0 || margin < handover_min[kind])
                                handover_min[kind] = margin;
                            // the specification gives no hand-over figure at a change
                            if ((kind == 0 || kind == 3) && margin < handover_floor[key[8]]) begin
                                bank_errors[key[8]] = bank_errors[key[8]] + 1;
                                fail($sformatf("bank use: unit %0d opens the window of %0s %0d clocks after its last link read, not at least %0d",
                                               unit, symbol_text(key), margin, handover_floor[key[8]]));
                            end
                            unit_last_read[unit] = -1;
                        end
                        if (window_min[key[8]] < 0 || bank_clock - found < window_min[key[8]])
                            window_min[key[8]] = bank_clock - found;
                        if (bank_clock - found > window_max[key[8]])
                            window_max[key[8]] = bank_clock - found;
                    end
                end

                if (cleanup_write[unit] === 1'b1) begin
                    cleanup_writes_seen = cleanup_writes_seen + 1;
                    port_b_use(unit, cleanup_address[14 * unit +: 14], "cleanup write-back");
                end
                if (link_read[unit] === 1'b1) begin
                    link_reads_seen = link_reads_seen + 1;
                    port_b_use(unit, link_address[14 * unit +: 14], "link read");
                end
            end

            // port A
            for (unit = 0; unit < 3; unit = unit + 1)
                if (bank_write[unit] === 1'b1) begin
                    slot = 2 * unit + (bank_write_address[14 * unit +: 14] >= BANK_WORDS);
                    key = {bank_write_tag[12 * unit + 11], bank_write_tag[12 * unit +: 8]};
                    bank_writes_seen = bank_writes_seen + 1;
                    if (held_until[slot] >= 0 && bank_clock <= held_until[slot]) begin
                        bank_errors[held_key[slot][8]] = bank_errors[held_key[slot][8]] + 1;
                        fail($sformatf("bank use: unit %0d port A writes bank %0d for %0s at E(s) + %0d of %0s, which port B holds until E(s) + %0d",
                                       unit, slot % 2, symbol_text(key), bank_clock - held_event[slot],
                                       symbol_text(held_key[slot]), held_until[slot] - held_event[slot]));
                    end else if (held_until[slot] >= 0 && held_last_read[slot] >= 0 && !held_measured[slot]) begin
                        margin = bank_clock - held_last_read[slot];
                        kind = 2 * held_key[slot][8] + key[8];
                        held_measured[slot] = 1'b1;
                        margin_count[kind] = margin_count[kind] + 1;
                        if (margin_min[kind] < 0 || margin < margin_min[kind]) begin
                            margin_min[kind] = margin;
                            margin_unit[kind] = unit;
                            margin_key[kind] = held_key[slot];
                        end
                        if (margin < margin_floor[kind]) begin
                            bank_errors[held_key[slot][8]] = bank_errors[held_key[slot][8]] + 1;
                            fail($sformatf("bank use: unit %0d bank %0d first written by %0s %0d clocks after the last link read of %0s, not at least %0d (%0s)",
                                           unit, slot % 2, symbol_text(key), margin, symbol_text(held_key[slot]),
                                           margin_floor[kind], margin_text(kind)));
                        end
                    end
                    bank_owner[slot] = key;
                    bank_owned[slot] = 1'b1;
                end
        end
    end

    task automatic report_bank_use;
        if (windows_seen == 0) begin
            fail_always("bank use: no cleanup window seen, so the bank-use check did not run");
            return;
        end
        $display("bank use: %0d windows, %0d port A writes, %0d cleanup write-backs and %0d link reads checked",
                 windows_seen, bank_writes_seen, cleanup_writes_seen, link_reads_seen);
        for (int mode = 0; mode < 2; mode++)
            if (window_min[mode] >= 0)
                $display("bank use: %0s CP, windows open at E(s) + %0d to %0d, last link read at E(s) + %0d, bank held to E(s) + %0d",
                         mode ? "extended" : "normal", window_min[mode], window_max[mode], read_max[mode],
                         bank_read_end[mode]);
        for (int kind = 0; kind < 4; kind++)
            if (margin_count[kind] > 0)
                $display("bank use: smallest margin %0s %0d clocks over %0d, at least %0d, unit %0d after %0s",
                         margin_text(kind), margin_min[kind], margin_count[kind], margin_floor[kind],
                         margin_unit[kind], symbol_text(margin_key[kind]));
        for (int kind = 0; kind < 4; kind++)
            if (handover_count[kind] > 0 && (kind == 0 || kind == 3))
                $display("bank use: smallest port B hand-over %0s %0d clocks over %0d, at least %0d",
                         margin_text(kind), handover_min[kind], handover_count[kind], handover_floor[kind / 3]);
            else if (handover_count[kind] > 0)
                $display("bank use: smallest port B hand-over %0s %0d clocks over %0d", margin_text(kind),
                         handover_min[kind], handover_count[kind]);
        if (bank_errors[0] + bank_errors[1] > 0)
            $display("bank use: %0d errors on symbols of normal CP and %0d on symbols of extended CP",
                     bank_errors[0], bank_errors[1]);
    endtask
`else
    task automatic read_bank_settings;
    endtask

    task automatic report_bank_use;
    endtask
`endif

`ifdef DFC_TRACE
    // Trace for the full-length checks
    // Sample stream, symbol events and schedule writes in local clocks, FIFO
    // writes and overflows in radio clocks. run_case.py reads it back.

    integer trace_clock = 0;
    logic loop_reset_before = 1'b0;
    logic [2:0] arrival_before = 3'b0;
    wire [2:0] mailbox_new = `DFC_MAILBOX_NEW;
    integer samples_taken = 0;
    integer fifo_level_max = 0;
    integer run_length = 0;
    integer run_symbol = 0;
    integer run_subframe = 0;

    always @(posedge `DFC_RADIO_CLK) begin : radio_trace
        radio_edges = radio_edges + 1;
        radio_edge_time = $realtime;
        if (`DFC_FIFO_WRITE === 1'b1 && traced())
            fifo_writes = fifo_writes + 1;
        if (`DFC_FIFO_OVERFLOW === 1'b1 && traced())
            fifo_overflows = fifo_overflows + 1;
    end

    always @(posedge `DFC_LOCAL_CLK) begin : local_trace
        trace_clock = trace_clock + 1;
        if (trace != 0 && traced()) begin
            if (`DFC_FIFO_LEVEL > fifo_level_max)
                fifo_level_max = `DFC_FIFO_LEVEL;

            // whole bodies, index 0 to 2047 in order
            if (`DFC_SMP_VALID === 1'b1) begin
                samples_taken = samples_taken + 1;
                if (`DFC_SMP_INDEX == 11'd0) begin
                    if (run_length > 0)
                        $fdisplay(trace, "P %0d %0d %0d %0d", trace_clock, run_subframe, run_symbol, run_length);
                    run_length = 1;
                    run_symbol = `DFC_SMP_SYMBOL;
                    run_subframe = `DFC_SMP_SUBFRAME;
                end else if (run_length > 0 && `DFC_SMP_INDEX == run_length && `DFC_SMP_SYMBOL == run_symbol &&
                             `DFC_SMP_SUBFRAME == run_subframe) begin
                    run_length = run_length + 1;
                    if (run_length == 2048) begin
                        $fdisplay(trace, "S %0d %0d %0d", trace_clock, run_subframe, run_symbol);
                        run_length = 0;
                    end
                end else begin
                    $fdisplay(trace, "P %0d %0d %0d %0d", trace_clock, run_subframe, run_symbol, run_length);
                    run_length = 0;
                end
            end

            // the schedule take-up at prefix sample -64
            if (`DFC_TAKE_UP === 1'b1)
                $fdisplay(trace, "B %0d %0d %0d", trace_clock, `DFC_BODY_SUBFRAME, `DFC_BODY_SYMBOL);
            if (`DFC_SYMBOL_EVENT === 1'b1)
                $fdisplay(trace, "E %0d %0d %0d", trace_clock, `DFC_BODY_SUBFRAME, `DFC_BODY_SYMBOL);
            if (`DFC_SCHED_WE === 1'b1)
                $fdisplay(trace, "W %0d %0d %0d %022h", trace_clock, `DFC_SCHED_PATH, `DFC_SCHED_SYMBOL,
                          `DFC_SCHED_DATA);

`ifdef DFC_CUTOFF
            // cutoffs and forced CONTROL writes
            if (`DFC_CUTOFF === 1'b1)
                $fdisplay(trace, "C %0d %0d", trace_clock, `DFC_CUTOFF_SUBFRAME);
            if (`DFC_REGS_WRITE === 1'b1)
                $fdisplay(trace, "K %0d %08h", trace_clock, `DFC_REGS_WRITE_DATA);
`endif

            // loop reset requests and mailbox arrivals in the loop engine
            if (`DFC_HOST_LOOP_RESET === 1'b1 && !loop_reset_before)
                $fdisplay(trace, "R %0d", trace_clock);
            for (int unit = 0; unit < 3; unit++)
                if (mailbox_new[unit] === 1'b1 && !arrival_before[unit])
                    $fdisplay(trace, "A %0d %0d", trace_clock, unit);
        end
        loop_reset_before = `DFC_HOST_LOOP_RESET === 1'b1;
        arrival_before = mailbox_new;
    end

    task automatic open_trace;
        string path;
        if ($value$plusargs("trace=%s", path)) begin
            trace = $fopen(path, "w");
            if (trace == 0)
                $fatal(1, "cannot open %0s", path);
        end
    endtask

    task automatic close_trace;
        if (trace != 0) begin
            $fdisplay(trace, "F %0d %0d %0d %0d %0d %0d", fifo_level_max, samples_taken, fifo_writes,
                      fifo_overflows, radio_edges, run_length);
            $fclose(trace);
        end
    endtask

    // Loop-to-local transfer hold
    // With +hold_subframe, +hold_dmrs and +hold_offset, the transfer of user 4
    // from that DMRS round waits at the schedule port's synchronizer, and is
    // let go so that its last entry reaches the NCO units hold_offset clocks
    // after the deadline of s + 3, the clock before its take-up. That take-up
    // is predicted as the one of s + 2 plus a symbol period, which holds while
    // the radio clock keeps its phase to the local clock, so run_case.py
    // measures the placement again in the trace. DMRS 2 and 8 are rounds of
    // an extended-CP subframe.
    localparam integer HOLD_TO_FIRST = 8;
    localparam integer ENTRY_CLOCKS = 3;
    integer hold_subframe = -1;
    integer hold_dmrs = 0;
    integer hold_offset = 0;
    integer hold_last = -1;
    integer hold_span = 0;
    logic hold_active = 1'b0;
    logic hold_done = 1'b0;
    logic hold_value;

    // Between the edges the take-up shows the one that the next rising edge,
    // clock trace_clock + 1, takes. The synchronizer output is let go in the
    // same half clock, the first entry reaches the NCO units HOLD_TO_FIRST
    // clocks later and the last one, of six or seven, ENTRY_CLOCKS apart.
    always @(negedge `DFC_LOCAL_CLK) begin : transfer_hold
        if (hold_subframe >= 0 && hold_last < 0 && `DFC_TAKE_UP === 1'b1
            && `DFC_BODY_SUBFRAME == hold_subframe && `DFC_BODY_SYMBOL == hold_dmrs + 2)
            hold_last = trace_clock + 1 + 4 * (2048 + (hold_dmrs == 2 || hold_dmrs == 8 ? 512 : 144)) - 1
                        + hold_offset;
        if (hold_subframe >= 0 && !hold_active && !hold_done && u_dfc.u_loop.transfer_user == 3'd4
            && u_dfc.u_loop.transfer_tag == {4'(hold_subframe), 4'(hold_dmrs)}
            && u_dfc.u_loop.schedule_port.transfer_sync.toggle_level.cdc_chain[0]
               != u_dfc.u_loop.schedule_port.transfer_sync.synced) begin
            hold_value = u_dfc.u_loop.schedule_port.transfer_sync.synced;
            force u_dfc.u_loop.schedule_port.transfer_sync.synced = hold_value;
            hold_active = 1'b1;
            hold_span = HOLD_TO_FIRST + ENTRY_CLOCKS * (u_dfc.u_loop.transfer_six_entries ? 5 : 6);
            if (hold_last >= 0 && trace_clock >= hold_last - hold_span)
                fail($sformatf("transfer hold: user 4 came at local clock %0d, after the release at %0d",
                               trace_clock, hold_last - hold_span));
        end
        if (hold_active && hold_last >= 0 && trace_clock >= hold_last - hold_span) begin
            release u_dfc.u_loop.schedule_port.transfer_sync.synced;
            hold_active = 1'b0;
            hold_done = 1'b1;
            $display("transfer hold: user 4 of DMRS %0d in subframe %0d let go at local clock %0d", hold_dmrs,
                     hold_subframe, trace_clock);
        end
    end

    // Placed loop resets
    // +loop_reset_N=KIND,SUBFRAME,SYMBOL,OFFSET (N = 0 to 3) raises
    // host_loop_reset for four clocks from the clock OFFSET after an anchor of
    // that symbol: its E(s) (KIND 0), its take-up (1), or the first mailbox
    // arrival of its DMRS round in the loop engine (2). An SPI write cannot
    // hit one clock, because the SPI and FIFO crossings each move by a clock,
    // so the register's output is forced instead. The anchor is predicted at
    // 0 ppm, E(s) and the take-up from the symbol before plus a symbol period,
    // the arrival from E(s) plus the gap seen at the DMRS symbol before, and
    // run_case.py measures every placement again in the trace.
    localparam integer PLACED_LIMIT = 4;
    integer placed_count = 0;
    integer placed_kind [PLACED_LIMIT];
    integer placed_subframe [PLACED_LIMIT];
    integer placed_symbol [PLACED_LIMIT];
    integer placed_offset [PLACED_LIMIT];
    integer placed_clock [PLACED_LIMIT];
    integer placed_state [PLACED_LIMIT];
    integer last_event_clock = -1;
    integer last_event_subframe = -1;
    integer last_event_symbol = -1;
    integer last_take_up_clock = -1;
    integer last_take_up_subframe = -1;
    integer last_take_up_symbol = -1;
    integer dmrs_event_clock = -1;
    integer arrival_gap = -1;
    logic arrival_open = 1'b0;

    function automatic integer symbol_clocks(input integer symbol);
        return 4 * (2048 + ((symbol == 0 || symbol == 7) ? 160 : 144));
    endfunction

    function automatic logic follows(input integer subframe, input integer symbol, input integer before_subframe,
                                     input integer before_symbol);
        if (symbol == 0)
            return before_symbol == 13 && before_subframe == (subframe + 9) % 10;
        return before_symbol == symbol - 1 && before_subframe == subframe;
    endfunction

    task automatic read_placements;
        string text;
        integer i, kind, subframe, symbol, offset;
        for (i = 0; i < PLACED_LIMIT; i = i + 1)
            if ($value$plusargs($sformatf("loop_reset_%0d=%%s", i), text)) begin
                if ($sscanf(text, "%d,%d,%d,%d", kind, subframe, symbol, offset) != 4 || kind < 0 || kind > 2
                    || (kind == 2 && symbol != 3 && symbol != 10))
                    $fatal(1, "+loop_reset_%0d=%0s is not KIND,SUBFRAME,SYMBOL,OFFSET", i, text);
                placed_kind[placed_count] = kind;
                placed_subframe[placed_count] = subframe;
                placed_symbol[placed_count] = symbol;
                placed_offset[placed_count] = offset;
                placed_clock[placed_count] = -1;
                placed_state[placed_count] = 0;
                placed_count = placed_count + 1;
            end
    endtask

    // Between the edges the trace shows clock trace_clock, and the force
    // made here is what the edge of trace_clock + 1 samples.
    always @(negedge `DFC_LOCAL_CLK) begin : placed_reset
        integer i;
        if (`DFC_SYMBOL_EVENT === 1'b1) begin
            for (i = 0; i < placed_count; i = i + 1) begin
                if (placed_state[i] == 0 && placed_kind[i] == 0
                    && follows(placed_subframe[i], placed_symbol[i], `DFC_BODY_SUBFRAME, `DFC_BODY_SYMBOL))
                    placed_clock[i] = trace_clock + 1 + symbol_clocks(placed_symbol[i]) + placed_offset[i];
                if (placed_state[i] == 0 && placed_kind[i] == 2 && `DFC_BODY_SUBFRAME == placed_subframe[i]
                    && `DFC_BODY_SYMBOL == placed_symbol[i]) begin
                    if (arrival_gap < 0)
                        fail_always("placed loop reset: no mailbox arrival seen before the anchor's DMRS symbol");
                    placed_clock[i] = trace_clock + 1 + arrival_gap + placed_offset[i];
                end
            end
            if (`DFC_BODY_SYMBOL == 3 || `DFC_BODY_SYMBOL == 10) begin
                dmrs_event_clock = trace_clock + 1;
                arrival_open = 1'b1;
            end
        end
        if (arrival_open && mailbox_new != 3'b0) begin
            arrival_gap = trace_clock + 1 - dmrs_event_clock;
            arrival_open = 1'b0;
        end
        if (`DFC_TAKE_UP === 1'b1)
            for (i = 0; i < placed_count; i = i + 1)
                if (placed_state[i] == 0 && placed_kind[i] == 1
                    && follows(placed_subframe[i], placed_symbol[i], `DFC_BODY_SUBFRAME, `DFC_BODY_SYMBOL))
                    placed_clock[i] = trace_clock + 1 + symbol_clocks(placed_symbol[i]) + placed_offset[i];

        for (i = 0; i < placed_count; i = i + 1) begin
            if (placed_state[i] == 0 && placed_clock[i] >= 0 && trace_clock + 1 == placed_clock[i]) begin
                force `DFC_HOST_LOOP_RESET = 1'b1;
                placed_state[i] = 1;
                $display("placed loop reset %0d: host_loop_reset from local clock %0d", i, placed_clock[i]);
            end else if (placed_state[i] == 1 && trace_clock + 1 == placed_clock[i] + 4) begin
                force `DFC_HOST_LOOP_RESET = 1'b0;
                placed_state[i] = 2;
            end else if (placed_state[i] == 2 && trace_clock + 1 == placed_clock[i] + 8) begin
                release `DFC_HOST_LOOP_RESET;
                placed_state[i] = 3;
            end else if (placed_state[i] == 0 && placed_clock[i] >= 0 && trace_clock + 1 > placed_clock[i]) begin
                fail_always($sformatf("placed loop reset %0d: clock %0d had passed when it was predicted", i,
                                      placed_clock[i]));
                placed_state[i] = 3;
            end
        end
    end
`endif

    // Placed mode writes
    // +mode_write_N=SUBFRAME,OFFSET,VALUE (N = 0 to 3) forces the CONTROL
    // write strobe with VALUE on the clock OFFSET from the cutoff of the
    // subframe numbered SUBFRAME, the clock on which body sample 0 of its
    // symbol 0 leaves the first register stage. The cutoff is predicted at
    // 0 ppm from the one before plus a subframe of 122,880 clocks, and
    // run_case.py measures every placement again in the trace.
    localparam integer MODE_WRITE_LIMIT = 4;
    localparam integer SUBFRAME_CLOCKS = 122880;
    integer mode_write_count = 0;
    integer mode_write_subframe [MODE_WRITE_LIMIT];
    integer mode_write_offset [MODE_WRITE_LIMIT];
    reg [31:0] mode_write_value [MODE_WRITE_LIMIT];
    logic mode_write_due [MODE_WRITE_LIMIT];

    task automatic read_mode_writes;
        string text;
        integer i, subframe, offset;
        reg [31:0] value;
        for (i = 0; i < MODE_WRITE_LIMIT; i = i + 1)
            if ($value$plusargs($sformatf("mode_write_%0d=%%s", i), text)) begin
                if ($sscanf(text, "%d,%d,%h", subframe, offset, value) != 3 || subframe < 0 || subframe > 9
                    || offset < -64 || offset > 64)
                    $fatal(1, "+mode_write_%0d=%0s is not SUBFRAME,OFFSET,VALUE", i, text);
                mode_write_subframe[mode_write_count] = subframe;
                mode_write_offset[mode_write_count] = offset;
                mode_write_value[mode_write_count] = value;
                mode_write_due[mode_write_count] = 1'b0;
                mode_write_count = mode_write_count + 1;
            end
    endtask

`ifdef DFC_CUTOFF
    always @(negedge `DFC_LOCAL_CLK) begin : placed_mode_write
        integer i;
        if (`DFC_CUTOFF === 1'b1)
            for (i = 0; i < mode_write_count; i = i + 1)
                if (!mode_write_due[i] && `DFC_CUTOFF_SUBFRAME == (mode_write_subframe[i] + 9) % 10) begin
                    schedule_write(local_count + 1 + SUBFRAME_CLOCKS + mode_write_offset[i], mode_write_value[i],
                                   1'b0, $sformatf("%0d clocks from the cutoff of subframe %0d",
                                                   mode_write_offset[i], mode_write_subframe[i]));
                    mode_write_due[i] = 1'b1;
                end
    end
`endif

    // Radio loss to header
    // t_f is the first local clock on which the link scheduler's radio_ok is
    // 0. The first header whose link_start comes after t_f must have
    // valid = 0 and start at most one symbol period (8,832 clocks, or 10,240
    // when the last radio event was extended) and the event jitter after t_f.
    // If no header has started since the last relock or local reset, that
    // header can be the first symbol after it, and the bound is then its slot
    // delay and the jitter. Times at the pins are reported beside the clocks.
`ifdef DFC_RADIO_OK
    localparam integer LOSS_LIMIT = 16;
    localparam integer START_RING = 8;
    localparam integer PERIOD_NORMAL = 8832;
    localparam integer PERIOD_EXTENDED = 10240;

    integer loss_jitter;
    integer loss_shift;
    integer loss_clock = 0;
    logic loss_ok_before = 1'b0;
    logic receiver_ok_before = 1'b0;
    integer receiver_fall = -1;
    integer loss_relock_clock = 0;
    integer loss_reset_clock = -1;
    integer last_start_clock = -1;
    integer event_clock_last = -1;
    integer event_clock_before = -1;
    reg [8:0] event_key_last = 9'd0;
    reg [8:0] event_key_before = 9'd0;
    integer ring_clock [START_RING];
    real ring_time [START_RING];
    integer ring_count = 0;

    integer losses = 0;
    integer loss_fall [LOSS_LIMIT];
    integer loss_receiver [LOSS_LIMIT];
    real loss_fall_time [LOSS_LIMIT];
    real loss_last_sample [LOSS_LIMIT];
    integer loss_event [LOSS_LIMIT];
    integer loss_event_before [LOSS_LIMIT];
    reg [8:0] loss_key [LOSS_LIMIT];
    reg [8:0] loss_key_before [LOSS_LIMIT];
    logic loss_first_after_relock [LOSS_LIMIT];
    integer loss_state [LOSS_LIMIT];
    integer loss_start [LOSS_LIMIT];
    real loss_start_time [LOSS_LIMIT];
    integer loss_misses = 0;

    task automatic read_loss_settings;
        if (!$value$plusargs("loss_jitter=%d", loss_jitter))
            loss_jitter = 5;
        if (!$value$plusargs("loss_shift=%d", loss_shift))
            loss_shift = 0;
    endtask

    // state 0 waits for a link_start after t_f, 1 for its header at the pins,
    // 2 is measured, 3 came with a local reset and 4 with the end of the stream
    task automatic take_start(input integer loss, input integer clock, input real when);
        loss_start[loss] = clock;
        loss_start_time[loss] = when;
        loss_state[loss] = 1;
    endtask

    always @(posedge `DFC_LOCAL_CLK) begin : loss_probe
        integer i, first;
        loss_clock = loss_clock + 1;
        if (`DFC_LOCAL_RST === 1'b1) begin
            loss_reset_clock = loss_clock;
            loss_relock_clock = loss_clock;
        end
        if (`DFC_RECEIVER_OK === 1'b0 && receiver_ok_before && traced())
            receiver_fall = loss_clock;
        receiver_ok_before = `DFC_RECEIVER_OK === 1'b1;

        if (`DFC_SYMBOL_EVENT === 1'b1 && traced()) begin
            event_clock_before = event_clock_last;
            event_key_before = event_key_last;
            event_clock_last = loss_clock;
            event_key_last = {`DFC_BODY_EXTENDED, `DFC_BODY_SUBFRAME, `DFC_BODY_SYMBOL};
        end

        if (`DFC_RADIO_OK === 1'b1 && !loss_ok_before)
            loss_relock_clock = loss_clock;
        if (`DFC_RADIO_OK === 1'b0 && loss_ok_before && traced()) begin
            if (losses == LOSS_LIMIT)
                $fatal(1, "more than %0d radio losses", LOSS_LIMIT);
            loss_fall[losses] = loss_clock;
            loss_receiver[losses] = receiver_fall;
            loss_fall_time[losses] = $realtime;
            loss_last_sample[losses] = line_last_bit[radio_line % RING];
            loss_event[losses] = event_clock_last;
            loss_event_before[losses] = event_clock_before;
            loss_key[losses] = event_key_last;
            loss_key_before[losses] = event_key_before;
            loss_first_after_relock[losses] = last_start_clock <= loss_relock_clock;
            loss_state[losses] = 0;
            if (radio_done)
                loss_state[losses] = 4;
            else if (loss_reset_clock >= 0 && loss_clock - loss_reset_clock <= 4)
                loss_state[losses] = 3;

            // a planted shift moves t_f, which the earlier starts serve if it is negative
            first = -1;
            for (i = 0; i < START_RING && i < ring_count; i = i + 1)
                if (ring_clock[i] > loss_clock + loss_shift && (first < 0 || ring_clock[i] < ring_clock[first]))
                    first = i;
            if (loss_state[losses] == 0 && first >= 0)
                take_start(losses, ring_clock[first], ring_time[first]);
            losses = losses + 1;
        end
        loss_ok_before = `DFC_RADIO_OK === 1'b1;

        if (`DFC_LINK_START === 1'b1 && traced()) begin
            for (i = 0; i < losses; i = i + 1)
                if (loss_state[i] == 0 && loss_clock > loss_fall[i] + loss_shift)
                    take_start(i, loss_clock, $realtime);
            ring_clock[ring_count % START_RING] = loss_clock;
            ring_time[ring_count % START_RING] = $realtime;
            ring_count = ring_count + 1;
            last_start_clock = loss_clock;
        end
    end

    function automatic string event_text(input integer clock, input integer event_at, input [8:0] key);
        string text;
        if (event_at < 0)
            return "no symbol event";
        text = $sformatf("E(s) + %0d of subframe %0d symbol %0d", clock - event_at, key[7:4], key[3:0]);
        if (key[8])
            text = {text, " extended"};
        return text;
    endfunction

    // The header at the pins that belongs to a waiting link_start, from the decoder
    task automatic loss_header(input real when, input [31:0] header);
        integer i, delay, bound;
        real pins, from_sample;
        string kind;
        for (i = 0; i < losses; i = i + 1)
            if (loss_state[i] == 1 && when >= loss_start_time[i] - 0.001 &&
                when - loss_start_time[i] <= OUTPUT_DELAY_LIMIT * LOCAL_NS) begin
                loss_state[i] = 2;
                delay = loss_start[i] - loss_fall[i] - loss_shift;
                if (loss_first_after_relock[i]) begin
                    bound = (header[7] ? slot_delay_extended : slot_delay) + loss_jitter;
                    kind = "the slot delay, first header since a relock or reset";
                end else begin
                    bound = (loss_key[i][8] ? PERIOD_EXTENDED : PERIOD_NORMAL) + loss_jitter;
                    kind = loss_key[i][8] ? "one extended period" : "one normal period";
                end
                pins = (when - loss_fall_time[i]) / LOCAL_NS;
                from_sample = when - loss_last_sample[i];
                $display("loss %0d: t_f at local clock %0d, %0s, %0s, receiver radio_ok %0d clocks before, last radio sample %0.3f ns before",
                         i, loss_fall[i], event_text(loss_fall[i], loss_event[i], loss_key[i]),
                         event_text(loss_fall[i], loss_event_before[i], loss_key_before[i]),
                         loss_fall[i] - loss_receiver[i], loss_fall_time[i] - loss_last_sample[i]);
                $display("loss %0d: first header after t_f is subframe %0d symbol %0d (extended bit %0d) with valid %0d, link_start t_f + %0d clocks, at the pins t_f + %0.3f clocks and %0.3f ns (%0.3f clocks) after the last radio sample, bound %0d (%0s)",
                         i, header[23:20], header[19:16], header[7], header[15], delay, pins,
                         from_sample, from_sample / LOCAL_NS, bound, kind);
                if (header[15] !== 1'b0)
                    fail_always($sformatf("loss %0d: the first header after t_f, subframe %0d symbol %0d, has valid = 1",
                                          i, header[23:20], header[19:16]));
                if (delay > bound) begin
                    loss_misses = loss_misses + 1;
                    fail_always($sformatf("loss %0d: the first header after t_f starts %0d clocks after it, over the bound of %0d (%0s)",
                                          i, delay, bound, kind));
                end
            end
    endtask

    task automatic report_losses;
        integer i, measured;
        measured = 0;
        for (i = 0; i < losses; i = i + 1)
            if (loss_state[i] == 2)
                measured = measured + 1;
            else if (loss_state[i] == 3)
                $display("loss %0d: t_f at local clock %0d came with a local reset, not measured", i, loss_fall[i]);
            else if (loss_state[i] == 4)
                $display("loss %0d: t_f at local clock %0d came with the end of the radio stream, not measured",
                         i, loss_fall[i]);
            else
                fail_always($sformatf("loss %0d: no header at the pins after t_f at local clock %0d", i, loss_fall[i]));
        $display("loss: %0d falls of radio_ok, %0d measured, %0d over the bound", losses, measured, loss_misses);
    endtask
`else
    task automatic read_loss_settings;
    endtask

    task automatic loss_header(input real when, input [31:0] header);
    endtask

    task automatic report_losses;
    endtask
`endif

    // Interrupt
    // irq.txt from the model gives the stretches in which it knows the level
    // of irq_n, in local clocks from the start of radio line 0, the
    // IRQ_STATUS and IRQ_ENABLE reads at the end and the IRQ_STATUS writes
    // placed on a clock after a cutoff. irq_n is compared at the start of
    // every stretch and at every change, so no clock inside a stretch goes
    // unchecked, also while local_clk is stopped.
    localparam [14:0] IRQ_STATUS_ADDRESS = 15'h0004;
    localparam integer IRQ_STRETCH_LIMIT = 16384;
    localparam integer IRQ_FINAL_LIMIT = 4;
    localparam integer IRQ_PLACED_LIMIT = 8;
    logic irq_check = 1'b0;
    integer irq_stretches = 0;
    real irq_from [IRQ_STRETCH_LIMIT];
    real irq_to [IRQ_STRETCH_LIMIT];
    logic irq_level [IRQ_STRETCH_LIMIT];
    integer irq_now = -1;
    integer irq_next = 0;
    real irq_last_end = -1.0;
    integer irq_changes = 0;
    integer irq_gap_changes = 0;
    real irq_margin = 1.0e30;
    real irq_known = 0.0;
    integer irq_mismatches = 0;

    integer irq_finals = 0;
    integer irq_final_line [IRQ_FINAL_LIMIT];
    reg [14:0] irq_final_address [IRQ_FINAL_LIMIT];
    reg [31:0] irq_final_value [IRQ_FINAL_LIMIT];
    logic irq_final_done = 1'b0;

    integer irq_placed = 0;
    integer irq_placed_subframe [IRQ_PLACED_LIMIT];
    integer irq_placed_offset [IRQ_PLACED_LIMIT];
    reg [31:0] irq_placed_value [IRQ_PLACED_LIMIT];
    string irq_placed_pattern [IRQ_PLACED_LIMIT];
    reg [31:0] irq_placed_levels [IRQ_PLACED_LIMIT];
    integer irq_placed_length [IRQ_PLACED_LIMIT];
    integer irq_placed_state [IRQ_PLACED_LIMIT];
    integer irq_placed_base [IRQ_PLACED_LIMIT];
    reg [31:0] irq_force_data = 32'd0;

    integer irq_waits = 0;
    real irq_wait_margin = 1.0e30;
    reg [31:0] irq_last_read = 32'd0;

    function automatic real irq_time(input real clock);
        return radio_phase_ns + clock * LOCAL_NS;
    endfunction

    function automatic real irq_clock;
        return ($realtime - radio_phase_ns) / LOCAL_NS;
    endfunction

    task automatic read_irq_expectation;
        string path, text;
        integer handle, level, line, subframe, offset;
        real from, to;
        reg [31:0] address, value;
        string pattern;
        if (!$value$plusargs("irq=%s", path)) begin
`ifdef DFC_IRQ_WRITE
            $fatal(1, "+irq=FILE is required, the model's irq.txt");
`else
            return;
`endif
        end
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %0s", path);
        while (!$feof(handle)) begin
            if ($fgets(text, handle) == 0)
                break;
            if (first_char(text) == "#" || first_char(text) == 8'd0)
                continue;
            if ($sscanf(text, "L %f %f %d", from, to, level) == 3) begin
                if (irq_stretches == IRQ_STRETCH_LIMIT)
                    $fatal(1, "irq.txt: more than %0d stretches", IRQ_STRETCH_LIMIT);
                irq_from[irq_stretches] = from;
                irq_to[irq_stretches] = to;
                irq_level[irq_stretches] = level[0];
                irq_stretches = irq_stretches + 1;
            end else if ($sscanf(text, "F %d %h %h", line, address, value) == 3) begin
                if (irq_finals == IRQ_FINAL_LIMIT)
                    $fatal(1, "irq.txt: more than %0d reads at the end", IRQ_FINAL_LIMIT);
                irq_final_line[irq_finals] = line;
                irq_final_address[irq_finals] = address[14:0];
                irq_final_value[irq_finals] = value;
                irq_finals = irq_finals + 1;
            end else if ($sscanf(text, "P %d %d %h %s", subframe, offset, value, pattern) == 4) begin
                if (irq_placed == IRQ_PLACED_LIMIT)
                    $fatal(1, "irq.txt: more than %0d placed writes", IRQ_PLACED_LIMIT);
                irq_placed_subframe[irq_placed] = subframe;
                irq_placed_offset[irq_placed] = offset;
                irq_placed_value[irq_placed] = value;
                // Icarus has no string method on an array element, so the levels go into a vector.
                irq_placed_pattern[irq_placed] = pattern;
                irq_placed_length[irq_placed] = pattern.len();
                irq_placed_levels[irq_placed] = 32'd0;
                for (int k = 0; k < pattern.len() && k < 32; k++)
                    irq_placed_levels[irq_placed][k] = pattern[k] == "1";
                irq_placed_state[irq_placed] = 0;
                irq_placed = irq_placed + 1;
            end else begin
                $fatal(1, "irq.txt: cannot read: %0s", text);
            end
        end
        $fclose(handle);
`ifndef DFC_IRQ_WRITE
        if (irq_placed > 0)
            $fatal(1, "placed IRQ_STATUS writes need the register probes, which only the RTL build defines");
`endif
        irq_check = 1'b1;
    endtask

    task automatic irq_compare(input string when);
        if (irq_n !== irq_level[irq_now]) begin
            irq_mismatches = irq_mismatches + 1;
            fail_always($sformatf("irq_n %b %0s at local clock %0.2f of the model, which has it %b from %0.2f to %0.2f",
                                  irq_n, when, irq_clock(), irq_level[irq_now], irq_from[irq_now], irq_to[irq_now]));
        end
    endtask

    initial begin : irq_watch
        wait (started);
        while (irq_check && irq_next < irq_stretches) begin
            wait_until(irq_time(irq_from[irq_next]));
            irq_now = irq_next;
            irq_next = irq_next + 1;
            irq_compare("at the start of a stretch");
            if (irq_to[irq_now] < 0.0)
                break;
            wait_until(irq_time(irq_to[irq_now]));
            irq_known = irq_known + irq_to[irq_now] - irq_from[irq_now];
            irq_last_end = irq_to[irq_now];
            irq_now = -1;
        end
    end

    always @(irq_n) begin : irq_change
        real clock, margin;
        if (irq_check && started && irq_next > 0) begin
            irq_changes = irq_changes + 1;
            clock = irq_clock();
            if (irq_now >= 0) begin
                irq_compare("changes");
            end else begin
                irq_gap_changes = irq_gap_changes + 1;
                margin = clock - irq_last_end;
                if (irq_next < irq_stretches && irq_from[irq_next] - clock < margin)
                    margin = irq_from[irq_next] - clock;
                if (margin < irq_margin)
                    irq_margin = margin;
            end
        end
    end

    // IRQ_STATUS and IRQ_ENABLE read first of all the reads at the end of the
    // stream, on the line that the model gives
    task automatic irq_final_reads;
        reg [31:0] value;
        if (!irq_check)
            return;
        if (irq_finals == 0) begin
            fail_always("irq.txt gives no reads at the end");
            return;
        end
        if (radio_line != irq_final_line[0] || $realtime > line_time[irq_final_line[0] % RING] + 1.0)
            fail_always($sformatf("the reads of IRQ_STATUS at the end start on line %0d, not at the start of line %0d",
                                  radio_line, irq_final_line[0]));
        for (int i = 0; i < irq_finals; i++) begin
            spi_frame(1'b1, irq_final_address[i], 32'd0, 0, value);
            if (value !== irq_final_value[i])
                fail_always($sformatf("interrupt at the end: read %04h gave %08h, expected %08h",
                                      irq_final_address[i], value, irq_final_value[i]));
        end
        irq_final_done = 1'b1;
    endtask

    // Host that answers the interrupt
    // ON IRQ LOW HIGH waits for irq_n to fall, which the model puts between
    // local clocks LOW and HIGH, and the accesses that follow go out at once,
    // each right after the one before. ON C writes back the last value read.
    task automatic irq_host_access(input string text);
        string kind;
        reg [31:0] address, data, value;
        real low, high, fell;
        if ($sscanf(text, "ON %s", kind) != 1)
            $fatal(1, "spi.txt: cannot read: %0s", text);
        if (kind == "IRQ") begin
            if ($sscanf(text, "ON IRQ %f %f", low, high) != 2)
                $fatal(1, "spi.txt: cannot read: %0s", text);
            irq_waits = irq_waits + 1;
            // the reference clock only paces the time-out
            while (irq_n !== 1'b0 && irq_clock() < high + 64.0)
                @(irq_n or posedge ref_clk);
            fell = irq_clock();
            if (irq_n !== 1'b0)
                fail_always($sformatf("irq_n has not fallen by local clock %0.2f, the model has it fall from %0.2f to %0.2f",
                                      fell, low, high));
            else if (fell < low || fell > high)
                fail_always($sformatf("irq_n fell at local clock %0.2f, outside %0.2f to %0.2f of the model",
                                      fell, low, high));
            else if (fell - low < irq_wait_margin || high - fell < irq_wait_margin)
                irq_wait_margin = (fell - low < high - fell) ? fell - low : high - fell;
        end else if (kind == "R") begin
            if ($sscanf(text, "ON R %h %h", address, data) != 2)
                $fatal(1, "spi.txt: cannot read: %0s", text);
            spi_frame(1'b1, address[14:0], 32'd0, 0, value);
            irq_last_read = value;
            if (value !== data)
                fail_always($sformatf("host read after the interrupt: read %04h gave %08h, expected %08h",
                                      address[14:0], value, data));
        end else if (kind == "C") begin
            if ($sscanf(text, "ON C %h %h", address, data) != 2)
                $fatal(1, "spi.txt: cannot read: %0s", text);
            spi_frame(1'b0, address[14:0], irq_last_read, 0, value);
        end else if (kind == "W") begin
            if ($sscanf(text, "ON W %h %h", address, data) != 2)
                $fatal(1, "spi.txt: cannot read: %0s", text);
            spi_frame(1'b0, address[14:0], data, 0, value);
        end else begin
            $fatal(1, "spi.txt: unknown access: %0s", text);
        end
    endtask

`ifdef DFC_IRQ_WRITE
    // Placed IRQ_STATUS writes
    // The write strobe is forced for one clock, OFFSET clocks after the
    // cutoff clock of the named subframe, as DFC_CUTOFF shows it between the
    // edges, and irq_n is compared with the model on that clock and the
    // clocks after it. Offset 1 meets the cutoff's own events.
    always @(negedge `DFC_LOCAL_CLK) begin : irq_placed_write
        integer i, clock;
        for (i = 0; i < irq_placed; i = i + 1) begin
            if (irq_placed_state[i] == 0 && `DFC_CUTOFF === 1'b1 && `DFC_CUTOFF_SUBFRAME == irq_placed_subframe[i]) begin
                irq_placed_state[i] = 1;
                irq_placed_base[i] = local_count;
            end
            if (irq_placed_state[i] == 1) begin
                clock = local_count - irq_placed_base[i];
                if (clock == irq_placed_offset[i]) begin
                    irq_force_data = irq_placed_value[i];
                    force `DFC_IRQ_WRITE = 1'b1;
                    force `DFC_REGS_WRITE_DATA = irq_force_data;
                end else if (clock == irq_placed_offset[i] + 1) begin
                    release `DFC_IRQ_WRITE;
                    release `DFC_REGS_WRITE_DATA;
                end
                if (irq_n !== irq_placed_levels[i][clock])
                    fail_always($sformatf("placed IRQ_STATUS write of %08h at cutoff + %0d of subframe %0d: irq_n %b on clock %0d after the cutoff, expected %s on clocks 0 to %0d",
                                          irq_placed_value[i], irq_placed_offset[i], irq_placed_subframe[i], irq_n,
                                          clock, irq_placed_pattern[i], irq_placed_length[i] - 1));
                if (clock == irq_placed_length[i] - 1) begin
                    irq_placed_state[i] = 2;
                    $display("irq: placed IRQ_STATUS write of %08h at cutoff + %0d of subframe %0d, irq_n %s from the cutoff clock",
                             irq_placed_value[i], irq_placed_offset[i], irq_placed_subframe[i], irq_placed_pattern[i]);
                end
            end
        end
    end
`endif

    // +irq_cut=N ends a write of ones to IRQ_STATUS after N SCK cycles at
    // every SPI frame reset, which must clear nothing.
    task automatic irq_cut_frame;
        integer cycles;
        reg [31:0] dummy;
        if ($value$plusargs("irq_cut=%d", cycles))
            spi_frame(1'b0, IRQ_STATUS_ADDRESS, 32'h0000_00FF, cycles, dummy);
    endtask

    task automatic report_irq;
        integer i;
        if (!irq_check) begin
            $display("irq: not checked, the loopback has no register block");
            return;
        end
        if (irq_stretches == 0)
            fail_always("irq.txt gives no stretch of irq_n");
        if (irq_finals > 0 && !irq_final_done)
            fail_always("the reads of IRQ_STATUS at the end were not made");
        for (i = 0; i < irq_placed; i = i + 1)
            if (irq_placed_state[i] != 2)
                fail_always($sformatf("placed IRQ_STATUS write %0d: the cutoff of subframe %0d never came", i,
                                      irq_placed_subframe[i]));
        if (irq_now >= 0)
            irq_known = irq_known + irq_clock() - irq_from[irq_now];
        $display("irq: %0d of %0d stretches reached, irq_n known on %0.0f local clocks (%0.1f %%), %0d changes, %0d between stretches with %0.1f clocks to the nearest",
                 irq_next, irq_stretches, irq_known, 100.0 * irq_known / irq_clock(), irq_changes, irq_gap_changes,
                 irq_gap_changes > 0 ? irq_margin : 0.0);
        if (irq_waits > 0)
            $display("irq: %0d waits for irq_n to fall, %0.1f clocks from the edge of the window at the least",
                     irq_waits, irq_wait_margin);
    endtask

    // Baseband link decoder

    integer expect_handle = 0;
    integer expected_symbols = 0;
    integer decoded_symbols = 0;
    integer ignored_symbols = 0;
    integer header_errors = 0;
    integer re_errors = 0;
    integer timed_symbols [2] = '{0, 0};
    integer exact_symbols = 0;
    integer listed_symbols;
    reg [31:0] expected_header [0:2];
    reg [31:0] expected_re [0:RE_WORDS-1];
    integer expected_line;

    logic comparing = 1'b0;
    real symbol_start_time;
    integer group_index;
    integer symbol_res_wrong;
    reg [95:0] block;
    real port_min [2] = '{1.0e30, 1.0e30};
    real port_max [2] = '{-1.0e30, -1.0e30};
    real end_max [2] = '{-1.0e30, -1.0e30};
    logic last_extended = 1'b0;
    logic last_listed_radio = 1'b0;
    integer mode_gaps = 0;

    // Header to header at a change of prefix mode, the period of the new
    // symbol 0 plus any difference of the two delays, 10,240 or 8,832 clocks
    // with one delay, within the two clocks of event jitter and the port's
    // crossing.
    localparam real CHANGE_GAP_SLACK = 3.0;

    function automatic integer change_gap(input logic to_extended);
        return to_extended ? 10240 + (slot_delay_extended - slot_delay) : 8832 - (slot_delay_extended - slot_delay);
    endfunction
    real output_min = 1.0e30;
    real output_max = -1.0e30;

    function automatic logic read_expected_symbol;
        string text;
        string origin;
        integer index, value;
        read_expected_symbol = 1'b0;
        while (!read_expected_symbol && !$feof(expect_handle)) begin
            if ($fgets(text, expect_handle) == 0)
                break;
            if (first_char(text) == "#" || first_char(text) == 8'd0)
                continue;
            if ($sscanf(text, "H %h %h %h %s", expected_header[0], expected_header[1], expected_header[2],
                        origin) != 4)
                $fatal(1, "expect.txt: header line expected: %0s", text);
            if (origin == "-")
                expected_line = -1;
            else if ($sscanf(origin, "%d", expected_line) != 1)
                $fatal(1, "expect.txt: bad sample time in: %0s", text);
            for (index = 0; index < RE_WORDS; index = index + 1) begin
                if ($fgets(text, expect_handle) == 0 || $sscanf(text, "%h", value) != 1)
                    $fatal(1, "expect.txt: symbol %0d is cut short at RE %0d", expected_symbols, index);
                expected_re[index] = value;
            end
            read_expected_symbol = 1'b1;
        end
        if (read_expected_symbol)
            expected_symbols = expected_symbols + 1;
    endfunction

    task automatic start_symbol(input real when);
        integer slot, delay, mode, limit;
        real port, output_delay, gap;
        in_symbol = 1'b1;
        symbol_start_time = when;
        group_index = 0;
        symbol_res_wrong = 0;
        comparing = decoded_symbols < listed_symbols && read_expected_symbol();
        if (!comparing)
            ignored_symbols = ignored_symbols + 1;

        // pair with the link_start of the output cells
        if (comparing && starts_taken >= starts_seen) begin
            fail($sformatf("symbol %0d on the pins with no link_start before it", decoded_symbols));
        end else if (comparing) begin
            slot = starts_taken % EVENT_RING;
            starts_taken = starts_taken + 1;
            output_delay = when - start_time[slot];
            if (output_delay < output_min)
                output_min = output_delay;
            if (output_delay > output_max)
                output_max = output_delay;
            if (output_delay < 0.0 || output_delay > OUTPUT_DELAY_LIMIT * LOCAL_NS)
                fail($sformatf("symbol %0d: %0.2f ns from link_start to the pins", decoded_symbols, output_delay));
            delay = expected_header[0][7] ? slot_delay_extended : slot_delay;
            if (expected_line >= 0 && (expected_header[0][7] ? start_event_extended[slot] : start_event[slot]) < 0)
                fail($sformatf("symbol %0d: header group 0 is not %0d local clocks after a symbol event",
                               decoded_symbols, delay));
            else if (expected_line >= 0)
                exact_symbols = exact_symbols + 1;
        end

        // header to header, at most the relock gap unless a reset came between,
        // and at a change of prefix mode the period of the new symbol 0
        if (comparing && last_header >= 0.0 && !reset_since_header) begin
            gap = (when - last_header) / LOCAL_NS;
            limit = expected_header[0][7] ? gap_limit_extended : gap_limit;
            if (gap < SLOT_GROUPS - 0.5 || gap > limit + 0.5)
                fail($sformatf("symbol %0d: %0.1f local clocks from the header before", decoded_symbols, gap));
            if (expected_header[0][7] != last_extended && last_listed_radio && expected_line >= 0) begin
                mode_gaps = mode_gaps + 1;
                $display("mode change: %0.1f local clocks from the last %0s header to the first %0s one",
                         gap, last_extended ? "extended" : "normal", expected_header[0][7] ? "extended" : "normal");
                if (gap < change_gap(expected_header[0][7]) - CHANGE_GAP_SLACK ||
                    gap > change_gap(expected_header[0][7]) + CHANGE_GAP_SLACK)
                    fail($sformatf("symbol %0d: %0.1f local clocks from the header before at a change of prefix mode, not %0d",
                                   decoded_symbols, gap, change_gap(expected_header[0][7])));
            end
        end
        if (comparing) begin
            last_header = when;
            last_extended = expected_header[0][7];
            last_listed_radio = expected_line >= 0;
            reset_since_header = 1'b0;
        end

        // port latency from the radio sample behind E(s), per prefix mode
        if (comparing && expected_line >= 0) begin
            if (expected_line > radio_line || radio_line - expected_line >= RING) begin
                fail($sformatf("symbol %0d: on the pins before its radio line %0d was sent, or long after",
                               decoded_symbols, expected_line));
                return;
            end
            port = when - line_last_bit[expected_line % RING];
            mode = expected_header[0][7];
            if (port < port_min[mode])
                port_min[mode] = port;
            if (port > port_max[mode])
                port_max[mode] = port;
            timed_symbols[mode] = timed_symbols[mode] + 1;
        end
    endtask

    task automatic compare_word(input integer index, input [31:0] value);
        reg [31:0] expected;
        if (!comparing)
            return;
        if (index < 3) begin
            expected = expected_header[index];
            if (value !== expected) begin
                header_errors = header_errors + 1;
                fail($sformatf("symbol %0d header word %0d: got %08h, expected %08h (subframe %0d symbol %0d)",
                               decoded_symbols, index, value, expected, expected_header[0][23:20],
                               expected_header[0][19:16]));
            end
        end else begin
            expected = expected_re[index - 3];
            if (value !== expected) begin
                re_errors = re_errors + 1;
                symbol_res_wrong = symbol_res_wrong + 1;
                if (symbol_res_wrong <= 3)
                    fail($sformatf("symbol %0d (subframe %0d symbol %0d) RE %0d: got %08h, expected %08h",
                                   decoded_symbols, expected_header[0][23:20], expected_header[0][19:16],
                                   index - 3, value, expected));
            end
        end
    endtask

    task automatic end_symbol(input real when);
        real finish;
        integer bound;
        if (comparing) begin
            if (symbol_res_wrong > 3)
                fail($sformatf("symbol %0d: %0d REs wrong in all", decoded_symbols, symbol_res_wrong));
            if (expected_line >= 0) begin
                finish = when - line_last_bit[expected_line % RING];
                bound = expected_header[0][7] ? latency_bound_extended : latency_bound;
                if (finish > end_max[expected_header[0][7]])
                    end_max[expected_header[0][7]] = finish;
                if (finish > bound * LOCAL_NS)
                    fail($sformatf("symbol %0d: last RE group ends %0.1f ns after its last input sample, over %0.1f ns",
                                   decoded_symbols, finish, bound * LOCAL_NS));
            end
            decoded_symbols = decoded_symbols + 1;
        end else begin
            ignored_ends = ignored_ends + 1;
        end
        in_symbol = 1'b0;
        comparing = 1'b0;
    endtask

    task automatic take_group(input real when, input [11:0] data, input [3:0] frame);
        if (random_init && !after(power_up_known)) begin
            unknown_groups = unknown_groups + 1;
            last_unknown_group = when;
            return;
        end
        if ((^{data, frame}) === 1'bx && !after(known_from)) begin
            unknown_groups = unknown_groups + 1;
            last_unknown_group = when;
            return;
        end
        if ((^{data, frame}) === 1'bx)
            fail($sformatf("unknown level on the baseband lanes: data %b frame %b", data, frame));
        if (!in_symbol) begin
            if (frame == 4'b1111)
                start_symbol(when);
            else if (frame != 4'b0000 || data != 12'd0)
                fail($sformatf("baseband lanes not idle between symbols: data %03h frame %b", data, frame));
        end
        if (in_symbol) begin
            if (frame != ((group_index < HEADER_GROUPS) ? 4'b1111 : 4'b0000))
                fail($sformatf("frame lane %b at group %0d of symbol %0d", frame, group_index, decoded_symbols));
            block = {block[83:0], data};
            if (group_index % 8 == 7) begin
                compare_word(3 * (group_index / 8), block[95:64]);
                compare_word(3 * (group_index / 8) + 1, block[63:32]);
                compare_word(3 * (group_index / 8) + 2, block[31:0]);
                if (group_index == 7)
                    loss_header(symbol_start_time, block[95:64]);
                if (group_index == 7 && !comparing)
                    ignored_header = block[95:64];
`ifdef DFC_TRACE
                if (trace != 0 && group_index == 7)
                    $fdisplay(trace, "H %0.3f %08h %0d %0d", symbol_start_time, block[95:64], decoded_symbols,
                              comparing);
`endif
            end
            group_index = group_index + 1;
            if (group_index == SLOT_GROUPS)
                end_symbol(when + LOCAL_NS);
        end
    endtask

    initial begin : decoder
        real edge_time, bit_ns;
        reg [11:0] data;
        reg [3:0] frame;
        integer b;
        bit_ns = LOCAL_NS / 4.0;
        wait (started);
        forever begin
            @(posedge bb_clk);
            edge_time = $realtime;
            #(bit_ns / 2.0);
            for (b = 0; b < 4; b = b + 1) begin
                data[11 - b] = bb_data[0];
                data[7 - b] = bb_data[1];
                data[3 - b] = bb_data[2];
                frame[3 - b] = bb_frame;
                if (b < 3)
                    #(bit_ns);
            end
            take_group(edge_time, data, frame);
        end
    end

    // Unknown levels

    // one error for each stretch of unknown levels
    logic outputs_unknown = 1'b0;
    logic miso_unknown = 1'b0;

    always @(bb_clk or bb_data or bb_frame or irq_n or spi_miso or spi_cs_n) begin : unknown_monitor
        #0.001;
        if (after(known_from) && (^{bb_clk, bb_data, bb_frame, irq_n}) === 1'bx) begin
            if (!outputs_unknown)
                fail($sformatf("unknown output: bb_clk %b bb_data %b bb_frame %b irq_n %b", bb_clk, bb_data,
                               bb_frame, irq_n));
            outputs_unknown = 1'b1;
        end else begin
            outputs_unknown = 1'b0;
        end
        if (after(miso_known_from) && !spi_cs_n && spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
            if (!miso_unknown)
                fail($sformatf("spi_miso is %b while spi_cs_n is low", spi_miso));
            miso_unknown = 1'b1;
        end else begin
            miso_unknown = 1'b0;
        end
    end

    // Run

    initial begin : main
        real finish_by;
        if (!$value$plusargs("vectors=%s", vectors))
            $fatal(1, "+vectors=DIR is required");
        if (!$value$plusargs("symbols=%d", listed_symbols))
            $fatal(1, "+symbols=N is required");
        radio_path = {vectors, "/radio.txt"};
        spi_path = {vectors, "/spi.txt"};
        if (!$value$plusargs("expect=%s", expect_path))
            expect_path = {vectors, "/expect.txt"};
        expect_handle = $fopen(expect_path, "r");
        if (expect_handle == 0)
            $fatal(1, "cannot open %0s", expect_path);
        status_check = $value$plusargs("commits_accepted=%d", expected_accepted);
        if (status_check && !($value$plusargs("commits_refused=%d", expected_refused) &&
                              $value$plusargs("framing_errors=%d", expected_framing) &&
                              $value$plusargs("radio_losses=%d", expected_losses) &&
                              $value$plusargs("late_schedules=%d", expected_late) &&
                              $value$plusargs("radio_lines=%d", radio_lines)))
            $fatal(1, {"+commits_accepted needs +commits_refused, +framing_errors, +radio_losses, ",
                       "+late_schedules and +radio_lines"});
        if (!$value$plusargs("report_limit=%d", report_limit))
            report_limit = 12;
        if (!$value$plusargs("slot_delay=%d", slot_delay))
            slot_delay = 10944;
        if (!$value$plusargs("latency_bound=%d", latency_bound))
            latency_bound = 17534;
        if (!$value$plusargs("slot_delay_extended=%d", slot_delay_extended))
            slot_delay_extended = 10944;
        if (!$value$plusargs("latency_bound_extended=%d", latency_bound_extended))
            latency_bound_extended = 20477;
        if (!$value$plusargs("gap_limit=%d", gap_limit))
            gap_limit = 15244;
        if (!$value$plusargs("gap_limit_extended=%d", gap_limit_extended))
            gap_limit_extended = 16652;
        if (!$value$plusargs("radio_phase_ns=%f", radio_phase_ns))
            radio_phase_ns = 1.7;
        if (!$value$plusargs("reset_release_ns=%f", reset_release_ns))
            reset_release_ns = 1000.0;
        if (reset_release_ns <= POWER_ON_NS)
            $fatal(1, "reset_n must be released after %0.1f ns", POWER_ON_NS);
        if (!$value$plusargs("reset_width_ns=%f", reset_width_ns))
            reset_width_ns = 500.0;
        if (!$value$plusargs("ref_stop_ns=%f", ref_stop_ns))
            ref_stop_ns = 2000.0;
        if (!$value$plusargs("lock_loss_ns=%f", lock_loss_ns))
            lock_loss_ns = 0.0;
        if (!$value$plusargs("first_access_ns=%f", first_access_ns))
            first_access_ns = 0.0;
        if (!$value$plusargs("first_cycle=%d", first_cycle))
            first_cycle = 1;
        if (!$value$plusargs("spi_period_ns=%f", spi_period_ns))
            spi_period_ns = 40.0;
        if (spi_period_ns < 40.0)
            $fatal(1, "SPI clock above 25 MHz");
        if (!$value$plusargs("spi_lead_ns=%f", spi_lead_ns))
            spi_lead_ns = 20.0;
        if (!$value$plusargs("spi_hold_ns=%f", spi_hold_ns))
            spi_hold_ns = 20.0;
        if (!$value$plusargs("spi_idle_ns=%f", spi_idle_ns))
            spi_idle_ns = 40.0;
        if (!$value$plusargs("drain_us=%f", drain_ns))
            drain_ns = 200.0;
        drain_ns = drain_ns * 1000.0;
        if (spi_lead_ns < 20.0 || spi_lead_ns < spi_period_ns / 2.0 || spi_hold_ns < 20.0 ||
            spi_hold_ns < spi_period_ns / 2.0 || spi_idle_ns < 40.0)
            $fatal(1, "SPI timing below t_CSS, t_CSH or t_CSW of Interface");

`ifdef DFC_TRACE
        open_trace();
        if ($value$plusargs("hold_subframe=%d", hold_subframe) && !($value$plusargs("hold_dmrs=%d", hold_dmrs)
            && $value$plusargs("hold_offset=%d", hold_offset)
            && (hold_dmrs == 2 || hold_dmrs == 3 || hold_dmrs == 8 || hold_dmrs == 10)))
            $fatal(1, "+hold_subframe needs +hold_dmrs of 3 or 10 (2 or 8 in extended CP) and +hold_offset");
        read_placements();
`endif
        read_mode_writes();
        read_bank_settings();
        read_loss_settings();
        read_placed_reads();
        read_stop_settings();
        read_irq_expectation();
        first_write_control = $test$plusargs("first_write_control");
        random_init = $test$plusargs("random_init");
        started = 1'b1;
        fork
            // reset_n falls after time zero so that the asynchronous resets of
            // the design see an edge in a four-state simulator.
            begin
                #(POWER_ON_NS);
                reset_n = 1'b0;
                #(reset_release_ns - POWER_ON_NS);
                reset_n = 1'b1;
                known_from = $realtime + KNOWN_AFTER_NS;
                power_up_known = known_from;
                miso_known_from = $realtime + T_CSS_NS;
            end
            radio_stream();
            spi_program();
        join_none

        wait (radio_done);
        finish_by = $realtime + drain_ns;
        if ((stop_reset || stop_read_count > 0) && finish_by < $realtime + STOP_LIMIT_NS + RESTART_LIMIT_NS)
            finish_by = $realtime + STOP_LIMIT_NS + RESTART_LIMIT_NS;
        while ($realtime < finish_by && !(spi_done && decoded_symbols >= listed_symbols))
            #(1000.0);
`ifdef DFC_TRACE
        if (hold_subframe >= 0 && !hold_done)
            fail_always("transfer hold: user 4 of the held round was never let go");
        for (int i = 0; i < placed_count; i = i + 1)
            if (placed_state[i] != 3)
                fail_always($sformatf("placed loop reset %0d: its anchor never came", i));
`endif
        report();
`ifdef DFC_TRACE
        close_trace();
`endif
        if (errors != 0)
            $fatal(1, "FAIL dfc_top_tb: %0d errors", errors);
        $finish;
    end

    task automatic report;
        if (lock_loss_ns > 0.0)
            check_lock_loss();
        report_bank_use();
        report_losses();
        report_irq();
        if (!spi_done)
            fail_always($sformatf("SPI program stopped after %0d accesses", spi_accesses));
        if (decoded_symbols < listed_symbols)
            fail_always($sformatf("%0d of %0d listed symbols never appeared on the link", listed_symbols - decoded_symbols,
                           listed_symbols));
        else if (read_expected_symbol())
            fail_always($sformatf("expect.txt lists more than %0d symbols", listed_symbols));
        for (int mode = 0; mode < 2; mode++)
            if (timed_symbols[mode] > 0 && port_max[mode] - port_min[mode] > 2.0 * LOCAL_NS)
                fail_always($sformatf("port latency moves by %0.2f ns in %0s CP, more than two local clocks",
                                      port_max[mode] - port_min[mode], mode ? "extended" : "normal"));

        $display("symbols: %0d of %0d compared, %0d after the list ignored", decoded_symbols, listed_symbols,
                 ignored_symbols);
        $display("errors: %0d header words, %0d REs, %0d in all", header_errors, re_errors, errors);
        if (timed_symbols[0] > 0)
            $display("port latency over %0d radio symbols: %0.3f to %0.3f ns (%0.3f to %0.3f local clocks), last RE by %0.3f ns of %0.3f",
                     timed_symbols[0], port_min[0], port_max[0], port_min[0] / LOCAL_NS, port_max[0] / LOCAL_NS,
                     end_max[0], latency_bound * LOCAL_NS);
        if (timed_symbols[1] > 0)
            $display("port latency over %0d extended radio symbols: %0.3f to %0.3f ns (%0.3f to %0.3f local clocks), last RE by %0.3f ns of %0.3f",
                     timed_symbols[1], port_min[1], port_max[1], port_min[1] / LOCAL_NS, port_max[1] / LOCAL_NS,
                     end_max[1], latency_bound_extended * LOCAL_NS);
        if (mode_gaps > 0)
            $display("mode change: %0d header gaps at a change of prefix mode", mode_gaps);
        $display("internal latency: %0d of %0d compared symbols with header group 0 at E(s) + %0d or %0d in extended CP, %0d symbol events, %0d link starts",
                 exact_symbols, decoded_symbols, slot_delay, slot_delay_extended, events_seen, starts_seen);
        if (starts_taken > 0)
            $display("link_start to pins: %0.3f to %0.3f ns", output_min, output_max);
        if (unknown_groups > 0)
            $display("unknown levels: %0d baseband groups outside the window, the last at %0.3f us",
                     unknown_groups, last_unknown_group / 1000.0);
        else
            $display("unknown levels: none outside the window");
        if (errors == 0)
            $display("PASS dfc_top_tb");
        else
            $display("FAIL dfc_top_tb: %0d errors", errors);
    endtask
endmodule
