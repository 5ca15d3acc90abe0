// Radio loss monitor in the local domain. The radio counts as lost when its
// PLL drops lock, when the divided radio clock stops toggling or when the
// deframer leaves frame. A loss resets the radio domain and holds the FIFO
// empty, and the hold ends only after the radio clock has run cleanly for
// CLEAN_CLOCKS local clocks, so relock needs no host action.
module rx_monitor #(
    parameter int TIMEOUT_CLOCKS = 16,
    parameter int RESET_CLOCKS   = 16,
    parameter int CLEAN_CLOCKS   = 1024
) (
    input  logic clk,
    input  logic rst,

    input  logic radio_pll_lock,
    input  logic clock_toggle,
    input  logic radio_in_frame,
    input  logic error_toggle,

    output logic fifo_hold,
    output logic radio_reset_request,
    output logic radio_ok,
    output logic radio_lost_pulse,
    output logic framing_error_pulse,
    output logic in_frame,
    output logic radio_pll_lock_sync
);

  localparam int GAP_BITS   = $clog2(TIMEOUT_CLOCKS + 1);
  localparam int COUNT_BITS = $clog2(CLEAN_CLOCKS > RESET_CLOCKS ? CLEAN_CLOCKS : RESET_CLOCKS);

  // Crossings from the radio domain
  logic clock_toggle_sync;
  logic error_pulse;

  sync_level lock_sync (
      .clk   (clk),
      .level (radio_pll_lock),
      .synced(radio_pll_lock_sync)
  );

  sync_level toggle_level_sync (
      .clk   (clk),
      .level (clock_toggle),
      .synced(clock_toggle_sync)
  );

  sync_level frame_sync (
      .clk   (clk),
      .level (radio_in_frame),
      .synced(in_frame)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_sync error_sync (
      .clk   (clk),
      .rst   (rst),
      .toggle(error_toggle),
      .pulse (error_pulse),
      .seen  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Radio clock activity
  logic                toggle_last;
  logic [GAP_BITS-1:0] gap_count;
  logic                clean;

  wire clock_alive = gap_count != GAP_BITS'(TIMEOUT_CLOCKS);

  always_ff @(posedge clk) begin
    toggle_last <= clock_toggle_sync;
    if (clock_toggle_sync != toggle_last)
      gap_count <= '0;
    else if (clock_alive)
      gap_count <= gap_count + 1'b1;
    clean <= clock_alive && radio_pll_lock_sync;

    if (rst) begin
      gap_count <= GAP_BITS'(TIMEOUT_CLOCKS);
      clean     <= 1'b0;
    end
  end

  // Loss, reset and hold-off
  // The hold counters start at 2^COUNT_BITS - N and end when their top
  // bit sets, so the end of a hold is a flop rather than a wide compare.
  typedef enum logic [1:0] {HOLD_RESET, HOLD_CLEAN, RUN} state_t;

  localparam logic [COUNT_BITS:0] RESET_START = (COUNT_BITS + 1)'(2 ** COUNT_BITS - RESET_CLOCKS);
  localparam logic [COUNT_BITS:0] CLEAN_START = (COUNT_BITS + 1)'(2 ** COUNT_BITS - CLEAN_CLOCKS);

  state_t              state;
  state_t              state_next;
  logic [COUNT_BITS:0] count;
  logic                in_frame_last;

  wire frame_lost = in_frame_last && !in_frame;
  wire count_end  = count[COUNT_BITS];
  wire running    = state == RUN && clean && in_frame;

  always_comb begin
    state_next = state;
    case (state)
      HOLD_RESET: if (count_end) state_next = HOLD_CLEAN;
      HOLD_CLEAN: if (clean && count_end) state_next = RUN;
      default:    if (!clean || frame_lost) state_next = HOLD_RESET;
    endcase
  end

  always_ff @(posedge clk) begin
    in_frame_last       <= in_frame;
    state               <= state_next;
    fifo_hold           <= state_next != RUN;
    radio_reset_request <= state_next == HOLD_RESET;
    radio_ok            <= running;
    radio_lost_pulse    <= radio_ok && !running;
    framing_error_pulse <= error_pulse;

    if (state_next == HOLD_RESET && state != HOLD_RESET)
      count <= RESET_START;
    else if (state_next == HOLD_CLEAN && (state != HOLD_CLEAN || !clean))
      count <= CLEAN_START;
    else if (state != RUN)
      count <= count + 1'b1;

    if (rst) begin
      state               <= HOLD_CLEAN;
      count               <= CLEAN_START;
      fifo_hold           <= 1'b1;
      radio_reset_request <= 1'b0;
      radio_ok            <= 1'b0;
      radio_lost_pulse    <= 1'b0;
      framing_error_pulse <= 1'b0;
    end
  end

endmodule
