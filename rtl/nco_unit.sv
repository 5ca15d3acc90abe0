// Phase-ramp NCO and derotator for the two paths of one unit.
//
// At body sample 0 each path loads its schedule entry, and from then on it
// steps a second-order phase accumulator once per sample. The 48-bit adds are
// split into 24-bit halves on the second and third clock after the sample,
// which only works because samples are at least four clocks apart. Each sample
// then goes through the shared derotator four times, once per stream.
module nco_unit #(
    parameter int UNIT = 0,
    parameter SINE_TABLE = "rtl/gen/nco_sine.hex"
) (
    input  logic               local_clk,
    input  logic               rst,

    input  logic               smp_valid,
    input  logic [63:0]        smp_data,
    input  logic [10:0]        smp_index,
    input  logic [3:0]         smp_symbol,
    input  logic [3:0]         smp_subframe,
    input  logic [1:0]         smp_tag_slot,
    input  logic               smp_tag_stale,

    input  logic               sched_we,
    input  logic [2:0]         sched_path,
    input  logic [3:0]         sched_symbol,
    input  logic [87:0]        sched_data,

    output logic               st_valid,
    output logic [1:0]         st_stream,
    output logic [10:0]        st_index,
    output logic signed [17:0] st_re,
    output logic signed [17:0] st_im,
    output logic [10:0]        st_tag,

    output logic [1:0][39:0]   path_freq
);

    // sample capture
    logic valid_1, valid_2, valid_3, load_1;
    logic [63:0] sample_1;
    logic [10:0] index_1;
    logic [10:0] tag;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            load_1 <= 1'b0;
            tag <= '0;
        end else begin
            valid_1 <= smp_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            load_1 <= smp_valid && smp_index == 11'd0;
            if (smp_valid && smp_index == 11'd0)
                tag <= {smp_tag_stale, smp_tag_slot, smp_subframe, smp_symbol};
        end
        if (smp_valid) begin
            sample_1 <= smp_data;
            index_1 <= smp_index;
        end
    end

    // phase accumulators, one per path
    logic [11:0] doppler_top [2];

    for (genvar p = 0; p < 2; p++) begin : path
        localparam int PATH = 2 * UNIT + p;

        if (PATH == 5) begin : uncorrected
            assign doppler_top[p] = 12'd0;
            assign path_freq[p] = '0;
        end else begin : corrected
            // The table is in LUT RAM because a block RAM port writes at most
            // 36 bits per clock and this port writes a whole entry at once.
            (* ram_style = "distributed" *)
            logic [87:0] schedule [0:15];
            logic [87:0] entry;

            // A write on the clock of body sample 0 lands after the read, and
            // counts only from the next use of that entry.
            always_ff @(posedge local_clk) begin
                if (sched_we && !rst && sched_path == 3'(PATH))
                    schedule[sched_symbol] <= sched_data;
                if (smp_valid && smp_index == 11'd0)
                    entry <= schedule[smp_symbol];
            end

            logic [47:0] doppler, frequency;
            logic [15:0] rate;
            logic doppler_carry, frequency_carry;
            logic [47:0] rate_wide;

            assign rate_wide = {{32{rate[15]}}, rate};

            // load, then low halves, then high halves
            always_ff @(posedge local_clk) begin
                if (rst) begin
                    doppler <= '0;
                    frequency <= '0;
                    rate <= '0;
                    doppler_carry <= 1'b0;
                    frequency_carry <= 1'b0;
                end else if (load_1) begin
                    doppler <= {entry[31:0], 16'h0000};
                    frequency <= {{8{entry[71]}}, entry[71:32]};
                    rate <= entry[87:72];
                end else if (valid_2) begin
                    {doppler_carry, doppler[23:0]} <= {1'b0, doppler[23:0]} + {1'b0, frequency[23:0]};
                    {frequency_carry, frequency[23:0]} <= {1'b0, frequency[23:0]} + {1'b0, rate_wide[23:0]};
                end else if (valid_3) begin
                    doppler[47:24] <= doppler[47:24] + frequency[47:24] + 24'(doppler_carry);
                    frequency[47:24] <= frequency[47:24] + rate_wide[47:24] + 24'(frequency_carry);
                end
            end

            assign doppler_top[p] = doppler[47:36];
            assign path_freq[p] = entry[71:32];
        end
    end

    // per-sample burst of four streams
    logic [11:0] burst_phase [2];
    logic [63:0] burst_sample;
    logic [10:0] burst_index, burst_tag;
    logic burst_active;
    logic [1:0] burst_stream;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            burst_active <= 1'b0;
            burst_stream <= 2'd0;
        end else if (valid_2) begin
            burst_active <= 1'b1;
            burst_stream <= 2'd0;
        end else if (burst_active) begin
            burst_active <= burst_stream != 2'd3;
            burst_stream <= burst_stream + 2'd1;
        end
        if (valid_2) begin
            burst_phase[0] <= doppler_top[0] + {1'b0, index_1};
            burst_phase[1] <= doppler_top[1] + {1'b0, index_1};
            burst_sample <= sample_1;
            burst_index <= index_1;
            burst_tag <= tag;
        end
    end

    // derotator input
    logic [11:0] phase;
    logic signed [15:0] x_re, x_im;

    assign phase = burst_phase[burst_stream[1]];
    assign x_re = burst_stream[0] ? burst_sample[31:16] : burst_sample[63:48];
    assign x_im = burst_stream[0] ? burst_sample[15:0] : burst_sample[47:32];

    nco_derotator #(
        .SINE_TABLE(SINE_TABLE),
        .INFO_WIDTH(24)
    ) derotator (
        .clk(local_clk),
        .rst(rst),
        .in_valid(burst_active),
        .in_phase(phase),
        .in_re(x_re),
        .in_im(x_im),
        .in_info({burst_stream, burst_index, burst_tag}),
        .out_valid(st_valid),
        .out_re(st_re),
        .out_im(st_im),
        .out_info({st_stream, st_index, st_tag})
    );

endmodule
