// Radio link deframer. It slips all five lanes together until the frame lane
// shows 1111, which marks clock 0 of a sample time, and goes into frame at
// the first subframe marker after 64 legal sample times, taking the subframe
// number from clock 3 of the marker. In frame it counts CP and body samples,
// symbols and subframes itself, in the prefix mode that the register block
// fixed for each subframe, checks every frame lane group against that count
// and writes each body sample with its index n, symbol, subframe and mode.
// The last 64 CP samples are written ahead of the body with the prefix bit
// set and n = 1984 to 2047, the positions of the body samples they repeat.
// Four bad sample times in a subframe, a misplaced marker, a wrong subframe
// number at two markers in a row or a FIFO overflow take it out of frame. A
// wrong number at one marker only marks every word of that symbol 0 invalid,
// and so does a change of mode for every word of the last symbol before it.
module rx_deframer #(
    parameter int SETTLE_CLOCKS = 16
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [3:0]  frame_group,
    input  logic [15:0] data_word,
    input  logic        write_overflow,
    input  logic        next_extended,

    output logic        alignwd,
    output logic        write_valid,
    output logic [85:0] write_word,
    output logic        in_frame,
    output logic        error_toggle
);

  localparam logic [3:0] GROUP_START = 4'b1111;
  localparam logic [3:0] GROUP_ZERO  = 4'b0000;
  localparam logic [3:0] MARK_FIRST  = 4'b1001;
  localparam logic [3:0] MARK_OTHER  = 4'b0110;

  typedef enum logic [1:0] {HUNT, SLIP, TRACK, FRAME} state_t;

  state_t      state;
  logic [1:0]  phase;
  logic [2:0]  search_count;
  logic [4:0]  settle_count;
  logic [6:0]  legal_count;
  logic        mark_first;
  logic        mark_other;
  logic        sample_bad;
  logic        body;
  logic [10:0] position;
  logic [3:0]  symbol;
  logic [3:0]  subframe;
  logic [2:0]  error_count;
  logic        number_wrong;
  logic        error_event;
  logic [47:0] sample_head;
  logic        subframe_start;
  logic        cp_last;
  logic        cp_tail;
  logic [10:0] cp_offset;
  logic        body_last;
  logic [3:0]  group_expected;
  logic        extended;
  logic        extended_next;
  logic        symbol_last;
  logic        mode_change;

  // Group checks while acquiring
  wire group_start  = frame_group == GROUP_START;
  wire group_zero   = frame_group == GROUP_ZERO;
  wire group_mark   = frame_group == MARK_FIRST || frame_group == MARK_OTHER;
  wire group_number = frame_group <= 4'd9;

  logic group_legal;
  always_comb begin
    case (phase)
      2'd0:    group_legal = group_start;
      2'd1:    group_legal = group_zero;
      2'd2:    group_legal = group_zero || group_mark;
      default: group_legal = mark_other ? group_number && !group_zero : group_zero;
    endcase
  end

  // Group checks in frame
  // The position flags and the expected group are registered. The counts
  // only move at clock 3 and the flags are first needed for clock 2, so the
  // extra clock costs nothing.
  wire        long_cp      = symbol == 4'd0 || symbol == 4'd7;
  wire [3:0]  marker_group = subframe == 4'd0 ? MARK_FIRST : MARK_OTHER;
  wire [10:0] cp_length    = extended ? 11'd512 : long_cp ? 11'd160 : 11'd144;
  wire [10:0] fold         = extended ? 11'(dfc_pkg::FOLD_EXTENDED_CP) : 11'(dfc_pkg::FOLD_NORMAL_CP);

  // The FIFO starts and the NCO takes up its entry at n = 2048 - fold in
  // either mode, so both folds must be equal.
  if (dfc_pkg::FOLD_EXTENDED_CP != dfc_pkg::FOLD_NORMAL_CP) begin : fold_check
    $fatal(1, "rx_deframer: the extended-CP fold must equal the normal-CP fold");
  end

  always_ff @(posedge clk) begin
    subframe_start <= !body && position == 11'd0 && symbol == 4'd0;
    cp_last        <= position == cp_length - 11'd1;
    cp_tail        <= position >= cp_length - fold;
    cp_offset      <= extended ? 11'd1536 : long_cp ? 11'd1888 : 11'd1904;
    body_last      <= position == 11'd2047;
    symbol_last    <= symbol == (extended ? 4'd11 : 4'd13);

    case (phase)
      2'd0:    group_expected <= GROUP_ZERO;
      2'd1:    group_expected <= subframe_start ? marker_group : GROUP_ZERO;
      2'd2:    group_expected <= subframe_start ? subframe : GROUP_ZERO;
      default: group_expected <= GROUP_START;
    endcase
  end

  // A marker where none belongs, none where one does, or a wrong subframe
  // number after a wrong one at the last marker is a marker fault. Other
  // wrong groups are framing errors.
  wire group_wrong  = frame_group != group_expected;
  wire number_check = phase == 2'd3 && subframe_start;
  wire marker_fault = group_wrong &&
                      ((phase == 2'd2 && (group_zero || group_mark)) ||
                       (number_check && number_wrong));
  wire sample_error = sample_bad || group_wrong;
  wire fourth_error = !subframe_start && error_count == 3'd3 && sample_error;

  // Entry into frame and exit from it
  wire frame_entry = phase == 2'd3 && legal_count == 7'd64 && (mark_first || mark_other);
  wire frame_exit  = marker_fault || write_overflow || phase == 2'd3 && fourth_error;

  always_ff @(posedge clk) begin
    sample_head <= {sample_head[31:0], data_word};
    alignwd     <= 1'b0;
    write_valid <= 1'b0;
    error_event <= 1'b0;
    write_word  <= {extended, number_wrong && symbol == 4'd0 || mode_change && symbol_last,
                    sample_head, data_word, !body, body ? position : position + cp_offset,
                    symbol, subframe};

    if (state != HUNT)
      search_count <= '0;

    case (state)
      HUNT: begin
        if (group_start) begin
          state       <= TRACK;
          phase       <= 2'd1;
          legal_count <= '0;
          mark_first  <= 1'b0;
          mark_other  <= 1'b0;
        end else if (search_count == 3'd7) begin
          state        <= SLIP;
          alignwd      <= 1'b1;
          settle_count <= '0;
        end
        search_count <= search_count + 3'd1;
      end

      SLIP: begin
        settle_count <= settle_count + 5'd1;
        if (settle_count == 5'(SETTLE_CLOCKS - 1))
          state <= HUNT;
      end

      TRACK: begin
        phase <= phase + 2'd1;
        if (phase == 2'd2) begin
          mark_first <= frame_group == MARK_FIRST;
          mark_other <= frame_group == MARK_OTHER;
        end

        if (!group_legal) begin
          state <= HUNT;
        end else if (frame_entry) begin
          // The marker's sample time ends here, as CP sample 0 of symbol 0.
          state       <= FRAME;
          body        <= 1'b0;
          position    <= 11'd1;
          symbol      <= '0;
          subframe    <= frame_group;
          extended    <= next_extended;
          mode_change <= 1'b0;
          error_count <= '0;
          sample_bad  <= 1'b0;
          number_wrong <= 1'b0;
        end else if (phase == 2'd3 && legal_count != 7'd64) begin
          legal_count <= legal_count + 7'd1;
        end
      end

      FRAME: begin
        phase <= phase + 2'd1;
        if (group_wrong)
          sample_bad <= 1'b1;
        if (number_check)
          number_wrong <= group_wrong;

        if (marker_fault || write_overflow) begin
          state       <= HUNT;
          error_event <= marker_fault;
        end else if (phase == 2'd3) begin
          error_count <= subframe_start ? {2'd0, sample_error} : error_count + {2'd0, sample_error};
          error_event <= sample_error;
          if (fourth_error) begin
            state <= HUNT;
          end else begin
            write_valid <= body || cp_tail;
          end
        end

        // The register block fixed the next subframe's mode long before the
        // last symbol starts, so the synchronized level is settled here.
        if (phase == 2'd3 && !body && position == 11'd0 && symbol_last) begin
          extended_next <= next_extended;
          mode_change   <= next_extended != extended;
        end

        // Advance CP, body and symbol counts, which mean nothing once out of
        // frame
        if (phase == 2'd3) begin
          sample_bad <= 1'b0;
          if (!body) begin
            position <= cp_last ? 11'd0 : position + 11'd1;
            body     <= cp_last;
          end else begin
            position <= position + 11'd1;
            if (body_last) begin
              body <= 1'b0;
              if (symbol_last) begin
                symbol      <= '0;
                subframe    <= subframe == 4'd9 ? 4'd0 : subframe + 4'd1;
                extended    <= extended_next;
                mode_change <= 1'b0;
              end else begin
                symbol <= symbol + 4'd1;
              end
            end
          end
        end
      end
    endcase

    if (rst) begin
      state        <= HUNT;
      phase        <= '0;
      search_count <= '0;
      settle_count <= '0;
      legal_count  <= '0;
      mark_first   <= 1'b0;
      mark_other   <= 1'b0;
      sample_bad   <= 1'b0;
      body         <= 1'b0;
      position     <= '0;
      symbol       <= '0;
      subframe     <= '0;
      error_count  <= '0;
      number_wrong <= 1'b0;
      extended     <= 1'b0;
      extended_next <= 1'b0;
      mode_change  <= 1'b0;
      alignwd      <= 1'b0;
      write_valid  <= 1'b0;
      error_event  <= 1'b0;
    end
  end

  // In frame flag
  // It is cleared by rst without a clock, because the local side reads it
  // and a radio loss can stop clk with the flag still set. The power-up value
  // covers a start with no radio clock, where rst never has an edge.
  // verilator lint_off PROCASSINIT
  logic in_frame_flop = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or posedge rst)
    if (rst)
      in_frame_flop <= 1'b0;
    else
      in_frame_flop <= state == TRACK ? group_legal && frame_entry : state == FRAME && !frame_exit;

  assign in_frame = in_frame_flop;

  // The toggle has no reset, so that a radio reset never looks like an error
  // to the local side. It holds in rst instead, so an error_event left set by
  // a stopped clock is not sent when the clock returns.
  // verilator lint_off PROCASSINIT
  logic toggle = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk)
    if (error_event && !rst)
      toggle <= ~toggle;

  assign error_toggle = toggle;

endmodule
