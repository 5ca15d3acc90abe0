// Radio link receiver. Five IDDRX2F cells on the radio edge clock give 4 bits
// per lane and radio clock, the deframer aligns and tracks them and writes
// the last 64 CP samples and the body of each symbol into a dual-clock FIFO,
// with the prefix mode that the register block fixed for the subframe. The
// local side reads each sample out as soon as it shows, at least four clocks
// apart. The loss monitor watches the radio from the local domain and resets
// the radio side and the FIFO when it goes away.
module radio_rx #(
    // DELAYG taps for data lanes 3 to 0, 7 bits each, lane 0 in bits 6:0
    parameter logic [27:0] DATA_DELAY  = '0,
    parameter logic [6:0]  FRAME_DELAY = '0
) (
    input  logic        radio_sclk,
    input  logic        radio_eclk,
    // radio_rst clears the deframer's in_frame without a clock and is a
    // synchronous reset elsewhere, by design.
    // verilator lint_off SYNCASYNCNET
    input  logic        radio_rst,
    // verilator lint_on SYNCASYNCNET
    input  logic        radio_ddr_rst,
    input  logic        radio_pll_lock,
    input  logic [3:0]  radio_data,
    input  logic        radio_frame,

    input  logic        local_clk,
    input  logic        local_rst,
    output logic        radio_reset_request,

    output logic        smp_valid,
    output logic [63:0] smp_data,
    output logic        smp_prefix,
    output logic [10:0] smp_index,
    output logic [3:0]  smp_symbol,
    output logic [3:0]  smp_subframe,
    output logic        smp_invalid,
    output logic        smp_extended,
    input  logic        next_extended,

    output logic        radio_ok,
    output logic        radio_lost_pulse,
    output logic        framing_error_pulse,
    output logic        in_frame,
    output logic [9:0]  fifo_level,
    output logic        radio_pll_lock_sync
);

  // Capture
  logic       alignwd;
  logic [4:0] lane_pad;
  logic [4:0] lane_delayed;
  logic [3:0] lane_group [5];

  localparam logic [34:0] LANE_DELAY = {FRAME_DELAY, DATA_DELAY};

  assign lane_pad = {radio_frame, radio_data};

  for (genvar lane = 0; lane < 5; lane++) begin : capture
    DELAYG #(
        .DEL_MODE ("USER_DEFINED"),
        .DEL_VALUE(LANE_DELAY[7*lane +: 7])
    ) delay (
        .A(lane_pad[lane]),
        .Z(lane_delayed[lane])
    );

    // Q0 is the first bit received, which is the group's MSB.
    IDDRX2F deserializer (
        .D      (lane_delayed[lane]),
        .SCLK   (radio_sclk),
        .ECLK   (radio_eclk),
        .RST    (radio_ddr_rst),
        .ALIGNWD(alignwd),
        .Q0     (lane_group[lane][3]),
        .Q1     (lane_group[lane][2]),
        .Q2     (lane_group[lane][1]),
        .Q3     (lane_group[lane][0])
    );
  end

  logic [3:0]  frame_group;
  logic [15:0] data_word;

  always_ff @(posedge radio_sclk) begin
    frame_group <= lane_group[4];
    data_word   <= {lane_group[0], lane_group[1], lane_group[2], lane_group[3]};
  end

  // Radio clock activity toggle
  // The divider has no reset, so that the local monitor still sees the clock
  // while the radio domain is held in reset.
  // verilator lint_off PROCASSINIT
  logic [2:0] clock_divider = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge radio_sclk)
    clock_divider <= clock_divider + 3'd1;

  // Prefix mode of the next subframe
  // In frame the level changes only at a cutoff, thousands of sample times
  // away from the clocks at which the deframer takes it.
  logic next_extended_sync;

  sync_level mode_sync (
      .clk   (radio_sclk),
      .level (next_extended),
      .synced(next_extended_sync)
  );

  // Deframer
  logic        write_valid;
  logic [85:0] write_word;
  logic        write_overflow;
  logic        radio_in_frame;
  logic        error_toggle;

  rx_deframer deframer (
      .clk           (radio_sclk),
      .rst           (radio_rst),
      .frame_group   (frame_group),
      .data_word     (data_word),
      .write_overflow(write_overflow),
      .next_extended (next_extended_sync),
      .alignwd       (alignwd),
      .write_valid   (write_valid),
      .write_word    (write_word),
      .in_frame      (radio_in_frame),
      .error_toggle  (error_toggle)
  );

  // Sample FIFO
  // The write side is reset from the local hold, never by radio_rst. A write
  // pointer that jumped to zero while the reader runs would look like a
  // burst of new words. Writes are gated with radio_rst because its assertion
  // is asynchronous, so after a clock stop the deframer's last write_valid is
  // still set at the first edge.
  // fifo_hold is the asynchronous reset of the write side's synchronizer and
  // a synchronous hold on the read side, by design.
  // verilator lint_off SYNCASYNCNET
  logic        fifo_hold;
  // verilator lint_on SYNCASYNCNET
  logic        write_rst;
  logic        read_valid;
  logic [85:0] read_word;

  wire fifo_write = write_valid && !radio_rst;

  reset_sync write_reset_sync (
      .clk (radio_sclk),
      .arst(fifo_hold),
      .rst (write_rst)
  );

  // The FIFO starts at a prefix sample -64, so the first symbol after a reset
  // comes with its whole CP tail.
  rx_fifo #(.WIDTH(86)) fifo (
      .write_clk     (radio_sclk),
      .write_rst     (write_rst),
      .write_valid   (fifo_write),
      .write_first   (write_word[19] && write_word[18:8] == dfc_pkg::FOLD_FIRST_NORMAL_CP),
      .write_word    (write_word),
      .write_overflow(write_overflow),
      .read_clk      (local_clk),
      .read_rst      (local_rst),
      .read_hold     (fifo_hold),
      .read_valid    (read_valid),
      .read_word     (read_word),
      .level         (fifo_level)
  );

  assign smp_valid    = read_valid;
  assign smp_data     = read_word[83:20];
  assign smp_prefix   = read_word[19];
  assign smp_index    = read_word[18:8];
  assign smp_symbol   = read_word[7:4];
  assign smp_subframe = read_word[3:0];
  assign smp_invalid  = read_word[84];
  assign smp_extended = read_word[85];

  // Loss monitor
  rx_monitor monitor (
      .clk                (local_clk),
      .rst                (local_rst),
      .radio_pll_lock     (radio_pll_lock),
      .clock_toggle       (clock_divider[2]),
      .radio_in_frame     (radio_in_frame),
      .error_toggle       (error_toggle),
      .fifo_hold          (fifo_hold),
      .radio_reset_request(radio_reset_request),
      .radio_ok           (radio_ok),
      .radio_lost_pulse   (radio_lost_pulse),
      .framing_error_pulse(framing_error_pulse),
      .in_frame           (in_frame),
      .radio_pll_lock_sync(radio_pll_lock_sync)
  );

endmodule
