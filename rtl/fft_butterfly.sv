// One radix-2 single-path delay feedback stage of the FFT.
//
// The delay line holds DEPTH words and advances once per valid word, so gaps
// of any length between words are harmless. In the first half of each block the
// stage stores its input and passes on the word stored DEPTH words earlier; in
// the second half it forms the butterfly with that word, passes on the sum and
// stores the difference. A frame mark entering with position 0 leaves with the
// output word of position 0, DEPTH words later, unless a new mark overtakes it.
module fft_butterfly #(
    parameter int DEPTH = 4096,
    parameter bit FULL = 1'b0,
    parameter bit TWIST = 1'b0
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               in_valid,
    input  logic               in_first,
    input  logic [11:0]        in_mark,
    input  logic               in_push,
    input  logic [12:0]        in_position,
    input  logic signed [18:0] in_re,
    input  logic signed [18:0] in_im,

    output logic               out_valid,
    output logic               out_first,
    output logic [11:0]        out_mark,
    output logic               out_push,
    output logic [12:0]        out_position,
    output logic signed [18:0] out_re,
    output logic signed [18:0] out_im
);

    localparam int HALF_BIT = $clog2(DEPTH);
    localparam int QUARTER_BIT = TWIST ? HALF_BIT + 1 : HALF_BIT;
    localparam int STEPS = TWIST ? 3 : 2;

    // The delay line keeps 18 bits per part. A halving difference lies in
    // -131071 to +131072 and is stored wrapped, so a stored -131072 is read
    // back as +131072 wherever the word is known to be such a difference: a
    // difference of this stage (halving only), or an input in the third
    // quarter of a block, which is a difference of the stage before (TWIST).
    localparam logic [17:0] WRAPPED_MAX = 18'h20000;

    function automatic logic signed [18:0] unwrap(input logic [17:0] stored, input logic wrapped);
        if (wrapped && stored == WRAPPED_MAX)
            return 19'sd131072;
        return 19'(signed'(stored));
    endfunction

    // An 18-bit overflow shows as unequal bits 19 to 17, which keeps the
    // check off the carry chain.
    function automatic logic signed [18:0] saturate(input logic signed [19:0] value);
        if (value[19:17] == 3'b000 || value[19:17] == 3'b111)
            return 19'(value);
        return value[19] ? -19'sd131072 : 19'sd131071;
    endfunction

    // arrival: mark, position, twist
    logic second_half, last_quarter, emit;
    logic pending;
    logic [11:0] pending_mark;
    logic [12:0] position_count;
    logic [HALF_BIT-1:0] slot;
    logic signed [18:0] twisted_re, twisted_im;

    assign second_half = in_position[HALF_BIT];
    assign last_quarter = TWIST && second_half && in_position[QUARTER_BIT];
    assign emit = pending && in_position == 13'(DEPTH);

    assign twisted_re = last_quarter ? in_im : in_re;
    assign twisted_im = last_quarter ? saturate(-20'(in_re)) : in_im;

    // side band from arrival to the butterfly
    localparam int SIDE_WIDTH = 1 + 1 + 1 + 1 + 12 + 13 + HALF_BIT + 19 + 19;

    logic [STEPS-1:0] valid_pipe;
    logic [SIDE_WIDTH-1:0] side_pipe [STEPS];

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
            pending <= 1'b0;
            position_count <= '0;
            slot <= '0;
        end else begin
            valid_pipe <= {valid_pipe[STEPS-2:0], in_valid};
            if (in_valid) begin
                slot <= slot + 1'b1;
                position_count <= emit ? 13'd0 : position_count + 13'd1;
                if (in_first)
                    pending <= 1'b1;
                else if (emit)
                    pending <= 1'b0;
            end
        end
        if (in_valid && in_first)
            pending_mark <= in_mark;
        side_pipe[0] <= {in_valid && emit, in_push, second_half, second_half ? last_quarter : !FULL,
                         pending_mark, emit ? 13'd0 : position_count + 13'd1, slot, twisted_re, twisted_im};
        for (int i = 1; i < STEPS; i++)
            side_pipe[i] <= side_pipe[i-1];
    end

    // delay line, read ahead of the butterfly
    // A slot is written one clock after the butterfly and read again DEPTH
    // words later, so one address never sees a read and a write on one clock.
    (* no_rw_check *)
    logic [35:0] delay_line [DEPTH];
    logic [35:0] read_word, head_word;
    logic write_enable;
    logic [HALF_BIT-1:0] write_slot;
    logic [35:0] write_word;

    always_ff @(posedge clk) begin
        if (write_enable)
            delay_line[write_slot] <= write_word;
        read_word <= delay_line[slot];
        head_word <= read_word;
    end

    logic wrapped_head;
    logic signed [18:0] head_re, head_im, operand_re, operand_im;

    assign wrapped_head = side_pipe[1][SIDE_WIDTH-4];

    // In the twist stages a restored +131072 can meet the adders, so it gets a
    // clock of its own. Elsewhere only a passed-on difference is restored,
    // and the adders take the stored word as it is.
    if (TWIST) begin : registered_head
        always_ff @(posedge clk) begin
            head_re <= unwrap(head_word[35:18], wrapped_head);
            head_im <= unwrap(head_word[17:0], wrapped_head);
        end

        assign operand_re = head_re;
        assign operand_im = head_im;
    end else begin : direct_head
        assign head_re = unwrap(head_word[35:18], wrapped_head);
        assign head_im = unwrap(head_word[17:0], wrapped_head);
        assign operand_re = 19'(signed'(head_word[35:18]));
        assign operand_im = 19'(signed'(head_word[17:0]));
    end

    // butterfly
    logic valid_now, first_now, push_now, second_half_now;
    logic [11:0] mark_now;
    logic [12:0] position_now;
    logic [HALF_BIT-1:0] slot_now;
    logic signed [18:0] re_now, im_now;

    assign valid_now = valid_pipe[STEPS-1];
    assign {first_now, push_now, second_half_now} = side_pipe[STEPS-1][SIDE_WIDTH-1:SIDE_WIDTH-3];
    assign {mark_now, position_now, slot_now, re_now, im_now} = side_pipe[STEPS-1][SIDE_WIDTH-5:0];

    logic signed [19:0] sum_re, sum_im, difference_re, difference_im;
    logic signed [18:0] top_re, top_im;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] bottom_re, bottom_im;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum_re = 20'(operand_re) + 20'(re_now);
    assign sum_im = 20'(operand_im) + 20'(im_now);
    assign difference_re = 20'(operand_re) - 20'(re_now);
    assign difference_im = 20'(operand_im) - 20'(im_now);

    if (FULL) begin : full_sum
        assign top_re = saturate(sum_re);
        assign top_im = saturate(sum_im);
        assign bottom_re = saturate(difference_re);
        assign bottom_im = saturate(difference_im);
    end else begin : halved_sum
        assign top_re = 19'((sum_re + 20'sd1) >>> 1);
        assign top_im = 19'((sum_im + 20'sd1) >>> 1);
        assign bottom_re = 19'((difference_re + 20'sd1) >>> 1);
        assign bottom_im = 19'((difference_im + 20'sd1) >>> 1);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            out_valid <= valid_now;
            write_enable <= valid_now;
        end
        out_first <= first_now;
        out_mark <= mark_now;
        out_push <= push_now;
        out_position <= position_now;
        out_re <= second_half_now ? top_re : head_re;
        out_im <= second_half_now ? top_im : head_im;
        write_slot <= slot_now;
        write_word <= second_half_now ? {bottom_re[17:0], bottom_im[17:0]} : {re_now[17:0], im_now[17:0]};
    end

endmodule
