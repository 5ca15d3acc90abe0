// DMRS reference builder of one estimator.
//
// For each active path in turn we step through the user's subcarriers, six
// clocks per element. The phase word comes from the Zadoff-Chu recurrence or
// the descriptor's phase codes, X is looked up in the RAM's quarter table and
// written back at its subcarrier, and the shared multiplier forms X dX*, L X*
// and L dX* of the element five steps behind. At the end of each PRB one
// serial multiplier forms G and then scales S and G into sigma and gamma, in
// the 72 clocks until the next PRB closes. A second, smaller one scales the
// PRB's timing slope response W into tau, and for a single PRB also forms
// kappa and kappa tau, which reduce its gamma.
module dmrs_reference (
    input  logic                     clk,
    input  logic                     rst,

    input  logic                     capture,
    input  logic [1:0]               path_active,
    input  logic [1:0][6:0]          first_prb,
    input  logic [1:0][6:0]          prb_count,
    input  logic [1:0][4:0]          group,
    input  logic [1:0]               sequence_number,
    input  logic [1:0][3:0]          cyclic_shift,
    input  logic                     slot_second,
    input  logic [1:0][1:0][47:0]    phase_codes,

    input  logic                     run,
    output logic                     busy,
    output logic                     copying,
    output logic                     done,
    output logic [1:0]               held_active,
    output logic [1:0][6:0]          held_first,
    output logic [1:0][6:0]          held_count,

    output logic                     ram_we,
    output logic [10:0]              ram_write_address,
    output logic [17:0]              ram_write_data,
    output logic [10:0]              ram_read_address,
    input  logic [17:0]              ram_read_data,

    output logic                     clear_we,
    output logic [8:0]               clear_entry,

    output logic                     tau_we,
    output logic [6:0]               tau_prb,
    output logic signed [15:0]       tau_value,

    output logic                     cm_valid,
    output logic signed [17:0]       cm_a_re,
    output logic signed [17:0]       cm_a_im,
    output logic signed [17:0]       cm_b_re,
    output logic signed [17:0]       cm_b_im,
    output logic [12:0]              cm_tag,
    output logic [3:0]               cm_kind,
    input  logic [3:0]               result_kind,
    input  logic [3:0]               result_kind_next,
    input  logic signed [36:0]       result_re,
    input  logic signed [36:0]       result_im,
    input  logic [12:0]              result_tag
);

    localparam logic [10:0] COEFFICIENT_BASE = 11'd1200;
    localparam logic [10:0] LENGTH_BASE      = 11'd1400;
    localparam logic [2:0]  PAIR_PAGE        = 3'b110;
    localparam logic [2:0]  POWER_PAGE       = 3'b111;
    localparam logic [17:0] POWER_FLOOR      = 18'd15360;

    localparam logic [25:0] SIGMA_SCALE = 26'd22723286;
    localparam logic [25:0] GAMMA_SCALE = 26'd20037;
    localparam logic [21:0] KAPPA_SCALE = 22'd315601;


    localparam logic [1:0] KIND_SELF = 2'd1;
    localparam logic [1:0] KIND_LEAK = 2'd2;
    localparam logic [1:0] KIND_GAIN = 2'd3;

    // one-hot kind flags that travel beside the shared multiplier
    localparam int FLAG_SELF  = 0;
    localparam int FLAG_LEAK  = 1;
    localparam int FLAG_GAIN  = 2;
    localparam int FLAG_CLOSE = 3;

    typedef enum logic [3:0] {
        IDLE, FLUSH, PATH, PATH_TAKE, NEXT_PATH, LENGTH, PRODUCT, ROOT, QUOTIENT, PRIME, ELEMENTS, DRAIN,
        FINISH
    } state_t;

    state_t state;

    // state == PATH as a register of its own, because it clears the window,
    // the per-PRB sums and the slope sums
    logic at_path;

    // descriptors, taken from the lookup and kept for the whole build
    logic [1:0][4:0]  held_group;
    logic [1:0]       held_sequence;
    logic [1:0][3:0]  held_shift;

    always_ff @(posedge clk)
        if (capture) begin
            held_active   <= path_active;
            held_first    <= first_prb;
            held_count    <= prb_count;
            held_group    <= group;
            held_sequence <= sequence_number;
            held_shift    <= cyclic_shift;
        end

    // phase codes
    // The codes of both paths are copied into a LUT RAM four bits a clock
    // over the twelve clocks after the capture, which keeps the slot and
    // group select four bits wide. The lookup must hold its slot meanwhile.
    logic [7:0] code_words [16];
    logic [3:0] copy_group;
    logic       copy_slot;

    always_ff @(posedge clk) begin
        if (rst)
            copying <= 1'b0;
        else if (capture)
            copying <= 1'b1;
        else if (copy_group == 4'd11)
            copying <= 1'b0;

        if (capture) begin
            copy_group <= '0;
            copy_slot  <= slot_second;
        end else if (copying)
            copy_group <= copy_group + 4'd1;
    end

    // The slot is picked before the part select, which Icarus cannot take
    // on a variable array index.
    logic [47:0] copy_codes_0, copy_codes_1;

    assign copy_codes_0 = copy_slot ? phase_codes[0][1] : phase_codes[0][0];
    assign copy_codes_1 = copy_slot ? phase_codes[1][1] : phase_codes[1][0];

    always_ff @(posedge clk)
        if (copying)
            code_words[copy_group] <= {copy_codes_1[{copy_group, 2'b00} +: 4],
                                       copy_codes_0[{copy_group, 2'b00} +: 4]};

    logic [1:0] path;
    logic       path_bit;
    logic       path_last, path_taken, path_zc, path_single;
    logic [5:0] group_next;
    logic [6:0] first, count;
    logic       zadoff_chu;

    assign path_bit   = path[0];
    assign first      = held_first[path_bit];
    assign count      = held_count[path_bit];
    assign zadoff_chu = count >= 7'd3;

    // path geometry, registered from the path in force
    logic [10:0] element_count;
    logic [10:0] element_base;

    logic [10:0] generate_limit, issue_limit;

    always_ff @(posedge clk) begin
        element_count  <= {count, 3'b000} + {1'b0, count, 2'b00};
        element_base   <= {first, 3'b000} + {1'b0, first, 2'b00};
        generate_limit <= element_count - 11'd1;
        issue_limit    <= element_count + 11'd3;
    end

    // step counters and flags for the next step
    // The phase is kept both as a count and one-hot, and elements and
    // stepping mirror the ELEMENTS and ELEMENTS or DRAIN states, to keep the
    // wide enables shallow.
    logic [2:0]  phase;
    logic [5:0]  ring;
    logic        elements, stepping;
    logic [10:0] step;
    logic [10:0] next_step;
    logic        generating, issuing, last_step;
    logic [7:0]  delay;

    assign next_step = step + 11'd1;

    // serial arithmetic
    logic               setup_go, root_go, quotient_go;
    logic               multiply_start, multiply_done, multiply_busy;
    logic               multiply_accumulate, multiply_negate;
    logic               multiply_sigma, multiply_gamma;
    logic signed [47:0] multiply_start_high;
    logic signed [45:0] multiply_a;
    logic signed [21:0] multiply_b;
    logic signed [67:0] multiply_product;

    // sigma and gamma start from half their last weight, so the products
    // come out rounded
    assign multiply_start_high = multiply_sigma ? 48'sd1 <<< 29 : multiply_gamma ? 48'sd1 <<< 39 : '0;

    logic               divide_start, divide_done, divide_busy;
    logic signed [23:0] divide_dividend;
    logic [11:0]        divide_divisor;
    logic signed [12:0] divide_quotient;
    logic [11:0]        divide_remainder;

    dmrs_serial_multiply #(
        .A_BITS(46),
        .B_BITS(22)
    ) multiplier (
        .clk(clk),
        .rst(rst),
        .start(multiply_start),
        .accumulate(multiply_accumulate),
        .negate(multiply_negate),
        .start_high(multiply_start_high),
        .a(multiply_a),
        .b(multiply_b),
        .busy(multiply_busy),
        .done(multiply_done),
        .product(multiply_product)
    );

    dmrs_divider #(
        .DIVIDEND_BITS(24),
        .DIVISOR_BITS(12),
        .STEPS(12),
        .QUOTIENT_BITS(13)
    ) divider (
        .clk(clk),
        .rst(rst),
        .start(divide_start),
        .dividend(divide_dividend),
        .divisor(divide_divisor),
        .busy(divide_busy),
        .done(divide_done),
        .quotient(divide_quotient),
        .remainder(divide_remainder)
    );

    // Zadoff-Chu setup results
    logic [10:0] length;
    logic [11:0] length_twice;
    logic [16:0] root_product;
    logic [11:0] root;
    logic [9:0]  root_quotient;
    logic [11:0] root_remainder;

    // phase recurrence
    // The quotient of (2048 r + N) / 2N is kept negated and modulo 1024 with
    // its remainder, and both step by adds, so no element needs a division.
    logic        zc_mode;
    logic [9:0]  residue_quotient, step_quotient;
    logic [11:0] residue_remainder, step_remainder;
    logic [10:0] index_m;
    logic [4:0]  code_index;
    logic [7:0]  code_word;
    logic [1:0]  code_selected, code_fetched, code;
    logic [3:0]  shift_residue, shift_step;
    logic [4:0]  next_residue;
    logic [9:0]  next_phase, phase_word;
    logic [9:0]  cyclic_term;

    // The cyclic term is registered apart from the residue, so the table
    // never sits behind the step enables.
    always_ff @(posedge clk)
        case (shift_residue)
            4'd0:    cyclic_term <= 10'd0;
            4'd1:    cyclic_term <= 10'd85;
            4'd2:    cyclic_term <= 10'd171;
            4'd3:    cyclic_term <= 10'd256;
            4'd4:    cyclic_term <= 10'd341;
            4'd5:    cyclic_term <= 10'd427;
            4'd6:    cyclic_term <= 10'd512;
            4'd7:    cyclic_term <= 10'd597;
            4'd8:    cyclic_term <= 10'd683;
            4'd9:    cyclic_term <= 10'd768;
            4'd10:   cyclic_term <= 10'd853;
            default: cyclic_term <= 10'd939;
        endcase

    // The phase code of the next element, zero past the last one, is
    // registered at the LUT RAM and again beside the phase adder, because the
    // RAM's write side follows the lookup registers and a full device placed
    // the two ends across the die. The code is used at PRIME and at phase 3,
    // and the index and path bit must settle two clocks earlier. The index is
    // held at zero while no element is generated, the path bit moves into
    // the path state, and within a step the index moves at the end of phase 0.
    assign code_word     = code_words[code_index[4:1]];
    assign code_selected = code_index >= 5'd24 ? 2'd0 : code_word[{path_bit, code_index[0], 1'b0} +: 2];

    always_ff @(posedge clk) begin
        if (!elements)
            code_index <= '0;
        else if (phase == 3'd0)
            code_index <= code_index + 5'd1;

        code_fetched <= code_selected;
        code         <= code_fetched;
    end

`ifndef SYNTHESIS
    // The check compares the index and path bit rather than the code, because
    // a capture under a build that is about to restart rewrites the words.
    logic [5:0] fetched_1, fetched_2;

    always_ff @(posedge clk) begin
        fetched_1 <= {path_bit, code_index};
        fetched_2 <= fetched_1;
        if (!rst && (state == PRIME || elements && phase == 3'd3) && fetched_2 != {path_bit, code_index})
            $error("dmrs_reference: phase code fetched for path %0d index %0d, used at path %0d index %0d",
                   fetched_2[5], fetched_2[4:0], path_bit, code_index);
    end
`endif

    always_comb begin
        next_phase   = (zc_mode ? residue_quotient : {code, 8'd0} + 10'd640) + cyclic_term;
        next_residue = {1'b0, shift_residue} + {1'b0, shift_step};
    end

    // The remainders are summed at phase 0 and reduced at phase 1.
    logic [12:0] residue_sum, step_sum;
    logic        residue_carry, step_carry;
    logic        wrap;
    logic [10:0] length_last;

    assign residue_carry = residue_sum >= {1'b0, length_twice};
    assign step_carry    = step_sum >= {1'b0, length_twice};

    // quarter table lookup
    // The pair is read in the idle phases ahead of the element and rotated
    // into a register at phase 1, to keep the negations out of the RAM write
    // path. A path therefore starts at phase 4.
    logic [13:0]       pair_held;
    logic [15:0]       rotated_held;
    logic [15:0]       staged_x;
    logic [9:0]        staged_power;
    logic              staged_valid;
    logic signed [7:0] table_c, table_s, rotated_re, rotated_im;

    assign table_c = {1'b0, pair_held[13:7]};
    assign table_s = {1'b0, pair_held[6:0]};

    always_comb
        case (phase_word[9:8])
            2'd0:    {rotated_re, rotated_im} = {table_c, table_s};
            2'd1:    {rotated_re, rotated_im} = {-table_s, table_c};
            2'd2:    {rotated_re, rotated_im} = {-table_c, -table_s};
            default: {rotated_re, rotated_im} = {table_s, -table_c};
        endcase

    // seven-element window, newest at 6, and the element at 3
    // L is formed over two clocks from registered differences, so the L X*
    // product goes out at phase 3 and L dX* at phase 0 of the next step.
    logic signed [7:0]  window_re [7];
    logic signed [7:0]  window_im [7];
    logic [9:0]         window_power [4];
    logic signed [8:0]  delta_re, delta_im;
    logic signed [8:0]  delta_held_re, delta_held_im;
    logic signed [10:0] far_held_re, far_held_im;
    logic signed [9:0]  outer_held_re, outer_held_im;
    logic signed [12:0] leak_held_re, leak_held_im;
    logic [3:0]         issue_position;

    assign delta_re = 9'(window_re[4]) - 9'(window_re[2]);
    assign delta_im = 9'(window_im[4]) - 9'(window_im[2]);

    // per-PRB sums from the products
    // S, Q and Lambda of the PRB being built and of the one before sit in a
    // LUT RAM, {re, im} at bank and kind, with one adder pair. The first
    // product of each kind in a PRB is written without the old sum.
    // The kind of each product comes from its flags, so no enable decodes
    // the multiplier's tag.
    logic               result_valid;
    logic               result_self, result_leak, result_gain, result_close;
    logic signed [25:0] result_re_low;
    logic signed [24:0] result_im_low;
    logic [9:0]         result_power;
    logic [17:0]        energy;
    logic [6:0]         closed_prbs;
    logic [2:0]         in_flight;

    always_comb begin
        result_valid  = result_kind != '0;
        result_self   = result_kind[FLAG_SELF] && stepping;
        result_leak   = result_kind[FLAG_LEAK] && stepping;
        result_gain   = result_kind[FLAG_GAIN] && stepping;
        result_close  = result_kind[FLAG_CLOSE] && stepping;
        result_re_low = 26'(result_re);
        result_im_low = 25'(result_im);
        result_power  = result_tag[9:0];
    end

    logic [50:0] sums [8];
    logic        bank, product_bank;
    logic [3:1]  fresh;
    logic [2:0]  sum_address, operand_address;
    logic [50:0] operand_word;
    logic        sum_we;
    logic [50:0] sum_write_data;

    assign sum_we       = result_self || result_leak || result_gain || result_close;
    assign sum_address  = {bank, result_tag[11:10]};
    assign operand_word = sums[operand_address];

    // The old sum and its fresh flag are read a clock ahead, at the kind of
    // the next product, so that the addition starts at a register. Products
    // of one kind come six clocks apart, and the bank moves two clocks
    // before the next PRB's first product, so the word cannot change in
    // between.
    logic [1:0]  kind_next;
    logic [50:0] sum_held;
    logic        fresh_held;

    assign kind_next = {result_kind_next[FLAG_LEAK] || result_kind_next[FLAG_GAIN]
                            || result_kind_next[FLAG_CLOSE],
                        result_kind_next[FLAG_SELF] || result_kind_next[FLAG_GAIN]
                            || result_kind_next[FLAG_CLOSE]};

    always_ff @(posedge clk) begin
        sum_held   <= sums[{bank, kind_next}];
        fresh_held <= kind_next != '0 && fresh[kind_next];
    end

`ifndef SYNTHESIS
    logic [1:0] kind_now;

    assign kind_now = {result_kind[FLAG_LEAK] || result_kind[FLAG_GAIN] || result_kind[FLAG_CLOSE],
                       result_kind[FLAG_SELF] || result_kind[FLAG_GAIN] || result_kind[FLAG_CLOSE]};

    always_ff @(posedge clk)
        if (!rst && sum_we && {fresh_held, sum_held} != {fresh[kind_now], sums[{bank, kind_now}]})
            $error("dmrs_reference: sum read ahead %h fresh %0b, sum %h fresh %0b", sum_held, fresh_held,
                   sums[{bank, kind_now}], fresh[kind_now]);
`endif

    always_comb begin
        sum_write_data = {result_re_low, result_im_low};
        if (!fresh_held)
            sum_write_data = {26'(sum_held[50:25] + result_re_low), 25'(sum_held[24:0] + result_im_low)};
    end

    always_ff @(posedge clk)
        if (sum_we)
            sums[sum_address] <= sum_write_data;

    // A PRB's sums are handed over a clock after its last product, because
    // the next PRB's first product comes three clocks after it.
    logic       closing, captured;
    logic [6:0] captured_prb;

    always_ff @(posedge clk) begin
        captured <= 1'b0;
        closing  <= result_close;
        if (at_path) begin
            energy      <= '0;
            bank        <= 1'b0;
            fresh       <= '1;
            closed_prbs <= '0;
        end else begin
            if (result_self)
                energy <= energy + POWER_FLOOR + 18'(result_power);
            if (result_self)
                fresh[KIND_SELF] <= 1'b0;
            if (result_leak)
                fresh[KIND_LEAK] <= 1'b0;
            if (result_gain || result_close)
                fresh[KIND_GAIN] <= 1'b0;
            if (closing) begin
                captured     <= 1'b1;
                captured_prb <= first + closed_prbs;
                closed_prbs  <= closed_prbs + 7'd1;
                energy       <= '0;
                bank         <= !bank;
                product_bank <= bank;
                fresh        <= '1;
            end
        end
    end

    // timing slope response and half skew
    // W = sum (2i - 11) Im(X dX*) is kept as the running sum A of the
    // imaginary parts and the sum R of A ahead of each element, so that
    // W = 11 A - 2 R needs no weights. W fits 23 bits, so R is only kept
    // modulo 2^22. K is Im(L X*) over the upper half less the lower half.
    logic signed [20:0] ramp_sum;
    logic signed [21:0] ramp_total;
    logic signed [22:0] slope_response, response_held;
    logic signed [23:0] skew, skew_held;
    logic [3:0]         leak_position;

    assign slope_response = (23'(ramp_sum) <<< 3) + (23'(ramp_sum) <<< 1) + 23'(ramp_sum)
                            - (23'(ramp_total) <<< 1);

    always_ff @(posedge clk) begin
        if (at_path || result_close) begin
            ramp_sum      <= '0;
            ramp_total    <= '0;
            skew          <= '0;
            leak_position <= '0;
        end else begin
            if (result_self) begin
                ramp_sum   <= ramp_sum + 21'(signed'(result_im[17:0]));
                ramp_total <= ramp_total + 22'(ramp_sum);
            end
            if (result_leak) begin
                leak_position <= leak_position + 4'd1;
                skew          <= leak_position >= 4'd6 ? skew + 24'(result_im) : skew - 24'(result_im);
            end
        end
        if (result_close)
            skew_held <= skew;

        // W is registered on its own, so tau starts a clock after the close
        response_held <= slope_response;
    end

    // tau = (W 22,723,286 + 2^30) >> 31 on a multiplier of its own, started
    // after the close and done long before the next one. A single PRB goes on
    // with kappa = -((K 315,601 + 2^23) >> 24) and kappa tau, both done some
    // ten clocks before its gamma.
    logic               tau_start, tau_done, tau_active, tau_pending, tau_negate;
    logic [1:0]         tau_step;
    logic signed [29:0] tau_a;
    logic signed [25:0] tau_b;
    logic signed [31:0] tau_start_high;
    // verilator lint_off UNUSEDSIGNAL
    logic               tau_busy;
    logic signed [55:0] tau_product;
    // verilator lint_on UNUSEDSIGNAL
    logic [6:0]         tau_prb_next;

    dmrs_serial_multiply #(
        .A_BITS(30),
        .B_BITS(26)
    ) tau_multiplier (
        .clk(clk),
        .rst(rst),
        .start(tau_start),
        .accumulate(1'b0),
        .negate(tau_negate),
        .start_high(tau_start_high),
        .a(tau_a),
        .b(tau_b),
        .busy(tau_busy),
        .done(tau_done),
        .product(tau_product)
    );

    // tau waits for the clear of the path's entries, which shares the port
    always_ff @(posedge clk) begin
        tau_start <= 1'b0;
        tau_we    <= 1'b0;
        if (!run) begin
            tau_active  <= 1'b0;
            tau_pending <= 1'b0;
        end else begin
            if (result_close)
                tau_active <= 1'b1;
            if (closing) begin
                tau_start      <= 1'b1;
                tau_step       <= 2'd0;
                tau_negate     <= 1'b0;
                tau_start_high <= 32'sd1 <<< 30;
                tau_a          <= 30'(response_held);
                tau_b          <= 26'(SIGMA_SCALE);
                tau_prb_next   <= first + closed_prbs;
            end

            if (tau_done) begin
                tau_step <= tau_step + 2'd1;
                case (tau_step)
                    2'd0: begin
                        tau_active     <= path_single;
                        tau_pending    <= 1'b1;
                        tau_value      <= tau_product[46:31];
                        tau_prb        <= tau_prb_next;
                        tau_start      <= path_single;
                        tau_start_high <= 32'sd1 <<< 23;
                        tau_a          <= 30'(skew_held);
                        tau_b          <= 26'(KAPPA_SCALE);
                    end
                    // kappa goes straight back in, its sign taken by the negate
                    2'd1: begin
                        tau_start      <= 1'b1;
                        tau_negate     <= 1'b1;
                        tau_start_high <= 32'sd1 <<< 15;
                        tau_a          <= 30'(signed'(tau_product[41:24]));
                        tau_b          <= 26'(tau_value);
                    end
                    default:
                        tau_active <= 1'b0;
                endcase
            end else if (tau_pending && !clear_we) begin
                tau_pending <= 1'b0;
                tau_we      <= 1'b1;
            end
        end
    end

    // G = e Lambda - Re(S Q) in three products that accumulate in the
    // multiplier, then gamma and sigma, all on the one multiplier
    // Products 1 and 2 take their operands from two words of the LUT RAM,
    // so their b is loaded a clock after a.
    logic [2:0]         product_index;
    logic               product_active, operand_second;
    logic [6:0]         product_prb;
    logic signed [25:0] operand_re;
    logic signed [24:0] operand_im;
    logic               sigma_ready, gamma_ready, adjust_ready;

    logic signed [27:0] gamma_rounded;
    logic               gamma_high, gamma_low;

    assign operand_re = operand_word[50:25];
    assign operand_im = operand_word[24:0];

    always_ff @(posedge clk) begin
        multiply_start      <= 1'b0;
        multiply_accumulate <= 1'b0;
        multiply_negate     <= 1'b0;
        multiply_sigma      <= 1'b0;
        multiply_gamma      <= 1'b0;
        sigma_ready         <= 1'b0;
        gamma_ready         <= 1'b0;
        if (!run) begin
            product_active <= 1'b0;
            operand_second <= 1'b0;
        end else begin
            // operands are loaded with the start, so the multiplier sees registers
            if (setup_go) begin
                multiply_start <= 1'b1;
                multiply_a     <= 46'(length_twice);
                multiply_b     <= 22'(group_next);
            end

            // The first product's operands are taken straight from the sums.
            // The multiplier has been idle for a few clocks by then.
            if (result_close)
                operand_address <= {bank, KIND_GAIN};
            if (closing) begin
                multiply_a <= 46'(operand_re);
                multiply_b <= 22'(energy);
            end

            if (captured) begin
                product_active  <= 1'b1;
                product_index   <= 3'd0;
                product_prb     <= captured_prb;
                multiply_start  <= 1'b1;
                operand_address <= {product_bank, KIND_LEAK};
            end else if (operand_second) begin
                operand_second      <= 1'b0;
                multiply_start      <= 1'b1;
                multiply_accumulate <= 1'b1;
                multiply_negate     <= product_index == 3'd1;
                multiply_b          <= product_index == 3'd1 ? 22'(signed'(operand_re[20:0]))
                                                                 : 22'(signed'(operand_im[20:0]));
                operand_address     <= {product_bank, product_index == 3'd1 ? KIND_LEAK : KIND_SELF};
            end else if (product_active && multiply_done) begin
                product_index <= product_index + 3'd1;
                case (product_index)
                    3'd0: begin
                        operand_second  <= 1'b1;
                        multiply_a      <= 46'(signed'(operand_re[24:0]));
                        operand_address <= {product_bank, KIND_SELF};
                    end
                    3'd1: begin
                        operand_second  <= 1'b1;
                        multiply_a      <= 46'(operand_im);
                        operand_address <= {product_bank, KIND_SELF};
                    end
                    3'd2: begin
                        multiply_start <= 1'b1;
                        multiply_gamma <= 1'b1;
                        multiply_a     <= 46'(multiply_product);
                        multiply_b     <= 22'(GAMMA_SCALE);
                    end
                    3'd3: begin
                        gamma_ready    <= 1'b1;
                        multiply_start <= 1'b1;
                        multiply_sigma <= 1'b1;
                        multiply_a     <= 46'(SIGMA_SCALE);
                        multiply_b     <= 22'(signed'(operand_re[20:0]));
                    end

                    default: begin
                        sigma_ready    <= 1'b1;
                        product_active <= 1'b0;
                    end
                endcase
            end
        end
    end

    // setup divisions
    always_ff @(posedge clk) begin
        divide_start <= root_go || quotient_go;
        if (root_go) begin
            divide_dividend <= 24'(root_product);
            divide_divisor  <= 12'd31;
        end
        if (quotient_go) begin
            divide_dividend <= 24'({root, 11'd0});
            divide_divisor  <= length_twice;
        end
    end

    // coefficient writes wait for their slot on RAM port A
    logic               sigma_pending, gamma_pending;
    logic [10:0]        sigma_address, gamma_address;
    logic signed [15:0] sigma_value, gamma_value;

    logic signed [18:0] gamma_adjusted;

    assign gamma_adjusted = 19'(gamma_value) - 19'(signed'(tau_product[33:16]));

    // The product is final from the clock of multiply_done, a clock before
    // gamma_ready, so its range checks are registered on the way.
    assign gamma_rounded = multiply_product[67:40];

    always_ff @(posedge clk) begin
        gamma_high <= gamma_rounded > 28'sd32767;
        gamma_low  <= gamma_rounded < -28'sd32768;
    end

`ifndef SYNTHESIS
    logic signed [27:0] gamma_rounded_last;

    always_ff @(posedge clk) begin
        gamma_rounded_last <= gamma_rounded;
        if (!rst && gamma_ready && gamma_rounded != gamma_rounded_last)
            $error("dmrs_reference: product changed between multiply_done and gamma_ready");
    end
`endif

    always_ff @(posedge clk) begin
        adjust_ready <= gamma_ready && path_single;
        if (!run) begin
            sigma_pending <= 1'b0;
            gamma_pending <= 1'b0;
        end else begin
            if (sigma_ready) begin
                sigma_pending <= 1'b1;
                sigma_value   <= multiply_product[45:30];
                sigma_address <= COEFFICIENT_BASE + {3'd0, product_prb, 1'b0};
            end else if (stepping && ring[0])
                sigma_pending <= 1'b0;

            // a single PRB's gamma is written once kappa tau is taken off
            if (gamma_ready) begin
                gamma_pending <= !path_single;
                gamma_address <= COEFFICIENT_BASE + {3'd0, product_prb, 1'b1};
                if (gamma_high)
                    gamma_value <= 16'sd32767;
                else if (gamma_low)
                    gamma_value <= -16'sd32768;
                else
                    gamma_value <= 16'(gamma_rounded);
            end else if (adjust_ready) begin
                gamma_pending <= 1'b1;
                if (gamma_adjusted[18:15] != {4{gamma_adjusted[18]}})
                    gamma_value <= gamma_adjusted[18] ? -16'sd32768 : 16'sd32767;
                else
                    gamma_value <= 16'(gamma_adjusted);
            end else if (stepping && ring[1])
                gamma_pending <= 1'b0;
        end
    end

    // RAM port A, registered: X at phase 0, sigma at 1, gamma at 2
    logic [10:0] element_address;

    always_ff @(posedge clk) begin
        ram_we <= 1'b0;
        if (stepping)
            case (phase)
                3'd3: begin
                    ram_we            <= elements && generating;
                    ram_write_address <= element_address;
                    ram_write_data    <= {2'b00, rotated_held};
                end
                3'd0: begin
                    ram_we            <= sigma_pending;
                    ram_write_address <= sigma_address;
                    ram_write_data    <= 18'(sigma_value);
                end
                3'd1: begin
                    ram_we            <= gamma_pending;
                    ram_write_address <= gamma_address;
                    ram_write_data    <= 18'(gamma_value);
                end
                default: ;
            endcase
    end

    // RAM port B, registered: the length once per path, then the table pair
    // and power of each element
    always_ff @(posedge clk) begin
        if (at_path)
            ram_read_address <= LENGTH_BASE + {4'd0, count};
        else if (elements && ring[4])
            ram_read_address <= {PAIR_PAGE, phase_word[7:0]};
        else if (elements && ring[1])
            ram_read_address <= {POWER_PAGE, phase_word[7:0]};
    end

    // accumulator entries of the path, and the Z^U entries of a single PRB,
    // are cleared while it is built
    logic [7:0] clear_left;
    logic       clear_halves;

    // Nothing starts new work once all of these are idle, so the check can
    // be a clock old.
    logic quiet;

    always_ff @(posedge clk)
        quiet <= state == DRAIN && in_flight == '0 && !result_self && !result_leak && !result_gain
                 && !result_close && !closing && !captured && !product_active && !sigma_ready && !gamma_ready
                 && !adjust_ready && !sigma_pending && !gamma_pending && !clear_we && !tau_active && !tau_pending
                 && !tau_we;

    // sequencer
    // run is low in reset and in the clock of a start, so a clock with rst
    // low and run low is a start.
    always_ff @(posedge clk) begin
        done        <= 1'b0;
        at_path     <= 1'b0;
        delay       <= delay >> 1;
        setup_go    <= 1'b0;
        root_go     <= 1'b0;
        quotient_go <= 1'b0;

        if (rst) begin
            state    <= IDLE;
            delay    <= '0;
            clear_we <= 1'b0;
            elements <= 1'b0;
            stepping <= 1'b0;
        end else if (!run) begin
            elements     <= 1'b0;
            stepping     <= 1'b0;
            state        <= FLUSH;
            delay        <= 8'b1000_0000;
            clear_we     <= 1'b0;
            clear_halves <= 1'b0;
            path       <= 2'd0;
        end else begin
            if (clear_we) begin
                clear_entry <= clear_entry + 9'd1;
                clear_left  <= clear_left - 8'd1;
                if (clear_left == 8'd0) begin
                    clear_we     <= clear_halves;
                    clear_halves <= 1'b0;
                    clear_entry  <= {1'b1, first, 1'b0};
                    clear_left   <= 8'd1;
                end
            end

            case (state)
                IDLE: ;

                // products of an abandoned build may still be on their way
                FLUSH:
                    if (delay[0]) begin
                        state   <= PATH;
                        at_path <= 1'b1;
                    end

                // the choice is registered here and taken in the next clock
                PATH: begin
                    path_last   <= path == 2'd2;
                    path_taken  <= path != 2'd2 && held_active[path_bit];
                    path_zc     <= zadoff_chu;
                    path_single <= count == 7'd1;
                    group_next  <= {1'b0, held_group[path_bit]} + 6'd1;
                    state       <= PATH_TAKE;
                end

                PATH_TAKE: begin
                    delay <= 8'b0000_0100;
                    if (path_last)
                        state <= FINISH;
                    else if (!path_taken)
                        state <= NEXT_PATH;
                    else begin
                        clear_we     <= 1'b1;
                        clear_halves <= path_single;
                        clear_entry  <= {1'b0, first, 1'b0};
                        clear_left  <= {count, 1'b0} - 8'd1;
                        if (path_zc)
                            state <= LENGTH;
                        else
                            state <= PRIME;
                    end
                end

                LENGTH: begin
                    if (delay[0]) begin
                        length       <= ram_read_data[10:0];
                        length_twice <= {ram_read_data[10:0], 1'b0};
                        setup_go     <= 1'b1;
                        state        <= PRODUCT;
                    end
                end

                PRODUCT: begin
                    length_last <= length - 11'd1;
                    if (multiply_done) begin
                        root_product <= 17'(multiply_product);
                        root_go      <= 1'b1;
                        state        <= ROOT;
                    end
                end

                ROOT:
                    if (divide_done) begin
                        root <= 12'(({1'b0, divide_quotient[11:0]} + 13'd1) >> 1);
                        if (held_sequence[path_bit])
                            root <= 12'(({1'b0, divide_quotient[11:0]} + 13'd1) >> 1)
                                    + (divide_quotient[0] ? 12'hfff : 12'd1);
                        quotient_go <= 1'b1;
                        state       <= QUOTIENT;
                    end

                QUOTIENT:
                    if (divide_done) begin
                        root_quotient  <= divide_quotient[9:0];
                        root_remainder <= divide_remainder[11:0];
                        state          <= PRIME;
                    end

                PRIME: begin
                    phase    <= 3'd4;
                    ring     <= 6'b010000;
                    step     <= '0;
                    elements <= 1'b1;
                    stepping <= 1'b1;
                    state    <= ELEMENTS;
                end

                ELEMENTS: begin
                    phase <= ring[5] ? 3'd0 : phase + 3'd1;
                    ring  <= {ring[4:0], ring[5]};
                    if (ring[3]) begin
                        step <= next_step;
                        if (last_step) begin
                            elements <= 1'b0;
                            state    <= DRAIN;
                        end
                    end
                end

                DRAIN: begin
                    phase <= ring[5] ? 3'd0 : phase + 3'd1;
                    ring  <= {ring[4:0], ring[5]};
                    if (quiet) begin
                        stepping <= 1'b0;
                        state    <= NEXT_PATH;
                    end
                end

                NEXT_PATH: begin
                    path    <= path + 2'd1;
                    state   <= PATH;
                    at_path <= 1'b1;
                end

                default: begin
                    done  <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && at_path != (state == PATH))
            $error("dmrs_reference: path flag %0b in state %s", at_path, state.name());
`endif

    // element generation and window
    always_ff @(posedge clk) begin
        if (at_path) begin
            for (int i = 0; i < 7; i++) begin
                window_re[i] <= '0;
                window_im[i] <= '0;
            end
            for (int i = 0; i < 4; i++)
                window_power[i] <= '0;
            staged_x       <= '0;
            staged_valid   <= 1'b0;
            issue_position <= '0;
            shift_residue  <= '0;
            shift_step     <= held_shift[path_bit] >= 4'd12 ? held_shift[path_bit] - 4'd12
                                                            : held_shift[path_bit];
            zc_mode        <= zadoff_chu;
        end

        if (elements && ring[0]) begin
            residue_sum <= {1'b0, residue_remainder} + {1'b0, step_remainder};
            step_sum    <= {1'b0, step_remainder} + {1'b0, root_remainder};
            wrap        <= index_m == length_last;
        end

        if (state == QUOTIENT || (elements && ring[1] && wrap)) begin
            residue_quotient  <= '0;
            residue_remainder <= {1'b0, length};
            step_quotient     <= state == QUOTIENT ? divide_quotient[9:0] : root_quotient;
            step_remainder    <= state == QUOTIENT ? divide_remainder[11:0] : root_remainder;
            index_m           <= '0;
        end else if (elements && ring[1]) begin
            residue_quotient  <= residue_quotient - step_quotient - 10'(residue_carry);
            residue_remainder <= residue_carry ? 12'(residue_sum - {1'b0, length_twice}) : residue_sum[11:0];
            step_quotient     <= step_quotient + root_quotient + 10'(step_carry);
            step_remainder    <= step_carry ? 12'(step_sum - {1'b0, length_twice}) : step_sum[11:0];
            index_m           <= index_m + 11'd1;
        end

        if (state == PRIME) begin
            phase_word      <= next_phase;
            element_address <= element_base;
            generating      <= 1'b1;
            issuing         <= 1'b0;
            last_step       <= 1'b0;
        end

        if (elements) begin
            case (phase)
                3'd0: begin
                    pair_held     <= ram_read_data[13:0];
                    shift_residue <= next_residue >= 5'd12 ? 4'(next_residue - 5'd12) : next_residue[3:0];
                    delta_held_re <= delta_re;
                    delta_held_im <= delta_im;
                    far_held_re   <= (11'(window_re[5]) <<< 1) + 11'(window_re[5])
                                     - (11'(window_re[1]) <<< 1) - 11'(window_re[1]);
                    far_held_im   <= (11'(window_im[5]) <<< 1) + 11'(window_im[5])
                                     - (11'(window_im[1]) <<< 1) - 11'(window_im[1]);
                    outer_held_re <= 10'(window_re[6]) - 10'(window_re[0]);
                    outer_held_im <= 10'(window_im[6]) - 10'(window_im[0]);
                end
                3'd1: begin
                    leak_held_re <= (13'(delta_held_re) <<< 2) + (13'(delta_held_re) <<< 1)
                                    + 13'(far_held_re) + (13'(outer_held_re) <<< 1);
                    leak_held_im <= (13'(delta_held_im) <<< 2) + (13'(delta_held_im) <<< 1)
                                    + 13'(far_held_im) + (13'(outer_held_im) <<< 1);
                    rotated_held <= {rotated_re, rotated_im};
                end
                3'd3: begin
                    phase_word      <= next_phase;
                    element_address <= element_address + 11'd1;
                    staged_x        <= generating ? rotated_held : 16'd0;
                    staged_power    <= ram_read_data[9:0];
                    staged_valid    <= generating;
                    for (int i = 0; i < 6; i++) begin
                        window_re[i] <= window_re[i+1];
                        window_im[i] <= window_im[i+1];
                    end
                    window_re[6] <= signed'(staged_x[15:8]);
                    window_im[6] <= signed'(staged_x[7:0]);
                    for (int i = 0; i < 3; i++)
                        window_power[i] <= window_power[i+1];
                    window_power[3] <= staged_valid ? staged_power : 10'd0;
                    if (issuing)
                        issue_position <= issue_position == 4'd11 ? 4'd0 : issue_position + 4'd1;
                    generating <= step < generate_limit;
                    issuing    <= step >= 11'd4 && step <= issue_limit;
                    last_step  <= step == issue_limit;
                end
                default: ;
            endcase
        end
    end

    // products of the element at 3: X dX* at phase 1, L X* at phase 3 and
    // L dX* at phase 0 of the next step
    // Operands and tag are zero between products, because the shared
    // multiplier ORs its three sources together.
    // The issue clocks are flagged a clock ahead, from the phase before,
    // because the zeroing reaches every operand and tag register.
    logic issue_slot;

    always_ff @(posedge clk)
        issue_slot <= run && elements && issuing && (ring[5] || ring[1] || ring[2]);

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && issue_slot != (elements && issuing && (ring[0] || ring[2] || ring[3])))
            $error("dmrs_reference: issue slot %0b, elements %0b, issuing %0b, ring %b", issue_slot, elements,
                   issuing, ring);
`endif

    always_ff @(posedge clk) begin
        cm_valid <= issue_slot;
        cm_kind  <= '0;
        if (!issue_slot) begin
            cm_tag  <= '0;
            cm_a_re <= '0;
            cm_a_im <= '0;
            cm_b_re <= '0;
            cm_b_im <= '0;
        end else case (phase)
            3'd0: begin
                cm_kind[FLAG_SELF] <= 1'b1;
                cm_tag  <= {1'b0, KIND_SELF, window_power[0]};
                cm_a_re <= 18'(window_re[3]);
                cm_a_im <= 18'(window_im[3]);
                cm_b_re <= 18'(delta_re);
                cm_b_im <= 18'(delta_im);
            end
            3'd2: begin
                cm_kind[FLAG_LEAK] <= 1'b1;
                cm_tag  <= {1'b0, KIND_LEAK, 10'd0};
                cm_a_re <= 18'(leak_held_re);
                cm_a_im <= 18'(leak_held_im);
                cm_b_re <= 18'(window_re[3]);
                cm_b_im <= 18'(window_im[3]);
            end
            default: begin
                cm_kind[FLAG_GAIN]  <= issue_position != 4'd11;
                cm_kind[FLAG_CLOSE] <= issue_position == 4'd11;
                cm_tag  <= {issue_position == 4'd11, KIND_GAIN, 10'd0};
                cm_a_re <= 18'(leak_held_re);
                cm_a_im <= 18'(leak_held_im);
                cm_b_re <= 18'(delta_held_re);
                cm_b_im <= 18'(delta_held_im);
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst || state == IDLE)
            in_flight <= '0;
        else
            in_flight <= in_flight + 3'(cm_valid) - 3'(result_valid);
    end

    // busy is a register, because it steers the shared RAM ports
    always_ff @(posedge clk)
        if (rst)
            busy <= 1'b0;
        else if (!run)
            busy <= 1'b1;
        else if (state == FINISH)
            busy <= 1'b0;

`ifndef SYNTHESIS
    // The device starts ram_we at 0 from its configuration. The RAM takes its
    // power-up value on the first clock, before the reset clears it, and a 1
    // there writes a word of the tables, so simulation starts it at 0 too.
    initial ram_we = 1'b0;
`endif

endmodule
