// Simulation model of the ECP5 EHXPLLL
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",

    // Model only. Silicon takes milliseconds to lock, which no testbench
    // wants to wait for.
    parameter real LOCK_TIME_NS = 4000.0,
    parameter integer STOP_PERIODS = 4
) (
    input CLKI,
    input CLKFB,
    input PHASESEL1,
    input PHASESEL0,
    input PHASEDIR,
    input PHASESTEP,
    input PHASELOADREG,
    input STDBY,
    input PLLWAKESYNC,
    input RST,
    input ENCLKOP,
    input ENCLKOS,
    input ENCLKOS2,
    input ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
    timeunit 1ns;
    timeprecision 1ps;


    function integer divider_of(input integer index);
        case (index)
            0: divider_of = CLKOP_DIV;
            1: divider_of = CLKOS_DIV;
            2: divider_of = CLKOS2_DIV;
            default: divider_of = CLKOS3_DIV;
        endcase
    endfunction

    function integer eighths_of(input integer index);
        case (index)
            0: eighths_of = 8 * CLKOP_CPHASE + CLKOP_FPHASE;
            1: eighths_of = 8 * CLKOS_CPHASE + CLKOS_FPHASE;
            2: eighths_of = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
            default: eighths_of = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
        endcase
    endfunction

    function integer feedback_index(input integer unused);
        if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
            feedback_index = 1;
        else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
            feedback_index = 2;
        else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
            feedback_index = 3;
        else
            feedback_index = 0;
    endfunction

    function integer gcd(input integer a, input integer b);
        integer x, y, t;
        begin
            x = a;
            y = b;
            while (y != 0) begin
                t = x % y;
                x = y;
                y = t;
            end
            gcd = x;
        end
    endfunction

    localparam integer FEEDBACK = feedback_index(0);
    localparam integer FEEDBACK_DIV = divider_of(FEEDBACK);
    localparam integer VCO_PER_PFD = CLKFB_DIV * FEEDBACK_DIV;

    initial begin
        if (!(FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "CLKOS2" ||
              FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OP" || FEEDBK_PATH == "INT_OS" ||
              FEEDBK_PATH == "INT_OS2" || FEEDBK_PATH == "INT_OS3"))
            $fatal(1, "EHXPLLL model: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    end

    // Input period and acquisition
    real last_edge_time = 0.0;
    real input_period = 0.0;
    real run_start_time = 0.0;
    reg seen_edge = 1'b0;
    reg running = 1'b0;
    reg locked = 1'b0;
    reg input_missing = 1'b0;
    integer input_edges = 0;
    integer generation = 0;
    real now;
    real period;

    wire held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    always @(posedge CLKI or posedge held) begin
        now = $realtime;
        if (held) begin
            seen_edge = 1'b0;
            running = 1'b0;
            locked = 1'b0;
        end else begin
            if (seen_edge) begin
                period = now - last_edge_time;
                if (running && (period > 1.05 * input_period || period < 0.95 * input_period))
                    running = 1'b0;
                if (!running) begin
                    // Start again from this edge, which becomes reference zero.
                    running = 1'b1;
                    locked = 1'b0;
                    run_start_time = now;
                    input_edges = 0;
                    generation = generation + 1;
                end else begin
                    input_edges = input_edges + 1;
                end
                input_period = period;
                if (now - run_start_time >= LOCK_TIME_NS)
                    locked = 1'b1;
            end
            seen_edge = 1'b1;
            last_edge_time = now;
        end
    end

    // Clock-loss watchdog
    always begin
        if (running && input_period > 0.0) begin
            #(input_period);
            input_missing = ($realtime - last_edge_time) > STOP_PERIODS * input_period;
        end else begin
            #(10.0);
            input_missing = 1'b0;
        end
    end

    // Lock loss on demand
    // A testbench calls drop_lock hierarchically to hold LOCK low for a given
    // time while CLKI stays. The outputs run on at their nominal frequency,
    // which silicon does not promise while it is unlocked.
    reg lock_dropped = 1'b0;

    task drop_lock(input real length_ns);
        lock_dropped = 1'b1;
        #(length_ns);
        lock_dropped = 1'b0;
    endtask

    // LOCK moves 100 ps after the CLKI edge that decides it, so that it never
    // lands on an output edge and every simulator samples it alike.
    wire active = running && !input_missing && !held;
    assign #0.1 LOCK = locked && active && !lock_dropped;
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;

    // Output dividers
    //
    // The feedback is taken as ideal. The feedback output sits on CLKI and every
    // other output is offset from it by its (CPHASE + FPHASE/8) VCO periods less
    // those of the feedback output. CLKFB, dynamic phase steps and ENCLK* are ignored.
    reg [3:0] clock_out = 4'b0;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : divider
            localparam integer DIV = divider_of(index);
            localparam integer COMMON = gcd(VCO_PER_PFD, DIV);
            localparam integer CYCLES = VCO_PER_PFD / COMMON;
            localparam integer FRAME_INPUTS = CLKI_DIV * (DIV / COMMON);
            localparam integer EDGES = 2 * CYCLES;
            localparam integer SKEW_EIGHTHS = eighths_of(index) - eighths_of(FEEDBACK);
            localparam integer OFFSET_EIGHTHS = ((SKEW_EIGHTHS % (8 * DIV)) + 8 * DIV) % (8 * DIV);

            integer edge_number = 0;
            integer edge_in_frame;
            integer frame;
            integer my_generation = 0;
            real frame_period;
            real frame_start;
            real target;

            // A wire can start at a random value before its assignment first
            // runs, so the loop also waits for a measured input period, without
            // which it would spin at time zero.
            always begin
                wait (active && input_period > 0.0);
                if (my_generation != generation) begin
                    my_generation = generation;
                    edge_number = 0;
                end
                frame = edge_number / EDGES;
                edge_in_frame = edge_number % EDGES;
                frame_period = FRAME_INPUTS * input_period;
                frame_start = last_edge_time + (frame * FRAME_INPUTS - input_edges) * input_period;
                target = frame_start + (OFFSET_EIGHTHS / 8.0) * (input_period * CLKI_DIV / VCO_PER_PFD)
                         + edge_in_frame * frame_period / EDGES;
                if (target > $realtime)
                    #(target - $realtime);
                if (active && my_generation == generation) begin
                    clock_out[index] = (edge_in_frame % 2) == 0;
                    edge_number = edge_number + 1;
                end else begin
                    clock_out[index] = 1'b0;
                end
            end
        end
    endgenerate

    assign CLKOP = clock_out[0] && CLKOP_ENABLE == "ENABLED";
    assign CLKOS = clock_out[1] && CLKOS_ENABLE == "ENABLED";
    assign CLKOS2 = clock_out[2] && CLKOS2_ENABLE == "ENABLED";
    assign CLKOS3 = clock_out[3] && CLKOS3_ENABLE == "ENABLED";
    assign CLKINTFB = clock_out[FEEDBACK];

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
