// Every radio event (body sample 2047 with radio_ok) opens an entry that ages
// one per clock and hands its symbol to the mapper at a fixed age, so each
// slot of the baseband link starts exactly LINK_DELAY clocks after its event
// in either prefix mode. When radio_ok falls, a flywheel timer keeps making
// events with the symbol periods of the last radio symbol's prefix mode. At
// relock a radio symbol is taken if its slot clears the last slot handed out,
// or in place of a flywheel symbol whose event came less than REPLACE_CLOCKS
// earlier. Two entries are enough because events are at least 8,192 clocks
// apart and an entry lives fewer than 10,944 clocks.
module link_scheduler #(
    parameter int LINK_DELAY = 10944,
    parameter int DONE_LIMIT = 8960,
    parameter int SEND_LIMIT = 10880,
    parameter int SLOT_CLOCKS = 6408,
    parameter int REPLACE_CLOCKS = 64,
    parameter int FETCH_LEAD = 10
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic                  smp_valid,
    input  logic [10:0]           smp_index,
    input  logic [3:0]            smp_symbol,
    input  logic [3:0]            smp_subframe,
    input  logic [1:0]            smp_tag_slot,
    input  logic                  smp_tag_stale,
    input  logic                  smp_invalid,
    input  logic                  smp_extended,
    input  logic                  radio_ok,
    input  logic                  late_schedule,
    input  logic [4:0]            lock_flags,

    input  logic [2:0]            bin_done,
    input  logic [2:0]            bin_done_ok,
    input  logic [2:0][11:0]      bin_done_tag,
    input  logic [2:0]            buf_bank_of_done,

    output logic                  cln_start,
    output logic [11:0]           cln_tag,
    output logic [2:0]            cln_bank,
    output logic [2:0]            cln_ok,

    output logic                  fetch,
    output logic [1:0]            fetch_slot,
    output logic [2:0]            fetch_bank,

    output logic                  load,
    output logic                  load_valid,
    output logic [31:0]           load_header,

    output logic                  loop_reset_request
);

  localparam int CLEANUP_AGE = DONE_LIMIT;
  localparam int FETCH_AGE = LINK_DELAY - FETCH_LEAD;
  localparam int LOAD_AGE = LINK_DELAY - 1;
  localparam int AGE_BITS = $clog2(LINK_DELAY + 1);
  localparam int START_AGE = 2;
  localparam int EXTENDED_PERIOD = 10240;
  localparam int LEFT_BITS = 21;
  localparam int SINCE_BITS = $clog2(SLOT_CLOCKS) + 1;
  localparam int SINCE_TOP = (1 << SINCE_BITS) - 1;
  localparam logic [SINCE_BITS-1:0] SINCE_MAX = '1;
  localparam logic signed [LEFT_BITS-1:0] LEFT_MIN = {1'b1, {(LEFT_BITS - 1) {1'b0}}};

  typedef enum logic [1:0] {
    IDLE,
    RADIO,
    FLYWHEEL,
    WAIT
  } mode_t;

  function automatic logic [3:0] last_symbol(input logic extended);
    return extended ? 4'd11 : 4'd13;
  endfunction

  function automatic logic [3:0] symbol_after(input logic [3:0] symbol, input logic extended);
    return (symbol == last_symbol(extended)) ? 4'd0 : symbol + 4'd1;
  endfunction

  function automatic logic [3:0] subframe_after(input logic [3:0] symbol, input logic [3:0] subframe,
                                                input logic extended);
    if (symbol != last_symbol(extended))
      return subframe;
    return (subframe == 4'd9) ? 4'd0 : subframe + 4'd1;
  endfunction

  // The symbol period less one, because fly_left also counts down on the
  // clock that adds it. Written with the one taken off each constant, as a
  // subtraction after the choice costs a 21-bit chain.
  function automatic logic signed [LEFT_BITS-1:0] period_step(input logic [3:0] symbol, input logic extended);
    if (extended)
      return LEFT_BITS'(EXTENDED_PERIOD - 1);
    return (symbol == 4'd0 || symbol == 4'd7) ? LEFT_BITS'(8832 - 1) : LEFT_BITS'(8768 - 1);
  endfunction

  // radio events and radio_ok, registered
  // Every decision below is taken one clock after the input clock that it
  // concerns, and the ages and distances are counted so that the slots still
  // fall on the input clocks.
  logic        event_q;
  logic [11:0] event_tag;
  logic        event_invalid;
  logic        event_late;
  logic [4:0]  event_lock;
  logic [3:0]  event_next_symbol;
  logic [3:0]  event_next_subframe;
  logic        ok_q;
  logic        event_extended;

  always_ff @(posedge clk) begin
    event_q <= !rst && smp_valid && smp_index == 11'd2047 && radio_ok;
    event_tag <= {smp_extended, smp_tag_stale, smp_tag_slot, smp_subframe, smp_symbol};
    event_invalid <= smp_invalid;
    event_late <= late_schedule;
    event_lock <= lock_flags;
    event_next_symbol <= symbol_after(smp_symbol, smp_extended);
    event_next_subframe <= subframe_after(smp_symbol, smp_subframe, smp_extended);
    ok_q <= radio_ok;
  end

  assign event_extended = event_tag[11];

  // entries
  logic [1:0]                busy;
  logic [1:0]                is_radio;
  logic [AGE_BITS-1:0]       age [2];
  logic [11:0]               tag [2];
  logic [1:0]                late;
  logic [1:0]                invalid;
  logic [4:0]                lock [2];
  logic [2:0]                done_ok [2];
  logic [2:0]                bank [2];
  logic [1:0]                radio_lost;

  // flywheel: clocks from the input clock under decision to the next event
  // fly_extended is the prefix mode of the last radio symbol taken, which the
  // flywheel keeps for its periods, symbol numbers and tags.
  mode_t                     mode;
  logic signed [LEFT_BITS-1:0] fly_left;
  logic [3:0]                fly_symbol;
  logic [3:0]                fly_subframe;
  logic                      fly_extended;
  logic [SINCE_BITS-1:0]     since_last;

  logic fly_due;
  logic fly_in_time;
  logic fly_active;
  assign fly_active = (mode == FLYWHEEL) || ((mode == RADIO || mode == WAIT) && !ok_q);

  // The send limit is compared a clock ahead, on fly_left - 1, so that the
  // compare is off the path into the entries. fly_left - 1 is the next value
  // on every clock but a load or an advance, after which fly_left is a period
  // ahead and not due, so the flag is never read stale. Simulation checks it
  // against the direct compare wherever it is read.
  always_ff @(posedge clk)
    fly_in_time <= fly_left > -LEFT_BITS'(SEND_LIMIT - 1);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !event_q && mode != IDLE && fly_due && fly_active &&
        fly_in_time != (fly_left > -LEFT_BITS'(SEND_LIMIT)))
      $error("link_scheduler: send limit flag %b read stale at fly_left %0d", fly_in_time, fly_left);
`endif

  // relock tests against the last slot handed out, kept as flags equal to
  // since_last >= SLOT_CLOCKS (d_A) and, for a flywheel slot, since_last <
  // REPLACE_CLOCKS
  logic slot_clear;
  logic replace_window;
  logic last_flywheel;
  logic last_entry;

  logic take_radio;
  logic replace;
  logic drop_radio;
  logic take_flywheel;
  logic advance_flywheel;
  always_comb begin
    take_radio = 1'b0;
    replace = 1'b0;
    drop_radio = 1'b0;
    take_flywheel = 1'b0;
    advance_flywheel = 1'b0;
    if (event_q) begin
      case (mode)
        IDLE, RADIO: take_radio = 1'b1;
        default: begin
          take_radio = slot_clear || replace_window;
          replace = replace_window;
          drop_radio = !slot_clear && !replace_window;
          advance_flywheel = drop_radio && fly_due;
        end
      endcase
    end else if (mode != IDLE && fly_due) begin
      advance_flywheel = fly_active || mode == WAIT;
      take_flywheel = fly_active && fly_in_time;
    end
  end

  // fly_due is registered the same way, and a load or an advance clears it,
  // because fly_left is then a whole period ahead (period_step is at least
  // 8,767 clocks and fly_left is never that far behind at an advance).
  always_ff @(posedge clk)
    if (rst)
      fly_due <= 1'b1;
    else if (take_radio || advance_flywheel)
      fly_due <= 1'b0;
    else
      fly_due <= fly_left <= 1;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && fly_due != (fly_left <= 0))
      $error("link_scheduler: due flag %b at fly_left %0d", fly_due, fly_left);
`endif

  logic create;
  logic [AGE_BITS-1:0] create_age;
  logic free_slot;
  logic [1:0] loading;
  assign create = (take_radio && !replace) || take_flywheel;
  assign create_age = event_q ? AGE_BITS'(START_AGE) : AGE_BITS'(START_AGE) - AGE_BITS'(fly_left);
  assign free_slot = busy[0];
  assign loading[0] = !busy[0] || (replace && !last_entry);
  assign loading[1] = !busy[1] || (replace && last_entry);

  // done pulses matched by tag inside the window
  // The match is kept as a net of its own, so that synthesis names the tag
  // compares after it and not after the cleanup start copies at the top level.
  (* keep *) logic [2:0] done_match [2];
  logic [2:0]      done_at_create;
  always_comb begin
    for (int entry = 0; entry < 2; entry++)
      for (int unit = 0; unit < 3; unit++)
        done_match[entry][unit] = busy[entry] && is_radio[entry] && bin_done[unit] &&
                                  bin_done_ok[unit] && bin_done_tag[unit] == tag[entry] &&
                                  age[entry] <= AGE_BITS'(CLEANUP_AGE);
    for (int unit = 0; unit < 3; unit++)
      done_at_create[unit] = bin_done[unit] && bin_done_ok[unit] && bin_done_tag[unit] == event_tag;
  end

  // entry state
  // A free entry loads the fields of a possible new symbol on every clock, so
  // only its busy flag waits for the decision. A replacing radio event loads
  // over the flywheel symbol in place, and that entry stays busy.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!loading[entry]) begin
        age[entry] <= age[entry] + 1'b1;
        if (!ok_q)
          radio_lost[entry] <= 1'b1;
        for (int unit = 0; unit < 3; unit++)
          if (done_match[entry][unit]) begin
            done_ok[entry][unit] <= 1'b1;
            bank[entry][unit] <= buf_bank_of_done[unit];
          end
      end else begin
        is_radio[entry] <= event_q;
        age[entry] <= create_age;
        radio_lost[entry] <= !ok_q;
        late[entry] <= event_late;
        invalid[entry] <= event_invalid;
        lock[entry] <= event_lock;
        if (event_q) begin
          tag[entry] <= event_tag;
          done_ok[entry] <= done_at_create;
          for (int unit = 0; unit < 3; unit++)
            bank[entry][unit] <= done_at_create[unit] && buf_bank_of_done[unit];
        end else begin
          tag[entry] <= {fly_extended, 3'b000, fly_subframe, fly_symbol};
          done_ok[entry] <= '0;
          bank[entry] <= '0;
        end
      end
    end

    if (rst) begin
      busy <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++)
        if (busy[entry] && age[entry] == AGE_BITS'(LOAD_AGE))
          busy[entry] <= 1'b0;
      if (create)
        busy[free_slot] <= 1'b1;
    end

    if (create)
      last_entry <= free_slot;
  end

  // mode and flywheel timeline
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      fly_left <= '0;
      since_last <= SINCE_MAX;
      slot_clear <= 1'b1;
      replace_window <= 1'b0;
      last_flywheel <= 1'b0;
      fly_symbol <= '0;
      fly_subframe <= '0;
      fly_extended <= 1'b0;
    end else begin
      if (fly_left != LEFT_MIN)
        fly_left <= fly_left - 1'b1;
      if (since_last != SINCE_MAX)
        since_last <= since_last + 1'b1;
      slot_clear <= since_last >= SINCE_BITS'(SLOT_CLOCKS);
      replace_window <= last_flywheel && since_last < SINCE_BITS'(REPLACE_CLOCKS);

      if (take_radio) begin
        mode <= RADIO;
        fly_left <= period_step(event_next_symbol, event_extended);
        fly_symbol <= event_next_symbol;
        fly_subframe <= event_next_subframe;
        fly_extended <= event_extended;
        since_last <= SINCE_BITS'(2);
        slot_clear <= 1'b0;
        replace_window <= 1'b0;
        last_flywheel <= 1'b0;
      end else begin
        if (drop_radio)
          mode <= WAIT;
        else if (fly_active && mode != IDLE)
          mode <= FLYWHEEL;
        if (advance_flywheel) begin
          fly_left <= fly_left + period_step(symbol_after(fly_symbol, fly_extended), fly_extended);
          fly_symbol <= symbol_after(fly_symbol, fly_extended);
          fly_subframe <= subframe_after(fly_symbol, fly_subframe, fly_extended);
        end
        if (take_flywheel) begin
          since_last <= (fly_left <= LEFT_BITS'(2 - SINCE_TOP)) ? SINCE_MAX : SINCE_BITS'(2 - fly_left);
          slot_clear <= fly_left < LEFT_BITS'(2 - SLOT_CLOCKS);
          replace_window <= fly_left > LEFT_BITS'(1 - REPLACE_CLOCKS);
          last_flywheel <= 1'b1;
        end
      end
    end
  end

  // age decode
  // A symbol that the receiver marked invalid gets no cleanup window, which
  // includes the last symbol before every change of prefix mode.
  logic [1:0] at_cleanup;
  logic [1:0] at_fetch;
  logic [1:0] at_prepare;
  always_comb
    for (int entry = 0; entry < 2; entry++) begin
      at_cleanup[entry] = busy[entry] && is_radio[entry] && !invalid[entry] &&
                          age[entry] == AGE_BITS'(CLEANUP_AGE);
      at_fetch[entry] = busy[entry] && age[entry] == AGE_BITS'(FETCH_AGE);
      at_prepare[entry] = busy[entry] && age[entry] == AGE_BITS'(LOAD_AGE - 1);
    end

  logic cleanup_entry;
  logic fetch_entry;
  logic prepare_entry;
  assign cleanup_entry = at_cleanup[1];
  assign fetch_entry = at_fetch[1];
  assign prepare_entry = at_prepare[1];

  always_comb begin
    cln_start = !rst && |at_cleanup;
    cln_tag = tag[cleanup_entry];
    cln_ok = done_ok[cleanup_entry] | done_match[cleanup_entry];
    for (int unit = 0; unit < 3; unit++)
      cln_bank[unit] = done_match[cleanup_entry][unit] ? buf_bank_of_done[unit] : bank[cleanup_entry][unit];
  end

  // hand-over to the mapper
  assign fetch = |at_fetch;
  assign fetch_slot = tag[fetch_entry][9:8];
  assign fetch_bank = bank[fetch_entry];

  // The header is prepared one clock ahead. Only radio_ok of the last two
  // clocks before the slot is added on the load clock itself.
  logic        load_radio;
  logic [7:0]  load_numbers;
  logic [6:0]  load_flags;
  logic        load_extended;
  always_ff @(posedge clk) begin
    load <= !rst && |at_prepare;
    load_radio <= is_radio[prepare_entry] && &done_ok[prepare_entry] && !radio_lost[prepare_entry] &&
                  !invalid[prepare_entry] && ok_q;
    load_numbers <= tag[prepare_entry][7:0];
    load_flags <= {tag[prepare_entry][10], late[prepare_entry], lock[prepare_entry]};
    load_extended <= tag[prepare_entry][11];
  end

  // the extended-CP bit stays in the header of an invalid symbol
  assign load_valid = load_radio && ok_q && radio_ok;
  assign load_header = load_valid ? {8'hC5, load_numbers, 1'b1, load_flags, load_extended, 7'd0} :
                                    {8'hC5, load_numbers, 8'h00, load_extended, 7'd0};

  // loop reset request, held 16 clocks past the loss
  // The request leaves from a register, set exactly when loop_hold is not
  // zero, because it crosses the die to the loop engine.
  logic [4:0] loop_hold;
  always_ff @(posedge clk) begin
    if (rst || !radio_ok)
      loop_hold <= 5'd16;
    else if (loop_hold != '0)
      loop_hold <= loop_hold - 1'b1;
    loop_reset_request <= rst || !radio_ok || loop_hold > 5'd1;
  end

  // simulation checks
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && create && &busy)
      $error("link_scheduler: third pending symbol");
`endif

endmodule
