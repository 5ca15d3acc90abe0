// DMRS reference builder of one estimator.
//
// For each active path in turn we step through the user's subcarriers, four
// clocks per element. The phase word comes from the Zadoff-Chu recurrence or
// the descriptor's phase codes, X is looked up in the RAM's quarter table and
// written back at its subcarrier, and the shared multiplier forms X dX*, L X*
// and L dX* of the element five steps behind. At the end of each PRB one
// serial multiplier forms G and a second scales S and G into sigma and gamma.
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
    input  logic [1:0][47:0]         phase_codes,

    input  logic                     start,
    output logic                     busy,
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
    output logic [7:0]               clear_entry,

    output logic                     cm_valid,
    output logic signed [17:0]       cm_a_re,
    output logic signed [17:0]       cm_a_im,
    output logic signed [17:0]       cm_b_re,
    output logic signed [17:0]       cm_b_im,
    output logic [12:0]              cm_tag,
    input  logic                     result_valid,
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

    localparam logic [1:0] KIND_SELF = 2'd1;
    localparam logic [1:0] KIND_LEAK = 2'd2;
    localparam logic [1:0] KIND_GAIN = 2'd3;

    typedef enum logic [3:0] {
        IDLE, FLUSH, PATH, PATH_TAKE, NEXT_PATH, LENGTH, PRODUCT, ROOT, QUOTIENT, PRIME, ELEMENTS, DRAIN,
        FINISH
    } state_t;

    state_t state;

    // descriptors, taken from the lookup and kept for the whole build
    logic [1:0][4:0]  held_group;
    logic [1:0]       held_sequence;
    logic [1:0][3:0]  held_shift;
    logic [1:0][47:0] held_codes;

    always_ff @(posedge clk)
        if (capture) begin
            held_active   <= path_active;
            held_first    <= first_prb;
            held_count    <= prb_count;
            held_group    <= group;
            held_sequence <= sequence_number;
            held_shift    <= cyclic_shift;
            held_codes    <= phase_codes;
        end

    logic [1:0] path;
    logic       path_bit;
    logic       path_last, path_taken, path_zc;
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
    logic [1:0]  phase;
    logic [3:0]  ring;
    logic        elements, stepping;
    logic [10:0] step;
    logic [10:0] next_step;
    logic        generating, issuing, last_step;
    logic [7:0]  delay;

    assign next_step = step + 11'd1;

    // serial arithmetic
    logic               setup_go, root_go, quotient_go;
    logic               multiply_start, multiply_done, multiply_busy;
    logic signed [25:0] multiply_a;
    logic signed [21:0] multiply_b;
    logic signed [47:0] multiply_product;

    logic               scale_start, scale_done, scale_busy;
    logic signed [45:0] scale_a;
    logic signed [25:0] scale_b;
    logic signed [71:0] scale_product;

    logic               divide_start, divide_done, divide_busy;
    logic signed [23:0] divide_dividend;
    logic [11:0]        divide_divisor;
    logic signed [12:0] divide_quotient;
    logic [11:0]        divide_remainder;

    dmrs_serial_multiply #(
        .A_BITS(26),
        .B_BITS(22)
    ) multiplier (
        .clk(clk),
        .rst(rst),
        .start(multiply_start),
        .a(multiply_a),
        .b(multiply_b),
        .busy(multiply_busy),
        .done(multiply_done),
        .product(multiply_product)
    );

    dmrs_serial_multiply #(
        .A_BITS(46),
        .B_BITS(26)
    ) scaler (
        .clk(clk),
        .rst(rst),
        .start(scale_start),
        .a(scale_a),
        .b(scale_b),
        .busy(scale_busy),
        .done(scale_done),
        .product(scale_product)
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
    logic [47:0] codes;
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

    always_comb begin
        next_phase   = (zc_mode ? residue_quotient : {codes[1:0], 8'd0} + 10'd640) + cyclic_term;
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
    logic [13:0]       pair_held;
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
    // products come in through a register with their kind decoded
    logic               result_self, result_leak, result_gain, result_close;
    logic signed [25:0] result_re_held;
    logic signed [24:0] result_im_held;
    logic [9:0]         result_power;
    logic [17:0]        energy;
    logic signed [20:0] self_re, self_im;
    logic signed [24:0] cross_re, cross_im;
    logic signed [25:0] gain_sum;
    logic [6:0]         closed_prbs;
    logic [2:0]         in_flight;

    always_ff @(posedge clk) begin
        result_self    <= result_valid && stepping && result_tag[11:10] == KIND_SELF;
        result_leak    <= result_valid && stepping && result_tag[11:10] == KIND_LEAK;
        result_gain    <= result_valid && stepping && result_tag[11:10] == KIND_GAIN && !result_tag[12];
        result_close   <= result_valid && stepping && result_tag[11:10] == KIND_GAIN && result_tag[12];
        result_re_held <= 26'(result_re);
        result_im_held <= 25'(result_im);
        result_power   <= result_tag[9:0];
    end

    logic               captured;
    logic [17:0]        captured_energy;
    logic signed [20:0] captured_self_re, captured_self_im;
    logic signed [24:0] captured_cross_re, captured_cross_im;
    logic signed [25:0] captured_gain;
    logic [6:0]         captured_prb;

    always_ff @(posedge clk) begin
        captured <= 1'b0;
        if (state == PATH) begin
            energy      <= '0;
            self_re     <= '0;
            self_im     <= '0;
            cross_re    <= '0;
            cross_im    <= '0;
            gain_sum    <= '0;
            closed_prbs <= '0;
        end else begin
            if (result_self) begin
                energy  <= energy + POWER_FLOOR + 18'(result_power);
                self_re <= self_re + 21'(result_re_held);
                self_im <= self_im + 21'(result_im_held);
            end
            if (result_leak) begin
                cross_re <= cross_re + 25'(result_re_held);
                cross_im <= cross_im + 25'(result_im_held);
            end
            if (result_gain)
                gain_sum <= gain_sum + result_re_held;
            if (result_close) begin
                captured          <= 1'b1;
                captured_energy   <= energy;
                captured_self_re  <= self_re;
                captured_self_im  <= self_im;
                captured_cross_re <= cross_re;
                captured_cross_im <= cross_im;
                captured_gain     <= gain_sum + result_re_held;
                captured_prb      <= first + closed_prbs;
                closed_prbs       <= closed_prbs + 7'd1;
                energy            <= '0;
                self_re           <= '0;
                self_im           <= '0;
                cross_re          <= '0;
                cross_im          <= '0;
                gain_sum          <= '0;
            end
        end
    end

    // G = e Lambda - Re(S Q), three products on the first multiplier
    logic [1:0]         product_index;
    logic               product_active;
    logic signed [47:0] gain_total;
    logic [6:0]         product_prb;

    // sigma and gamma, scaled on the second multiplier, gamma first
    logic               sigma_request, gamma_request, scale_gamma;
    logic               scale_grant, scale_grant_gamma;
    logic signed [20:0] sigma_source;
    logic [6:0]         sigma_prb, gamma_prb, scale_prb;
    logic signed [32:0] gamma_rounded;
    logic               gamma_rounded_valid;

    always_ff @(posedge clk) begin
        multiply_start <= 1'b0;
        scale_start    <= 1'b0;
        if (rst || start) begin
            product_active <= 1'b0;
            sigma_request  <= 1'b0;
            gamma_request  <= 1'b0;
        end else begin
            // operands are loaded with the start, so the multiplier sees registers
            if (setup_go) begin
                multiply_start <= 1'b1;
                multiply_a     <= 26'(length_twice);
                multiply_b     <= 22'({1'b0, held_group[path_bit]} + 6'd1);
            end

            if (captured) begin
                product_active <= 1'b1;
                product_index  <= 2'd0;
                product_prb    <= captured_prb;
                gain_total     <= '0;
                multiply_start <= 1'b1;
                multiply_a     <= captured_gain;
                multiply_b     <= 22'(captured_energy);
                sigma_request  <= 1'b1;
                sigma_source   <= captured_self_re;
                sigma_prb      <= captured_prb;
            end else if (product_active && multiply_done) begin
                gain_total <= product_index == 2'd1 ? gain_total - multiply_product
                                                    : gain_total + multiply_product;
                if (product_index == 2'd2) begin
                    product_active <= 1'b0;
                    gamma_request  <= 1'b1;
                    gamma_prb      <= product_prb;
                end else begin
                    product_index  <= product_index + 2'd1;
                    multiply_start <= 1'b1;
                    multiply_a     <= product_index == 2'd0 ? 26'(captured_cross_re) : 26'(captured_cross_im);
                    multiply_b     <= product_index == 2'd0 ? 22'(captured_self_re) : 22'(captured_self_im);
                end
            end

            if (scale_grant) begin
                scale_start <= 1'b1;
                if (scale_grant_gamma)
                    gamma_request <= 1'b0;
                else
                    sigma_request <= 1'b0;
            end
        end
    end

    // The grant is registered, so the wide operand registers load on a plain
    // enable.
    always_ff @(posedge clk) begin
        if (rst || start)
            scale_grant <= 1'b0;
        else
            scale_grant <= !scale_grant && !scale_busy && !scale_start && !scale_done
                           && (gamma_request || sigma_request);
        scale_grant_gamma <= gamma_request;
        if (scale_grant) begin
            scale_gamma <= scale_grant_gamma;
            scale_prb   <= scale_grant_gamma ? gamma_prb : sigma_prb;
            scale_a     <= scale_grant_gamma ? 46'(gain_total) : 46'(sigma_source);
            scale_b     <= scale_grant_gamma ? GAMMA_SCALE : SIGMA_SCALE;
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

    always_ff @(posedge clk) begin
        if (rst || start) begin
            sigma_pending       <= 1'b0;
            gamma_pending       <= 1'b0;
            gamma_rounded_valid <= 1'b0;
        end else begin
            if (scale_done && !scale_gamma) begin
                sigma_pending <= 1'b1;
                sigma_value   <= 16'(scale_product[45:30]) + 16'(scale_product[29]);
                sigma_address <= COEFFICIENT_BASE + {3'd0, scale_prb, 1'b0};
            end else if (stepping && ring[0])
                sigma_pending <= 1'b0;

            // gamma is rounded, then saturated a clock later
            gamma_rounded_valid <= scale_done && scale_gamma;
            if (scale_done && scale_gamma) begin
                gamma_rounded <= 33'(signed'(scale_product[71:40])) + 33'(scale_product[39]);
                gamma_address <= COEFFICIENT_BASE + {3'd0, scale_prb, 1'b1};
            end
            if (gamma_rounded_valid) begin
                gamma_pending <= 1'b1;
                if (gamma_rounded > 33'sd32767)
                    gamma_value <= 16'sd32767;
                else if (gamma_rounded < -33'sd32768)
                    gamma_value <= -16'sd32768;
                else
                    gamma_value <= 16'(gamma_rounded);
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
                2'd3: begin
                    ram_we            <= elements && generating;
                    ram_write_address <= element_address;
                    ram_write_data    <= {2'b00, rotated_re, rotated_im};
                end
                2'd0: begin
                    ram_we            <= sigma_pending;
                    ram_write_address <= sigma_address;
                    ram_write_data    <= 18'(sigma_value);
                end
                2'd1: begin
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
        if (state == PATH)
            ram_read_address <= LENGTH_BASE + {4'd0, count};
        else if (elements && ring[0])
            ram_read_address <= {PAIR_PAGE, phase_word[7:0]};
        else if (elements && ring[1])
            ram_read_address <= {POWER_PAGE, phase_word[7:0]};
    end

    // accumulator entries of the path are cleared while it is built
    logic [7:0] clear_left;

    // Nothing starts new work once all of these are idle, so the check can
    // be a clock old.
    logic quiet;

    always_ff @(posedge clk)
        quiet <= state == DRAIN && in_flight == '0 && !result_self && !result_leak && !result_gain
                 && !result_close && !captured && !product_active && !gamma_request
                 && !sigma_request && !scale_grant && !scale_busy && !scale_start && !scale_done
                 && !gamma_rounded_valid && !sigma_pending
                 && !gamma_pending && !clear_we;

    // sequencer
    always_ff @(posedge clk) begin
        done        <= 1'b0;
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
        end else if (start) begin
            elements   <= 1'b0;
            stepping   <= 1'b0;
            state      <= FLUSH;
            delay      <= 8'b1000_0000;
            clear_we   <= 1'b0;
            path       <= 2'd0;
        end else begin
            if (clear_we) begin
                clear_entry <= clear_entry + 8'd1;
                clear_left  <= clear_left - 8'd1;
                if (clear_left == 8'd0)
                    clear_we <= 1'b0;
            end

            case (state)
                IDLE: ;

                // products of an abandoned build may still be on their way
                FLUSH:
                    if (delay[0])
                        state <= PATH;

                // the choice is registered here and taken in the next clock
                PATH: begin
                    path_last   <= path == 2'd2;
                    path_taken  <= path != 2'd2 && held_active[path_bit];
                    path_zc     <= zadoff_chu;
                    state       <= PATH_TAKE;
                end

                PATH_TAKE: begin
                    delay <= 8'b0000_0100;
                    if (path_last)
                        state <= FINISH;
                    else if (!path_taken)
                        state <= NEXT_PATH;
                    else begin
                        clear_we    <= 1'b1;
                        clear_entry <= {first, 1'b0};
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
                    phase    <= 2'd0;
                    ring     <= 4'b0001;
                    step     <= '0;
                    elements <= 1'b1;
                    stepping <= 1'b1;
                    state    <= ELEMENTS;
                end

                ELEMENTS: begin
                    phase <= phase + 2'd1;
                    ring  <= {ring[2:0], ring[3]};
                    if (ring[3]) begin
                        step <= next_step;
                        if (last_step) begin
                            elements <= 1'b0;
                            state    <= DRAIN;
                        end
                    end
                end

                DRAIN: begin
                    phase <= phase + 2'd1;
                    ring  <= {ring[2:0], ring[3]};
                    if (quiet) begin
                        stepping <= 1'b0;
                        state    <= NEXT_PATH;
                    end
                end

                NEXT_PATH: begin
                    path  <= path + 2'd1;
                    state <= PATH;
                end

                default: begin
                    done  <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    // element generation and window
    always_ff @(posedge clk) begin
        if (state == PATH) begin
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
            codes          <= held_codes[path_bit];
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
                2'd0: begin
                    codes         <= {2'b00, codes[47:2]};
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
                2'd1: begin
                    leak_held_re <= (13'(delta_held_re) <<< 2) + (13'(delta_held_re) <<< 1)
                                    + 13'(far_held_re) + (13'(outer_held_re) <<< 1);
                    leak_held_im <= (13'(delta_held_im) <<< 2) + (13'(delta_held_im) <<< 1)
                                    + 13'(far_held_im) + (13'(outer_held_im) <<< 1);
                end
                2'd2:
                    pair_held <= ram_read_data[13:0];
                2'd3: begin
                    phase_word      <= next_phase;
                    element_address <= element_address + 11'd1;
                    staged_x        <= generating ? {rotated_re, rotated_im} : 16'd0;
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
    always_ff @(posedge clk) begin
        cm_valid <= elements && issuing && !ring[1];
        if (!(elements && issuing) || ring[1]) begin
            cm_tag  <= '0;
            cm_a_re <= '0;
            cm_a_im <= '0;
            cm_b_re <= '0;
            cm_b_im <= '0;
        end else case (phase)
            2'd0: begin
                cm_tag  <= {1'b0, KIND_SELF, window_power[0]};
                cm_a_re <= 18'(window_re[3]);
                cm_a_im <= 18'(window_im[3]);
                cm_b_re <= 18'(delta_re);
                cm_b_im <= 18'(delta_im);
            end
            2'd2: begin
                cm_tag  <= {1'b0, KIND_LEAK, 10'd0};
                cm_a_re <= 18'(leak_held_re);
                cm_a_im <= 18'(leak_held_im);
                cm_b_re <= 18'(window_re[3]);
                cm_b_im <= 18'(window_im[3]);
            end
            default: begin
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
        else if (start)
            busy <= 1'b1;
        else if (state == FINISH)
            busy <= 1'b0;

endmodule
