// Edge table of the unit's two paths, built once per symbol during its body.
//
// On the capture clock we take the symbol's allocation, the F of every
// tracked path and UNTRACKED_OFFSET. A scan over the 100 PRBs then finds the
// owner and run of the PRB beyond each edge, and three more clocks turn runs
// and offsets into the four table entries. The builder has over 8,000 clocks
// a symbol, so every step of it is registered.
module cleanup_edges #(
    parameter int UNIT = 0
) (
    input  logic                                 clk,
    input  logic                                 rst,

    input  logic                                 capture,
    input  logic [4:0]                           alloc_tracked,
    input  logic [4:0][6:0]                      alloc_first_prb,
    input  logic [4:0][6:0]                      alloc_prb_count,
    input  logic [4:0][39:0]                     path_freq,
    input  logic [15:0]                          untracked_offset,

    output cleanup_pkg::cleanup_edge_t [3:0]     edge_table
);

    import cleanup_pkg::*;

    localparam int OFFSET_LIMIT = 1280;

    // symbol record
    logic [4:0] tracked;
    logic [4:0][6:0] first, count;
    logic [7:0] limit [5];
    logic signed [15:0] frequency [5];
    logic signed [15:0] untracked, untracked_frequency;

    always_ff @(posedge clk)
        if (capture) begin
            tracked <= alloc_tracked;
            first <= alloc_first_prb;
            count <= alloc_prb_count;
            untracked <= untracked_offset;
            // (F + 2^24) >> 25 taken as ((F >> 24) + 1) >> 1, with a shift in
            // place of a part-select, which Icarus refuses under a loop index
            for (int p = 0; p < 5; p++) begin
                limit[p] <= {1'b0, alloc_first_prb[p]} + {1'b0, alloc_prb_count[p]};
                frequency[p] <= 16'((($signed(path_freq[p]) >>> 24) + 40'sd1) >>> 1);
            end
        end

    // Untracked frequency, with 17,896 U written as shifts so that no
    // multiplier is spent on a once-per-symbol constant product.
    logic signed [31:0] untracked_wide, scaled_high, scaled_low;

    assign untracked_wide = 32'(untracked);

    always_ff @(posedge clk) begin
        scaled_high <= (untracked_wide <<< 14) + (untracked_wide <<< 10) + (untracked_wide <<< 8)
                       + (untracked_wide <<< 7);
        scaled_low <= (untracked_wide <<< 6) + (untracked_wide <<< 5) + (untracked_wide <<< 3) + 32'sd32768;
        untracked_frequency <= 16'((scaled_high + scaled_low) >>> 16);
    end

    // PRB scan, one PRB a clock through three steps: the per-user range
    // tests, the owner and the run count
    logic scanning, range_valid, owner_valid, scan_valid;
    logic [6:0] prb, range_prb, owner_prb, scan_prb, scan_run;
    logic [4:0] in_range;
    logic [2:0] owner, owner_now, scan_owner;

    always_comb begin
        owner_now = 3'd5;
        for (int u = 4; u >= 0; u--)
            if (in_range[u])
                owner_now = 3'(u);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            scanning <= 1'b0;
            range_valid <= 1'b0;
            owner_valid <= 1'b0;
            scan_valid <= 1'b0;
        end else begin
            if (capture)
                scanning <= 1'b1;
            else if (prb == 7'd99)
                scanning <= 1'b0;
            range_valid <= scanning;
            owner_valid <= range_valid;
            scan_valid <= owner_valid;
        end
        if (capture)
            prb <= 7'd0;
        else if (scanning)
            prb <= prb + 7'd1;

        for (int u = 0; u < 5; u++)
            in_range[u] <= tracked[u] && count[u] != 7'd0 && prb >= first[u] && {1'b0, prb} < limit[u];
        range_prb <= prb;

        owner <= owner_now;
        owner_prb <= range_prb;

        if (owner_valid) begin
            scan_prb <= owner_prb;
            scan_owner <= owner;
            scan_run <= (owner_prb == 7'd0 || owner != scan_owner) ? 7'd1 : scan_run + 7'd1;
        end
    end

    // finishing steps after the scan
    logic [3:0] finish;

    always_ff @(posedge clk)
        if (rst)
            finish <= '0;
        else
            finish <= {finish[2:0], scan_valid && !owner_valid};

    cleanup_edge_t built [4];

    for (genvar e = 0; e < 4; e++) begin : side
        localparam int USER = 2 * UNIT + e / 2;
        localparam bit UPPER = e % 2 == 1;

        if (USER > 4) begin : absent
            assign built[e] = '0;
        end else begin : present
            // Allocation end and PRBs in use, registered on every clock. They
            // settle two clocks after the capture, long before the scan ends.
            logic [7:0] end_prb;
            logic [6:0] top, used;
            logic exists;

            assign end_prb = limit[USER];

            always_ff @(posedge clk) begin
                top <= end_prb > 8'd100 ? 7'd100 : end_prb[6:0];
                used <= top > first[USER] ? top - first[USER] : 7'd0;
                if (UPPER)
                    exists <= tracked[USER] && count[USER] != 7'd0 && end_prb <= 8'd99;
                else
                    exists <= tracked[USER] && count[USER] != 7'd0 && first[USER] != 7'd0 && first[USER] <= 7'd100;
            end

            // neighbour and run
            logic [2:0] neighbour;
            logic [6:0] run;
            logic open;

            always_ff @(posedge clk) begin
                if (capture)
                    open <= 1'b0;
                if (scan_valid) begin
                    if (UPPER) begin
                        if ({1'b0, scan_prb} == end_prb) begin
                            neighbour <= scan_owner;
                            run <= 7'd1;
                            open <= 1'b1;
                        end else if (open) begin
                            if (scan_owner == neighbour)
                                run <= run + 7'd1;
                            else
                                open <= 1'b0;
                        end
                    end else if ({1'b0, scan_prb} + 8'd1 == {1'b0, first[USER]}) begin
                        neighbour <= scan_owner;
                        run <= scan_run;
                    end
                end
            end

            // offset, class and geometry
            logic signed [15:0] neighbour_frequency;
            logic signed [16:0] relative;
            logic signed [11:0] offset;
            logic [4:0] run_class;
            logic [7:0] width;
            logic [10:0] boundary;
            logic [6:0] span;
            logic signed [3:0] level;
            logic [8:0] fraction;
            logic [11:0] core_base;
            logic [10:0] tap_low, tap_high;

            assign neighbour_frequency = neighbour == 3'd5 ? untracked_frequency : frequency[neighbour];

            always_ff @(posedge clk) begin
                if (finish[0]) begin
                    relative <= UPPER ? 17'(neighbour_frequency) - 17'(frequency[USER])
                                      : 17'(frequency[USER]) - 17'(neighbour_frequency);
                    run_class <= run >= 7'd17 ? 5'd16 : 5'(run - 7'd1);
                    width <= run >= 7'd16 ? 8'd192 : (8'(run) <<< 3) + (8'(run) <<< 2);
                    boundary <= UPPER ? (11'(top) <<< 3) + (11'(top) <<< 2) - 11'd1
                                      : (11'(first[USER]) <<< 3) + (11'(first[USER]) <<< 2);
                    span <= used >= 7'd8 ? 7'd96 : (used <<< 3) + (used <<< 2);
                end
                if (finish[1]) begin
                    if (relative > 17'sd1280)
                        offset <= 12'(OFFSET_LIMIT);
                    else if (relative < -17'sd1280)
                        offset <= 12'(-OFFSET_LIMIT);
                    else
                        offset <= 12'(relative);
                    tap_low <= UPPER ? boundary + 11'd1 : boundary - 11'(width);
                    tap_high <= UPPER ? boundary + 11'(width) : boundary - 11'd1;
                end
                if (finish[2]) begin
                    level <= offset == 12'(OFFSET_LIMIT) ? 4'sd4 : 4'(offset >>> 8);
                    fraction <= offset == 12'(OFFSET_LIMIT) ? 9'd256 : {1'b0, offset[7:0]};
                end
            end

            assign core_base = 12'((({7'd0, run_class} <<< 3) + ({7'd0, run_class} <<< 1) + {7'd0, run_class}
                                    + {{8{level[3]}}, level} + 12'd5) <<< 4);

            assign built[e] = {exists, boundary, tap_low, tap_high, width, span, core_base, fraction};
        end
    end

    // table write
    always_ff @(posedge clk)
        if (rst)
            edge_table <= '0;
        else if (finish[3])
            for (int e = 0; e < 4; e++)
                edge_table[e] <= built[e];

endmodule
