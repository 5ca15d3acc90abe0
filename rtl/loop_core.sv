// Loop engine datapath, which updates the five users one after the other at each DMRS symbol.
//
// Each user's state is read from block RAM, propagated over the 0.5 ms
// interval (or the interval across a change of prefix mode), measured when
// its mailbox allows it, filtered and written back, and its seven or six
// schedule entries go into the schedule buffer before the buffer is handed to
// the local side. All products go through one digit-serial multiplier, the
// discriminator through one serial divider and both angles (the timing slope
// and the pair) through one CORDIC, so the engine stays small and no step is
// long.
module loop_core (
    input  logic               clk,
    input  logic               rst,

    input  logic               start,
    input  logic               clear,
    output logic               busy,

    output logic [2:0]         user,
    input  logic [3:0]         round_symbol,
    input  logic               round_stale,
    input  logic               round_extended,
    input  logic               round_next_extended,
    input  logic               user_ok,
    input  logic               user_tracked,
    input  logic               user_new,
    input  logic [6:0]         user_first_prb,
    input  logic [6:0]         user_prb_count,
    input  logic signed [55:0] user_numerator,
    input  logic signed [57:0] user_denominator,
    input  logic signed [57:0] user_timing,
    input  logic signed [43:0] user_slope_real,
    input  logic signed [43:0] user_slope_imag,

    output logic [7:0]         z_address,
    input  logic [35:0]        z_data,

    output logic               entry_write,
    output logic [7:0]         entry_address,
    output logic [35:0]        entry_data,
    output logic               send,
    output logic               send_lock,
    output logic               send_six_entries,
    input  logic               send_busy
);

    // ±1.05 turn is 2^48 + RANGE_FRACTION
    localparam logic [47:0] RANGE_FRACTION = 48'd14073748835532;
    localparam logic [26:0] K1 = 27'd1118481;
    localparam logic [26:0] K2 = 27'd9321;
    localparam logic [26:0] INTERVAL = 27'd15360;
    localparam logic [26:0] LONG_RAMP = 27'd2436528;
    localparam logic [26:0] SHORT_RAMP = 27'd2401336;
    localparam logic [26:0] EXTENDED_RAMP = 27'd3275520;
    localparam logic [26:0] CENTRE_RAMP = 27'd523776;
    localparam logic [26:0] FIRST_OFFSET = 27'd5552;
    localparam logic [26:0] EXTENDED_FIRST_OFFSET = 27'd6656;

    // DMRS intervals within a mode and across a change each way. The ramp
    // T (T - 1) / 2 across a change to normal CP needs 28 bits, so the ramps
    // are halved and the rate goes in doubled.
    localparam logic [26:0] CHANGE_TO_EXTENDED = 27'd14256;
    localparam logic [26:0] CHANGE_TO_NORMAL = 27'd16464;
    localparam logic [26:0] INTERVAL_HALF_RAMP = 27'd58978560;
    localparam logic [26:0] TO_EXTENDED_HALF_RAMP = 27'd50804820;
    localparam logic [26:0] TO_NORMAL_HALF_RAMP = 27'd67761708;
    // 2^16 x 2 pi / 12 and 2^16 x 2 pi / 6
    localparam logic [26:0] SLOPE_SCALE = 27'd34315;
    localparam logic [26:0] HALF_SLOPE_SCALE = 27'd68629;
    // |ϑ| limit from two PRBs, 0.6 µs of timing error
    localparam logic [15:0] SLOPE_LIMIT = 16'd3706;

    // The steps that issue a product are numbered 32 to 47, so their
    // operands are selected by the low four bits alone.
    typedef enum logic [5:0] {
        IDLE, CLEAR, LOAD, BEGIN_USER, ADVANCE_END,
        PASS, DRAIN, CORRECT, DIVIDE_WAIT, AVERAGE, PAIR_CHECK,
        ANGLE, RESIDUAL, PREDICTION, BRANCH, BRANCH_CLAMP, GAIN,
        WATCH, LOCK, REFERENCE, ENTRY_LIMIT, CENTRE_END, ENTRY_THETA, ENTRY_NEXT, ENTRY_END,
        STORE, SEND, NEXT_USER,
        ADVANCE_PHASE = 6'd32, ADVANCE_RATE, ADVANCE_FREQUENCY, READING,
        FREQUENCY_GAIN, FREQUENCY_GAP, RATE_STEP, RATE_END,
        TABLE_START, CENTRE_PHASE, CENTRE_RATE, ENTRY_PHASE, ENTRY_RAMP, ENTRY_CENTRE,
        SLOPE_SCALING, SLOPE_PRODUCT
    } step_t;
    step_t step;

    // user state
    logic signed [39:0] frequency;
    logic signed [15:0] rate;
    logic [47:0]        theta;
    logic signed [57:0] predicted;
    logic [47:0]        phase_next;
    logic signed [40:0] frequency_next;
    logic [47:0]        phase_ref;
    logic [3:0]         gap;
    logic signed [19:0] average;
    logic               locked;
    logic [1:0]         count;
    logic [2:0]         miss;
    logic               reference_valid;
    logic               record_valid;
    logic               average_valid;
    logic [6:0]         reference_first;
    logic [6:0]         reference_count;

    // The state moves through the RAM port as a chain of ten 36-bit words,
    // shifted one word per clock. The fields that survive a new user's reset
    // fill words 0 to 3 and the loop fields words 4 to 9, with spare bits in
    // between, so each word takes one of the two reset masks whole.
    logic [5:0]   record_spare;
    logic [7:0]   loop_spare;
    logic [359:0] state_chain;

    assign state_chain = {frequency, rate, predicted, phase_ref, gap, average, locked, count, miss,
                          reference_valid, average_valid, reference_first, reference_count, loop_spare,
                          theta, phase_next, frequency_next, record_valid, record_spare};

    // Users whose bit is clear read as all zero, so a reset needs no RAM sweep.
    logic [4:0] user_valid;

    // prefix mode of the round, the one before it and of the entries written
    logic        mode_known, previous_extended, mode_change, first_dmrs, target_extended;
    logic [26:0] interval, interval_half_ramp;
    logic [2:0]  last_entry, centre_entry;

    // The entries after the last DMRS of a subframe run to the next
    // subframe's first DMRS + 3, in that subframe's mode.
    wire round_first  = round_symbol == (round_extended ? 4'd2 : 4'd3);
    wire round_change = mode_known && previous_extended != round_extended;
    wire round_target = round_first ? round_extended : round_next_extended;

    // state RAM, ten words per user
    (* ram_style = "block" *)
    logic [35:0] state_ram [128];
    logic [3:0]  word;
    logic [35:0] state_read_data;

    always_ff @(posedge clk) begin
        if (step == STORE)
            state_ram[{user, word}] <= state_chain[35:0];
        state_read_data <= state_ram[{user, word}];
    end

    // The resets act while the state is read. The engine's own reset and an
    // untracked user clear everything, and a new user everything but the
    // record of what the NCO does.
    wire keep_record = user_valid[user] && user_tracked;
    wire keep_loop = keep_record && !(first_dmrs && user_new && !round_stale);

    // word w - 1 arrives while word is w
    logic [35:0] chain_in;

    always_comb begin
        if (step == STORE)
            chain_in = state_chain[35:0];
        else
            chain_in = state_read_data & {36{(word <= 4'd4) ? keep_record : keep_loop}};
    end

    wire chain_shift = (step == LOAD && word != 4'd0) || step == STORE;

    // reference RAM, Z of each user's reference DMRS by absolute PRB
    (* ram_style = "block" *)
    logic [35:0] reference_ram [1024];
    logic [9:0]  reference_base;
    logic [35:0] reference_read_data;

    always_comb
        case (user)
            3'd0: reference_base = 10'd0;
            3'd1: reference_base = 10'd200;
            3'd2: reference_base = 10'd400;
            3'd3: reference_base = 10'd600;
            default: reference_base = 10'd800;
        endcase

    // shared units
    logic               multiply_start, multiply_accumulate;
    logic signed [63:0] multiply_addend, multiply_multiplicand;
    logic [26:0]        multiply_multiplier;
    logic               multiply_busy;
    logic signed [63:0] product;

    loop_multiply multiply (
        .clk         (clk),
        .rst         (rst),
        .start       (multiply_start),
        .accumulate  (multiply_accumulate),
        .addend      (multiply_addend),
        .multiplicand(multiply_multiplicand),
        .multiplier  (multiply_multiplier),
        .busy        (multiply_busy),
        .result      (product)
    );

    logic               divide_start, divide_busy, reading_valid;
    logic signed [18:0] reading;

    logic               divide_normalised, divide_correct;
    logic               slope_present, slope_negative, pair_started;
    logic signed [39:0] timing_shifted;

    loop_divider divider (
        .clk             (clk),
        .rst             (rst),
        .start           (divide_start),
        .numerator       (user_numerator),
        .denominator     (user_denominator),
        .timing          (user_timing),
        .normalised      (divide_normalised),
        .timing_shifted  (timing_shifted),
        .correct         (divide_correct),
        .correct_subtract(slope_negative),
        .correction      (41'(product >>> 16)),
        .busy            (divide_busy),
        .valid           (reading_valid),
        .reading         (reading)
    );

    logic               cordic_start, cordic_busy;
    logic signed [43:0] pair_real, pair_imag;
    logic [15:0]        psi;

    loop_cordic cordic (
        .clk      (clk),
        .rst      (rst),
        .start    (cordic_start),
        .real_part(pair_real),
        .imag_part(pair_imag),
        .busy     (cordic_busy),
        .angle    (psi)
    );

    // Saturation only has to look at the bits above the target width.
    function automatic logic signed [39:0] saturate_40(input logic signed [63:0] value);
        if (value[63:39] == '0 || value[63:39] == '1)
            return value[39:0];
        return value[63] ? 40'sh8000000000 : 40'sh7FFFFFFFFF;
    endfunction

    function automatic logic signed [35:0] saturate_36(input logic signed [45:0] value);
        if (value[45:35] == '0 || value[45:35] == '1)
            return value[35:0];
        return value[45] ? 36'sh800000000 : 36'sh7FFFFFFFF;
    endfunction

    function automatic logic signed [19:0] saturate_20(input logic signed [24:0] value);
        if (value[24:19] == '0 || value[24:19] == '1)
            return value[19:0];
        return value[24] ? 20'sh80000 : 20'sh7FFFF;
    endfunction

    function automatic logic signed [15:0] saturate_16(input logic signed [20:0] value);
        if (value[20:15] == '0 || value[20:15] == '1)
            return value[15:0];
        return value[20] ? 16'sh8000 : 16'sh7FFF;
    endfunction

    function automatic logic [26:0] gap_reciprocal(input logic [3:0] g);
        case (g)
            4'd1: return 27'd4096;
            4'd2: return 27'd2048;
            4'd3: return 27'd1365;
            4'd4: return 27'd1024;
            4'd5: return 27'd819;
            4'd6: return 27'd683;
            4'd7: return 27'd585;
            default: return 27'd512;
        endcase
    endfunction

    // per-user working registers
    logic               measure, pair_enable, overlap_seen, watch_miss;
    logic [47:0]        phase_difference;
    logic signed [47:0] residual;
    logic signed [59:0] advance;
    logic signed [13:0] nearest, low_branch, high_branch, branch;
    logic signed [35:0] error_32;
    logic signed [40:0] ramp_frequency;
    logic signed [39:0] entry_frequency;
    logic [2:0]         entry;
    logic [1:0]         entry_word;

    wire [26:0] body_length = target_extended ? 27'd2560 : (entry == 3'd0) ? 27'd2208 : 27'd2192;

    // signed angle of P, zero when P is zero
    wire        pair_nonzero = pair_real != '0 || pair_imag != '0;
    wire        slope_sign = slope_present && psi[15];
    wire [15:0] psi_magnitude = slope_present ? (psi[15] ? -psi : psi) : 16'd0;
    wire [15:0] slope_magnitude = (product[31:16] > SLOPE_LIMIT && user_prb_count != 7'd1) ? SLOPE_LIMIT
                                  : product[31:16];

    wire        rate_update = locked && gap == 4'd1;

    // weak slope gate of a single PRB
    // |P| is taken as the larger part plus half the smaller, and E is the
    // power of the PRB's own Z, summed in two extra pass clocks. Only a
    // single PRB is gated, and its P fits 38 bits, so the top bits are unused.
    wire               single_prb = user_prb_count == 7'd1;
    wire signed [37:0] half_slope_real = user_slope_real[37:0];
    wire signed [37:0] half_slope_imag = user_slope_imag[37:0];
    logic [36:0]       slope_abs_real, slope_abs_imag;
    logic [37:0]       slope_size;
    logic [36:0]       power;
    logic [39:0]       power_seven;
    logic              slope_weak;
    wire               reading_taken = reading_valid && !slope_weak;

    always_ff @(posedge clk) begin
        slope_abs_real <= 37'(half_slope_real[37] ? -half_slope_real : half_slope_real);
        slope_abs_imag <= 37'(half_slope_imag[37] ? -half_slope_imag : half_slope_imag);
        slope_size <= (slope_abs_real > slope_abs_imag) ? 38'(slope_abs_real) + 38'(slope_abs_imag >> 1)
                                                        : 38'(slope_abs_imag) + 38'(slope_abs_real >> 1);
        power_seven <= (40'(power) << 3) - 40'(power);
    end

    // products, issued when the multiplier is free
    always_comb begin
        case (step)
            ADVANCE_PHASE, FREQUENCY_GAIN, CENTRE_PHASE, ENTRY_PHASE, ENTRY_RAMP:
                multiply_start = 1'b1;
            ADVANCE_RATE, ADVANCE_FREQUENCY, FREQUENCY_GAP, RATE_STEP, RATE_END,
            TABLE_START, CENTRE_RATE:
                multiply_start = !multiply_busy;
            READING:
                multiply_start = reading_taken;
            SLOPE_SCALING:
                multiply_start = !cordic_busy;
            SLOPE_PRODUCT:
                multiply_start = !multiply_busy && divide_normalised;
            ENTRY_CENTRE:
                multiply_start = !multiply_busy && entry != last_entry;
            default:
                multiply_start = 1'b0;
        endcase
    end

    // ADVANCE_RATE, CENTRE_RATE and ENTRY_RAMP add to the product before them.
    assign multiply_accumulate = step == ADVANCE_RATE || step == CENTRE_RATE || step == ENTRY_RAMP;

    always_comb begin
        multiply_addend = '0;
        multiply_multiplicand = 64'(rate);
        multiply_multiplier = '0;
        case (step[3:0])
            ADVANCE_PHASE[3:0]: begin
                multiply_addend = 64'(predicted);
                multiply_multiplicand = 64'(frequency);
                multiply_multiplier = interval;
            end
            ADVANCE_RATE[3:0]: begin
                multiply_multiplicand = 64'(rate) <<< 1;
                multiply_multiplier = interval_half_ramp;
            end
            // F and its update are formed 2^12 up, so that both write F from
            // the product shifted down by 12
            ADVANCE_FREQUENCY[3:0]: begin
                multiply_addend = 64'(frequency) <<< 12;
                multiply_multiplier = interval << 12;
            end
            READING[3:0]: begin
                multiply_addend = {32'(reading), 32'h8000_0000};
                multiply_multiplicand = 64'(frequency_next);
                multiply_multiplier = INTERVAL;
            end
            FREQUENCY_GAIN[3:0]: begin
                multiply_addend = 64'sd1 <<< 19;
                multiply_multiplicand = 64'(error_32);
                multiply_multiplier = locked ? K1 : K1 << 2;
            end
            FREQUENCY_GAP[3:0]: begin
                multiply_addend = (64'(frequency) <<< 12) | (64'sd1 <<< 11);
                multiply_multiplicand = product >>> 20;
                multiply_multiplier = gap_reciprocal(gap);
            end
            RATE_STEP[3:0]: begin
                multiply_addend = 64'sd1 <<< 29;
                multiply_multiplicand = 64'(error_32);
                multiply_multiplier = rate_update ? K2 : 27'd0;
            end
            RATE_END[3:0]: begin
                multiply_multiplicand = 64'(average);
                multiply_multiplier = 27'(gap);
            end
            CENTRE_PHASE[3:0]: begin
                multiply_addend = {16'd0, theta[47:16], 16'd0};
                multiply_multiplicand = 64'(entry_frequency);
                multiply_multiplier = 27'd1024;
            end
            CENTRE_RATE[3:0]:
                multiply_multiplier = CENTRE_RAMP;
            // F_t is formed 2^12 up as well, to share the addend of F
            TABLE_START[3:0]: begin
                multiply_addend = 64'(frequency) <<< 12;
                multiply_multiplier = (round_extended ? EXTENDED_FIRST_OFFSET : FIRST_OFFSET) << 12;
            end
            ENTRY_PHASE[3:0]: begin
                multiply_addend = 64'(theta);
                multiply_multiplicand = 64'(entry_frequency);
                multiply_multiplier = body_length;
            end
            ENTRY_RAMP[3:0]:
                multiply_multiplier = target_extended ? EXTENDED_RAMP : (entry == 3'd0) ? LONG_RAMP : SHORT_RAMP;
            ENTRY_CENTRE[3:0]: begin
                multiply_addend = 64'(ramp_frequency) <<< 12;
                multiply_multiplier = body_length << 12;
            end
            // |ϑ| = floor((|ψ_P| K + 2^15 - [ψ_P < 0]) / 2^16), which is
            // floor((ψ_P K + 2^15) / 2^16) with its sign taken off
            SLOPE_SCALING[3:0]: begin
                multiply_addend = {48'd0, !slope_sign, {15{slope_sign}}};
                multiply_multiplicand = 64'(psi_magnitude);
                multiply_multiplier = (user_prb_count == 7'd1) ? HALF_SLOPE_SCALE : SLOPE_SCALE;
            end
            // |ϑ| sat40(T >> s), rounded the same way, and the divider
            // subtracts it for a negative ϑ
            SLOPE_PRODUCT[3:0]: begin
                multiply_addend = {48'd0, !slope_negative, {15{slope_negative}}};
                multiply_multiplicand = 64'(timing_shifted);
                multiply_multiplier = 27'(slope_magnitude);
            end
            default: ;
        endcase
    end

    // DMRS pass pipeline
    logic [7:0]         pass_index, pass_last;
    logic [7:0]         pass_address;
    logic [3:0]         pipe_valid, pipe_overlap, pipe_power;
    logic [7:0]         pipe_address [2];
    logic signed [17:0] new_real, new_imag, old_real, old_imag;
    logic signed [35:0] product_rr, product_ii, product_ir, product_ri;
    logic signed [36:0] term_real, term_imag;

    // A single PRB reads its two words twice, the second time for its power.
    // The flag is registered to keep the user select out of the address.
    logic      pass_single;
    wire       pass_power = pass_single && pass_index[1];

    assign pass_address = {user_first_prb, 1'b0} + (pass_power ? {7'd0, pass_index[0]} : pass_index);
    assign z_address = pass_address;

    wire [6:0] pass_prb = pass_address[7:1];
    wire       pass_in_reference = pair_enable && !pass_power && pass_prb >= reference_first
                                   && {1'b0, pass_prb} < {1'b0, reference_first} + {1'b0, reference_count};

    always_ff @(posedge clk) begin
        if (pipe_valid[1] && !pipe_power[1])
            reference_ram[reference_base + {2'd0, pipe_address[1]}] <= {new_real, new_imag};
        reference_read_data <= reference_ram[reference_base + {2'd0, pass_address}];
    end

    always_ff @(posedge clk) begin
        pipe_valid <= {pipe_valid[2:0], step == PASS};
        pipe_overlap <= {pipe_overlap[2:0], pass_in_reference};
        pipe_power <= {pipe_power[2:0], step == PASS && pass_power};
        pipe_address[0] <= pass_address;
        pipe_address[1] <= pipe_address[0];

        // Z of this DMRS and of the reference
        new_real <= z_data[35:18];
        new_imag <= z_data[17:0];
        old_real <= pipe_power[0] ? z_data[35:18] : reference_read_data[35:18];
        old_imag <= pipe_power[0] ? z_data[17:0] : reference_read_data[17:0];

        // Z[n] conj(Z[n-1])
        product_rr <= new_real * old_real;
        product_ii <= new_imag * old_imag;
        product_ir <= new_imag * old_real;
        product_ri <= new_real * old_imag;

        term_real <= 37'(product_rr) + 37'(product_ii);
        term_imag <= 37'(product_ir) - 37'(product_ri);

        // P goes through the pair registers to the CORDIC, which takes it
        // before the pass clears them.
        if (step == BEGIN_USER) begin
            pair_real <= user_slope_real;
            pair_imag <= user_slope_imag;
        end else if (step == ADVANCE_END) begin
            pair_real <= '0;
            pair_imag <= '0;
            overlap_seen <= 1'b0;
            power <= '0;
        end else if (pipe_valid[3] && pipe_power[3]) begin
            power <= power + 37'(term_real);
        end else if (pipe_valid[3] && pipe_overlap[3]) begin
            pair_real <= pair_real + 44'(term_real);
            pair_imag <= pair_imag + 44'(term_imag);
            overlap_seen <= 1'b1;
        end
    end

    // schedule buffer address {user, entry, word}
    assign entry_address = {user, entry, entry_word};

    // branch arithmetic
    wire signed [61:0] advance_wide = 62'(advance);

    // Both X 2^32 - advance differences only subtract above bit 32. The low
    // bits are zero minus advance, so they borrow whenever those are not zero,
    // and the borrow enters through an extra bit below the subtraction.
    wire        advance_borrow = advance[31:0] != '0;
    wire [30:0] advance_high = {30'(advance_wide >>> 32), advance_borrow};
    wire [29:0] average_offset = 30'(average) + 30'd32768;
    wire [30:0] nearest_high = {average_offset, 1'b0} - advance_high;

    // With advance = A 2^48 + a, the bounds are -(1 + A + [a >= 2^48 - RANGE_FRACTION])
    // and 1 - A - [a > RANGE_FRACTION]. The two compares against constants
    // are plain logic, not carry chains.
    function automatic logic above_constant(input logic [47:0] value, input logic [47:0] limit);
        logic above;
        above = 1'b0;
        for (int b = 0; b < 48; b++)
            above = limit[b] ? (value[b] && above) : (value[b] || above);
        return above;
    endfunction

    wire [13:0] advance_top_inverted = ~14'(advance >>> 48);
    wire        low_carry = above_constant(advance[47:0], 48'(-RANGE_FRACTION) - 48'd1);
    wire        high_borrow = above_constant(advance[47:0], RANGE_FRACTION);
    wire signed [13:0] nearest_above_low = (nearest > low_branch) ? nearest : low_branch;

    // A g 2^32 - (Π + w) against ±0.75 turn
    wire [30:0] watch_difference = {product[29:0], 1'b0} - advance_high;
    wire [29:0] watch_high_bits = 30'(watch_difference >> 1);
    wire watch_high = !watch_high_bits[29]
                      && (watch_high_bits[28:16] != '0
                          || (&watch_high_bits[15:14] && (watch_high_bits[13:0] != '0 || advance_borrow)));
    wire watch_low = watch_high_bits[29] && (watch_high_bits[28:16] != '1 || watch_high_bits[15:14] == 2'b00);

    // e32 = sat(round(e / 2^16)) with e = w + b 2^48, whose low 48 bits are w.
    // floor((w + 2^15) / 2^16) is floor((floor(w / 2^15) + 1) / 2), and the
    // branch only adds to the bits above 32.
    wire signed [33:0] residual_step = 34'(residual >>> 15) + 34'sd1;
    wire signed [32:0] residual_rounded = 33'(residual_step >>> 1);
    wire        [13:0] error_top = {14{residual_rounded[32]}} + branch;
    wire signed [45:0] error_wide = {error_top, residual_rounded[31:0]};

    wire signed [24:0] average_step = 25'(product >>> 32) - 25'(average) + 25'sd2;
    wire signed [24:0] average_next = 25'(average) + (average_step >>> 2);

    always_ff @(posedge clk) begin
        divide_start <= 1'b0;
        divide_correct <= 1'b0;
        cordic_start <= 1'b0;
        entry_write <= 1'b0;
        send <= 1'b0;

        case (step)
            IDLE: begin
                user <= 3'd0;
                word <= 4'd0;
                if (clear)
                    step <= CLEAR;
                else if (start)
                    step <= LOAD;
                if (start) begin
                    mode_change <= round_change;
                    mode_known <= 1'b1;
                    previous_extended <= round_extended;
                    first_dmrs <= round_first;
                    target_extended <= round_target;
                    last_entry <= round_target ? 3'd5 : 3'd6;
                    centre_entry <= round_target ? 3'd3 : 3'd4;
                    interval <= !round_change ? INTERVAL : round_extended ? CHANGE_TO_EXTENDED : CHANGE_TO_NORMAL;
                    interval_half_ramp <= !round_change ? INTERVAL_HALF_RAMP
                                          : round_extended ? TO_EXTENDED_HALF_RAMP : TO_NORMAL_HALF_RAMP;
                end
            end

            // every user back to its reset state
            CLEAR: begin
                user_valid <= '0;
                mode_known <= 1'b0;
                step <= IDLE;
            end

            LOAD: begin
                word <= word + 4'd1;
                if (word == 4'd10)
                    step <= BEGIN_USER;
            end

            BEGIN_USER: begin
                measure <= record_valid && user_tracked && user_ok && !round_stale && user_prb_count != 7'd0;
                step <= step_t'(user_tracked ? ADVANCE_PHASE : TABLE_START);
            end

            // Π += F T + R T (T - 1) / 2, F += R T, and the angle of P
            ADVANCE_PHASE: begin
                slope_present <= pair_nonzero;
                cordic_start <= measure && pair_nonzero;
                step <= ADVANCE_RATE;
            end

            ADVANCE_RATE:
                if (!multiply_busy)
                    step <= ADVANCE_FREQUENCY;

            ADVANCE_FREQUENCY:
                if (!multiply_busy) begin
                    predicted <= product[57:0];
                    step <= ADVANCE_END;
                end

            ADVANCE_END:
                if (!multiply_busy) begin
                    frequency <= saturate_40(product >>> 12);
                    gap <= (gap == 4'd15) ? 4'd15 : gap + 4'd1;
                    if (gap >= 4'd8 && locked) begin
                        locked <= 1'b0;
                        count <= 2'd0;
                        miss <= 3'd0;
                    end
                    // The first DMRS of a new mode drops every stored reference.
                    pair_enable <= reference_valid && !mode_change && gap <= 4'd7 && (locked || gap == 4'd0);
                    if (mode_change)
                        reference_valid <= 1'b0;
                    pass_index <= 8'd0;
                    pass_single <= single_prb;
                    pass_last <= single_prb ? 8'd3 : {user_prb_count, 1'b0} - 8'd1;
                    if (measure) begin
                        divide_start <= 1'b1;
                        step <= PASS;
                    end else begin
                        step <= TABLE_START;
                    end
                end

            // pair and store every PRB and antenna of this DMRS
            PASS: begin
                pass_index <= pass_index + 8'd1;
                if (pass_index == pass_last)
                    step <= DRAIN;
            end

            DRAIN:
                if (pipe_valid == '0)
                    step <= SLOPE_SCALING;

            // ϑ from the angle of P, and the pair angle starts on the CORDIC
            SLOPE_SCALING:
                if (!cordic_busy) begin
                    slope_negative <= slope_sign;
                    // a single PRB gives no reading when 32 |P| < 7 E
                    slope_weak <= single_prb && {slope_size, 5'd0} < 43'(power_seven);
                    cordic_start <= overlap_seen && pair_nonzero;
                    pair_started <= overlap_seen && pair_nonzero;
                    step <= SLOPE_PRODUCT;
                end

            // N' = (N >> s) + round(ϑ sat40(T >> s) / 2^16) into the divider
            SLOPE_PRODUCT:
                if (!multiply_busy && divide_normalised)
                    step <= CORRECT;
                else if (!multiply_busy && !divide_busy)
                    step <= DIVIDE_WAIT;

            CORRECT:
                if (!multiply_busy) begin
                    divide_correct <= 1'b1;
                    step <= DIVIDE_WAIT;
                end

            DIVIDE_WAIT:
                if (!divide_busy && !divide_correct)
                    step <= READING;

            // discriminator average, A += round((a - A) / 4)
            READING:
                step <= step_t'(reading_taken ? AVERAGE : PAIR_CHECK);

            AVERAGE:
                if (!multiply_busy) begin
                    average <= average_valid ? saturate_20(average_next) : saturate_20(25'(product >>> 32));
                    average_valid <= 1'b1;
                    step <= PAIR_CHECK;
                end

            PAIR_CHECK:
                step <= step_t'(pair_started ? ANGLE : REFERENCE);

            // w = wrap(Φ(t) - Φ_ref - Π + ψ 2^32)
            ANGLE: begin
                phase_difference <= phase_next - phase_ref - predicted[47:0];
                if (!cordic_busy && !cordic_start)
                    step <= RESIDUAL;
            end

            RESIDUAL: begin
                residual <= {phase_difference[47:32] + psi, phase_difference[31:0]};
                step <= PREDICTION;
            end

            PREDICTION: begin
                advance <= 60'(predicted) + 60'(residual);
                step <= BRANCH;
            end

            // branch nearest to the discriminator average, within ±1.05 turn
            BRANCH: begin
                nearest <= 14'(nearest_high >> 17);
                low_branch <= advance_top_inverted - 14'(low_carry);
                high_branch <= advance_top_inverted + {12'd0, !high_borrow, high_borrow};
                step <= BRANCH_CLAMP;
            end

            BRANCH_CLAMP: begin
                if (locked || !average_valid)
                    branch <= '0;
                else if (nearest_above_low > high_branch)
                    branch <= high_branch;
                else
                    branch <= nearest_above_low;
                step <= GAIN;
            end

            // F += round(round(e32 K1 / 2^20) ρ_g / 2^12), R += round(e32 K2 / 2^30)
            GAIN: begin
                error_32 <= saturate_36(error_wide);
                step <= FREQUENCY_GAIN;
            end

            FREQUENCY_GAIN:
                step <= FREQUENCY_GAP;

            FREQUENCY_GAP:
                if (!multiply_busy)
                    step <= RATE_STEP;

            RATE_STEP:
                if (!multiply_busy) begin
                    frequency <= saturate_40(product >>> 12);
                    step <= RATE_END;
                end

            RATE_END:
                if (!multiply_busy) begin
                    if (rate_update)
                        rate <= saturate_16(21'(rate) + 21'(product >>> 30));
                    step <= WATCH;
                end

            WATCH:
                if (!multiply_busy) begin
                    watch_miss <= watch_high || watch_low;
                    step <= LOCK;
                end

            LOCK: begin
                if (locked) begin
                    if (average_valid && watch_miss) begin
                        if (miss == 3'd3) begin
                            locked <= 1'b0;
                            count <= 2'd0;
                            miss <= 3'd0;
                        end else begin
                            miss <= miss + 3'd1;
                        end
                    end else begin
                        miss <= 3'd0;
                    end
                end else if (branch != 14'sd0) begin
                    count <= 2'd0;
                end else if (count == 2'd2) begin
                    count <= 2'd3;
                    locked <= 1'b1;
                    miss <= 3'd0;
                end else begin
                    count <= count + 2'd1;
                end
                step <= REFERENCE;
            end

            // this DMRS becomes the reference
            REFERENCE: begin
                reference_first <= user_first_prb;
                reference_count <= user_prb_count;
                reference_valid <= 1'b1;
                phase_ref <= phase_next;
                predicted <= '0;
                gap <= 4'd0;
                step <= TABLE_START;
            end

            // F + R Δ
            TABLE_START:
                if (!multiply_busy) begin
                    entry <= 3'd0;
                    step <= ENTRY_LIMIT;
                end

            // F_t = sat(F + R Δ_t)
            ENTRY_LIMIT:
                if (!multiply_busy) begin
                    ramp_frequency <= 41'(product >>> 12);
                    entry_frequency <= saturate_40(product >>> 12);
                    step <= step_t'((entry == centre_entry) ? CENTRE_PHASE : ENTRY_PHASE);
                end

            // Φ_next = Θ with its low 16 bits clear + F_t 1024 + R 1024 * 1023 / 2
            // from the entry of the next DMRS
            CENTRE_PHASE:
                step <= CENTRE_RATE;

            CENTRE_RATE:
                if (!multiply_busy)
                    step <= CENTRE_END;

            CENTRE_END:
                if (!multiply_busy) begin
                    phase_next <= product[47:0];
                    step <= ENTRY_PHASE;
                end

            // entry words, then Θ += F_t L_t + R L_t (L_t - 1) / 2
            ENTRY_PHASE: begin
                entry_write <= 1'b1;
                entry_word <= 2'd0;
                entry_data <= {4'd0, theta[47:16]};
                step <= ENTRY_THETA;
            end

            ENTRY_THETA: begin
                if (entry_word == 2'd0) begin
                    entry_write <= 1'b1;
                    entry_word <= 2'd1;
                    entry_data <= 36'(entry_frequency[35:0]);
                end else if (entry_word == 2'd1) begin
                    entry_write <= 1'b1;
                    entry_word <= 2'd2;
                    entry_data <= {16'd0, rate, entry_frequency[39:36]};
                end else if (!multiply_busy) begin
                    step <= ENTRY_RAMP;
                end
            end

            // R L_t (L_t - 1) / 2 added to the product
            ENTRY_RAMP:
                step <= ENTRY_CENTRE;

            // F_next from the entry of the next DMRS
            ENTRY_CENTRE:
                if (!multiply_busy) begin
                    if (entry == centre_entry)
                        frequency_next <= 41'(entry_frequency) + (41'(rate) <<< 10);
                    theta <= 48'(product);
                    step <= ENTRY_NEXT;
                end

            ENTRY_NEXT: begin
                entry <= entry + 3'd1;
                step <= step_t'((entry == last_entry) ? ENTRY_END : ENTRY_LIMIT);
            end

            ENTRY_END: begin
                record_valid <= 1'b1;
                word <= 4'd0;
                step <= STORE;
            end

            STORE: begin
                word <= word + 4'd1;
                if (word == 4'd9) begin
                    user_valid[user] <= 1'b1;
                    step <= SEND;
                end
            end

            SEND:
                if (!send_busy) begin
                    send <= 1'b1;
                    send_lock <= locked;
                    step <= NEXT_USER;
                end

            NEXT_USER: begin
                word <= 4'd0;
                if (user == 3'd4) begin
                    step <= IDLE;
                end else begin
                    user <= user + 3'd1;
                    step <= LOAD;
                end
            end

            default:
                step <= IDLE;
        endcase

        if (chain_shift)
            {frequency, rate, predicted, phase_ref, gap, average, locked, count, miss, reference_valid,
             average_valid, reference_first, reference_count, loop_spare, theta, phase_next, frequency_next,
             record_valid, record_spare} <= {chain_in, state_chain[359:36]};

        if (rst) begin
            step <= IDLE;
            user <= 3'd0;
            user_valid <= '0;
            mode_known <= 1'b0;
            divide_start <= 1'b0;
            divide_correct <= 1'b0;
            cordic_start <= 1'b0;
            entry_write <= 1'b0;
            send <= 1'b0;
        end
    end

    assign busy = step != IDLE;
    assign send_six_entries = target_extended;

endmodule
