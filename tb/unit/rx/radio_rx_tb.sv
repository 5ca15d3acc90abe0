// Radio receiver testbench, bit-serial radio link with a drifting clock
module radio_rx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PI            = 3.141592653589793;
  localparam real RADIO_PERIOD  = 1000.0 / 122.88;
  localparam real REF_PERIOD    = 1000.0 / 30.72;
  localparam real LOCAL_PERIOD  = 1000.0 / 122.88;
  localparam real DRIFT_PPM     = 100.0;
  localparam real DRIFT_CYCLE   = 7.0e6;

  // Bounds checked by the scenario, in local clocks
  localparam int  LOCK_LOSS_CLOCKS  = 5;
  localparam int  FRAME_LOSS_CLOCKS = 4;
  localparam int  CLOCK_LOSS_CLOCKS = 22;
  localparam int  LATENCY_CLOCKS    = 24;
  localparam int  RESET_FRAME_CLOCKS = 3;

  // Time from the radio being usable again to the receiver being ready for
  // the next marker, in ns. It covers the PLL model's lock time, the start-up
  // sequencer, the hold-off and 64 sample times of acquisition.
  localparam real RELOCK_NS = 20000.0;

  typedef struct packed {
    longint      sent_ps;
    longint      serial;
    logic        extended;
    logic        invalid;
    logic [3:0]  subframe;
    logic [3:0]  symbol;
    logic        prefix;
    logic [10:0] index;
    logic [63:0] data;
  } entry_t;

  int    errors = 0;
  string flip;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %.3f us: %s", $realtime / 1000.0, message);
    if (flip != "")
      $fatal(1, "FAIL radio_rx_tb: stopped at the first error with flip=%0s", flip);
    if (errors > 20)
      $fatal(1, "FAIL radio_rx_tb: too many errors");
  endtask

  // Run options
  int  skew;
  bit  short_run;
  bit  overflow_run;
  bit  numbers_run;
  bit  extended_run;
  bit  change_run;
  bit  stopped_run;
  bit  powerup_run;
  real rate_scale;
  real drift_phase;

  initial begin
    if (!$value$plusargs("skew=%d", skew))
      skew = 0;
    short_run = $test$plusargs("short");

    // The overflow run sends 30 % fast, which the read side cannot follow.
    overflow_run = $test$plusargs("overflow");
    rate_scale = overflow_run ? 1.3 : 1.0;

    // The numbers run goes through the subframe number rule, and flip=NAME
    // inverts one of its expectations, so that run must fail.
    numbers_run = $test$plusargs("numbers");

    // The extended run locks and relocks in extended CP, and the change run
    // goes from normal to extended CP and back, in frame and across a loss.
    extended_run = $test$plusargs("extended");
    change_run   = $test$plusargs("change");

    // The stopped run holds the radio stopped in frame through an external
    // reset, and the power-up run never starts the radio clock.
    stopped_run = $test$plusargs("stopped");
    powerup_run = $test$plusargs("powerup");
    if (!$value$plusargs("flip=%s", flip))
      flip = "";
    drift_phase = 2.0 * PI * skew / 4.0;
  end

  // Board clocks and pins
  logic       ref_clk     = 1'b0;
  logic       reset_n     = 1'b0;
  logic       radio_clk   = 1'b0;
  logic [3:0] radio_data  = '0;
  logic       radio_frame = 1'b0;

  // Edges are placed on absolute times, because delays rounded to 1 ps
  // would move each clock by hundreds of ppm.
  real ref_edge = 0.0;

  always begin
    ref_edge += REF_PERIOD / 2.0;
    #(ref_edge - $realtime);
    ref_clk = !ref_clk;
  end

  // Clocking and resets
  logic radio_eclk, radio_sclk, radio_pll_lock, radio_ddr_rst, radio_rst;
  logic local_eclk, local_clk, local_pll_lock, local_ddr_rst, local_rst;
  logic loop_clk, loop_rst;
  logic radio_reset_request;
  logic radio_reset_inject = 1'b0;
  logic local_reset_inject = 1'b0;

  dfc_clocking clocks (
      .radio_clk          (radio_clk),
      .ref_clk            (ref_clk),
      .reset_n            (reset_n),
      .radio_reset_request(radio_reset_request || radio_reset_inject),
      .loop_reset_request (1'b0),
      .radio_eclk         (radio_eclk),
      .radio_sclk         (radio_sclk),
      .radio_pll_lock     (radio_pll_lock),
      .radio_ddr_rst      (radio_ddr_rst),
      .radio_rst          (radio_rst),
      .local_eclk         (local_eclk),
      .local_clk          (local_clk),
      .local_pll_lock     (local_pll_lock),
      .local_ddr_rst      (local_ddr_rst),
      .local_rst          (local_rst),
      .loop_clk           (loop_clk),
      .loop_rst           (loop_rst)
  );

  wire rx_local_rst = local_rst || local_reset_inject;

  logic control_extended = 1'b0;
  logic next_extended    = 1'b0;

  // Device under test
  logic        smp_valid;
  logic [63:0] smp_data;
  logic        smp_prefix;
  logic [10:0] smp_index;
  logic [3:0]  smp_symbol;
  logic [3:0]  smp_subframe;
  logic        smp_invalid;
  logic        smp_extended;
  logic        radio_ok;
  logic        radio_lost_pulse;
  logic        framing_error_pulse;
  logic        in_frame;
  logic [9:0]  fifo_level;
  logic        radio_pll_lock_sync;

  radio_rx dut (
      .radio_sclk         (radio_sclk),
      .radio_eclk         (radio_eclk),
      .radio_rst          (radio_rst),
      .radio_ddr_rst      (radio_ddr_rst),
      .radio_pll_lock     (radio_pll_lock),
      .radio_data         (radio_data),
      .radio_frame        (radio_frame),
      .local_clk          (local_clk),
      .local_rst          (rx_local_rst),
      .radio_reset_request(radio_reset_request),
      .smp_valid          (smp_valid),
      .smp_data           (smp_data),
      .smp_prefix         (smp_prefix),
      .smp_index          (smp_index),
      .smp_symbol         (smp_symbol),
      .smp_subframe       (smp_subframe),
      .smp_invalid        (smp_invalid),
      .smp_extended       (smp_extended),
      .next_extended      (next_extended),
      .radio_ok           (radio_ok),
      .radio_lost_pulse   (radio_lost_pulse),
      .framing_error_pulse(framing_error_pulse),
      .in_frame           (in_frame),
      .fifo_level         (fifo_level),
      .radio_pll_lock_sync(radio_pll_lock_sync)
  );

  // Register block side of the prefix mode. control_extended stands for
  // CONTROL.EXTENDED_CP. The cutoff copies it, and out of frame or in a
  // local reset the mode of the next subframe follows it.
  wire cutoff = smp_valid && !smp_prefix && smp_index == 11'd0 && smp_symbol == 4'd0;

  always @(posedge local_clk)
    if (rx_local_rst || !radio_ok || cutoff)
      next_extended <= control_extended;

  // Radio source
  int          source_subframe;
  int          source_symbol;
  int          source_position;
  bit          source_body;
  int          source_clock;
  bit          source_extended;
  bit          source_next_extended;
  bit          source_change;
  longint      source_serial;
  logic [63:0] source_sample;
  bit          source_on = 1'b0;
  int          source_skew;
  bit          stop_request = 1'b0;
  bit          jump_request = 1'b0;
  int          jump_subframe;
  int          jump_symbol;
  int          misnumber_markers = 0;
  int          misnumber_value;
  bit          misnumbered;
  bit          misnumbered_last;
  bit          source_invalid;
  bit          single_wrong;
  int          clock2_markers = 0;
  logic [3:0]  clock2_value;
  int          stray_requests = 0;
  logic [3:0]  stray_number;
  bit          clock2_override;
  bit          stray;
  longint      fault_serial;
  real         fault_time;
  int          corrupt_requests = 0;
  int          corruptions_sent;
  logic [4:0]  bit_queue [$];
  real         period;
  real         slot_edge;
  // Icarus has no queues of structs, so entries are queued as plain vectors.
  logic [$bits(entry_t)-1:0] expected [$];

  function automatic logic [63:0] sample_value(input longint serial);
    logic [63:0] z;
    z = serial * 64'h9E3779B97F4A7C15 + 64'h0123456789ABCDEF;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // A radio that starts afresh sends the prefix that CONTROL holds, and
  // from then on the prefix that the register block fixed for each subframe,
  // so that the cell and the register agree.
  task automatic source_place(input int subframe, input int symbol);
    source_subframe      = subframe;
    source_extended      = control_extended;
    source_next_extended = control_extended;
    source_change        = 1'b0;
    source_symbol        = source_extended && symbol > 11 ? 11 : symbol;
    source_position      = 0;
    source_body          = 1'b0;
    source_clock         = 0;
    if (change_run)
      $display("- model place %0d %0d %0d %0d", source_serial, subframe, source_symbol, source_extended);
  endtask

  function automatic int last_symbol(input bit extended);
    return extended ? 11 : 13;
  endfunction

  // The change run logs the source's timeline, every CONTROL write and every
  // body on the stream for model_check.py.
  always @(control_extended)
    if (change_run)
      $display("- model write %0d %0d", source_serial, control_extended);

  // One radio clock of frame lane group and data word
  task automatic source_groups(output logic [3:0] frame_group, output logic [15:0] word);
    int cp_length;
    int expected_subframe;
    bit marker;
    bit invalid;

    if (source_clock == 0) begin
      if (jump_request) begin
        source_place(jump_subframe, jump_symbol);
        jump_request = 1'b0;
      end
      source_sample = sample_value(source_serial);

      // The next subframe's mode, taken where the deframer takes it
      // Out of frame the level follows CONTROL, also before the local clock runs.
      if (!source_body && source_position == 0 && source_symbol == last_symbol(source_extended)) begin
        source_next_extended = radio_ok ? next_extended : control_extended;
        source_change        = source_next_extended != source_extended;
      end
    end

    // The next misnumber_markers markers carry misnumber_value in clock 3.
    // Symbol 0 after the first of a run is expected invalid, and the second
    // of a run takes the receiver out of frame.
    marker = !source_body && source_position == 0 && source_symbol == 0;
    if (marker && source_clock == 0) begin
      misnumbered      = misnumber_markers > 0 && misnumber_value != source_subframe;
      single_wrong     = misnumbered && !misnumbered_last;
      source_invalid   = single_wrong && flip != "invalid";
      misnumbered_last = misnumbered;
      if (misnumber_markers > 0)
        misnumber_markers--;
      if (misnumbered && !single_wrong) begin
        fault_serial = source_serial;
        fault_time   = $realtime;
      end
    end

    // The next clock2_markers markers carry clock2_value in clock 2 (0000
    // drops the marker and its number), and the next stray_requests other
    // sample times a marker 0110 with stray_number.
    if (source_clock == 0) begin
      clock2_override = marker && clock2_markers > 0;
      stray           = !marker && stray_requests > 0;
      if (clock2_override)
        clock2_markers--;
      if (stray)
        stray_requests--;
      if (clock2_override || stray) begin
        fault_serial = source_serial;
        fault_time   = $realtime;
      end
    end

    case (source_clock)
      0:       frame_group = 4'b1111;
      2:       frame_group = stray ? 4'b0110 : !marker ? 4'b0000 : clock2_override ? clock2_value :
                             source_subframe == 0 ? 4'b1001 : 4'b0110;
      3:       frame_group = stray ? stray_number : !marker || clock2_override && clock2_value == 4'b0000 ?
                             4'b0000 : misnumbered ? 4'(misnumber_value) : 4'(source_subframe);
      default: frame_group = 4'b0000;
    endcase
    if (source_clock == 1 && corrupt_requests > 0) begin
      frame_group = 4'b0100;
      corrupt_requests--;
      corruptions_sent++;
    end
    word = source_sample[63 - 16 * source_clock -: 16];

    if (source_clock == 3) begin
      // CP tail as n 1984 to 2047 with the prefix bit, then the body
      cp_length = source_extended ? 512 : (source_symbol == 0 || source_symbol == 7) ? 160 : 144;
      expected_subframe = (flip == "number" && single_wrong) ?
                          misnumber_value : source_subframe;
      invalid = source_invalid && source_symbol == 0 ||
                source_change && source_symbol == last_symbol(source_extended);
      if (source_body)
        expected.push_back({longint'(($realtime + (3 + source_skew) * period / 4.0) * 1000.0),
                            source_serial, source_extended, invalid,
                            4'(expected_subframe), 4'(source_symbol), 1'b0, 11'(source_position),
                            source_sample});
      else if (source_position >= cp_length - 64)
        expected.push_back({longint'(($realtime + (3 + source_skew) * period / 4.0) * 1000.0),
                            source_serial, source_extended, invalid,
                            4'(expected_subframe), 4'(source_symbol), 1'b1,
                            11'(source_position + 2048 - cp_length), source_sample});

      // Advance
      source_serial++;
      if (!source_body) begin
        source_position++;
        if (source_position == cp_length) begin
          source_body     = 1'b1;
          source_position = 0;
        end
      end else begin
        source_position++;
        if (source_position == 2048) begin
          source_body     = 1'b0;
          source_position = 0;
          source_symbol++;
          if (source_symbol > last_symbol(source_extended)) begin
            source_symbol   = 0;
            source_subframe = (source_subframe + 1) % 10;
            source_extended = source_next_extended;
            source_change   = 1'b0;
          end
        end
      end
    end
    source_clock = (source_clock + 1) % 4;
  endtask

  // Serializer, MSB first, the clock's rising edge on the first bit slot. The
  // lanes run source_skew bit slots behind the clock.
  logic [3:0]  frame_group;
  logic [15:0] word;

  initial begin
    forever begin
      if (!source_on) begin
        radio_clk   = 1'b0;
        radio_data  = '0;
        radio_frame = 1'b0;
        wait (source_on);
        slot_edge = $realtime;
        bit_queue.delete();
        repeat (source_skew) bit_queue.push_back(5'b0);
      end

      if (source_clock == 0 && stop_request) begin
        if (change_run)
          $display("- model stop %0d", source_serial);
        source_on    = 1'b0;
        stop_request = 1'b0;
      end else begin
        period = RADIO_PERIOD / rate_scale * (1.0 + DRIFT_PPM * 1.0e-6 *
                                 $sin(2.0 * PI * $realtime / DRIFT_CYCLE + drift_phase));
        source_groups(frame_group, word);
        for (int b = 3; b >= 0; b--)
          bit_queue.push_back({frame_group[b], word[b], word[4 + b], word[8 + b], word[12 + b]});
        for (int slot = 0; slot < 4; slot++) begin
          {radio_frame, radio_data} = bit_queue.pop_front();
          if (slot == 0)
            radio_clk = 1'b1;
          if (slot == 2)
            radio_clk = 1'b0;
          slot_edge += period / 4.0;
          #(slot_edge - $realtime);
        end
      end
    end
  end

  task automatic wait_source(input int subframe, input int symbol, input int index);
    wait (source_subframe == subframe && source_symbol == symbol && source_body &&
          source_position == index);
  endtask

  // Output checker
  bit     gap_allowed;
  bit     resume_subframe;
  real    ready_time;
  int     gaps;
  int     lost_pulses;
  int     error_pulses;
  int     samples_checked = 0;
  int     invalid_samples;
  int     extended_samples;
  longint last_valid_clock;
  longint local_clocks;
  real    latency_min = 1.0e9;
  real    latency_max = 0.0;
  int     last_index;
  logic [63:0] last_data;
  logic [63:0] data_before_gap;
  int     slips;
  longint event_clock = -1;
  int     event_symbol;
  bit     event_extended;
  longint event_spacing;
  int     period_clocks;
  longint spacing_min = 100;
  longint spacing_max = -100;
  longint extended_spacing_min = 100000;
  longint extended_spacing_max = -100000;
  int     extended_events;

  task automatic check_sample();
    entry_t entry;
    bit     found;
    int     skipped;
    int     missed;
    real    latency;

    found   = 1'b0;
    skipped = 0;
    missed  = 0;
    while (expected.size() > 0 && !found) begin
      entry = entry_t'(expected.pop_front());
      if (entry.subframe == smp_subframe && entry.symbol == smp_symbol && entry.prefix == smp_prefix &&
          entry.index == smp_index) begin
        found = 1'b1;
      end else begin
        skipped++;
        if (entry.prefix && entry.index == 11'd1984 && real'(entry.sent_ps) / 1000.0 > ready_time &&
            (!resume_subframe || entry.symbol == 0))
          missed++;
      end
    end

    if (!found) begin
      fail($sformatf("sample subframe %0d symbol %0d n %0d was never sent",
                     smp_subframe, smp_symbol, smp_index));
      return;
    end
    if (entry.data != smp_data)
      fail($sformatf("data of subframe %0d symbol %0d n %0d is %h, sent %h",
                     smp_subframe, smp_symbol, smp_index, smp_data, entry.data));
    if (entry.invalid != smp_invalid)
      fail($sformatf("subframe %0d symbol %0d n %0d has invalid = %0d", smp_subframe, smp_symbol, smp_index,
                     smp_invalid));
    if (entry.extended != smp_extended)
      fail($sformatf("subframe %0d symbol %0d n %0d has extended = %0d", smp_subframe, smp_symbol, smp_index,
                     smp_extended));
    if (smp_invalid)
      invalid_samples++;
    if (smp_extended)
      extended_samples++;

    if (skipped > 0) begin
      if (!gap_allowed)
        fail($sformatf("%0d samples lost before subframe %0d symbol %0d n %0d",
                       skipped, smp_subframe, smp_symbol, smp_index));
      if (!smp_prefix || smp_index != 11'd1984)
        fail($sformatf("stream resumed at n %0d, prefix %0d", smp_index, smp_prefix));
      if (missed > 0)
        fail($sformatf("%0d chances to resume were missed", missed));
      $display("gap %0d: %0d samples dropped after n %0d, resumed at subframe %0d symbol %0d n -64",
               gaps, skipped, last_index, smp_subframe, smp_symbol);
      data_before_gap = last_data;
      gap_allowed = 1'b0;
      gaps++;
    end

    // From the sample's last bit at the pins to the clock with smp_valid high
    latency = $realtime - LOCAL_PERIOD - real'(entry.sent_ps) / 1000.0;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > LATENCY_CLOCKS * LOCAL_PERIOD && !overflow_run)
      fail($sformatf("sample latency %.1f ns", latency));

    // Symbol events of consecutive symbols are a symbol period apart, give or
    // take the drift and one clock of synchronizer jitter.
    // The period is that of symbol s + 1, whose CP lies between the two.
    if (!smp_prefix && smp_index == 11'd2047) begin
      if (skipped == 0 && event_clock >= 0 &&
          smp_symbol == (event_symbol == last_symbol(event_extended) ? 0 : event_symbol + 1)) begin
        event_spacing = local_clocks - event_clock;
        period_clocks = smp_extended ? 10240 : (smp_symbol == 0 || smp_symbol == 7) ? 8832 : 8768;
        if (smp_extended) begin
          extended_events++;
          if (event_spacing < extended_spacing_min)
            extended_spacing_min = event_spacing;
          if (event_spacing > extended_spacing_max)
            extended_spacing_max = event_spacing;
        end
        if (event_spacing > period_clocks + 2 || event_spacing < period_clocks - 2)
          fail($sformatf("symbol events %0d clocks apart", event_spacing));
        if (event_spacing - period_clocks < spacing_min)
          spacing_min = event_spacing - period_clocks;
        if (event_spacing - period_clocks > spacing_max)
          spacing_max = event_spacing - period_clocks;
      end
      event_clock    = local_clocks;
      event_symbol   = smp_symbol;
      event_extended = smp_extended;
      if (change_run)
        $display("- model body %0d %0d %0d %0d %0d", entry.serial - 2047, smp_subframe, smp_symbol,
                 smp_extended, smp_invalid);
    end
    if (skipped > 0)
      event_clock = -1;

    last_index = smp_index;
    last_data  = smp_data;
    samples_checked++;
  endtask

  bit rx_reset_last = 1'b1;
  bit rx_reset_sampled = 1'b1;
  bit external_reset = 1'b1;

  // Icarus 13 gets $isunknown of a concatenation wrong, so the reduction is
  // used instead.
  wire status_unknown = (^{smp_valid, radio_ok, radio_lost_pulse, framing_error_pulse, in_frame,
                           fifo_level, radio_pll_lock_sync, radio_reset_request}) === 1'bx;

  always @(posedge local_clk) begin
    local_clocks++;

    // smp_valid seen here was registered at the previous edge
    if (rx_reset_sampled && smp_valid)
      fail("sample out while the local side is in reset");
    rx_reset_sampled = rx_local_rst;

    // First clock after a local reset
    if (rx_reset_last && !rx_local_rst && reset_n) begin
      if (status_unknown)
        fail("unknown status right after local reset");
      if (smp_valid || radio_ok || radio_lost_pulse || fifo_level != 0)
        fail("status not cleared right after local reset");
      if (external_reset && in_frame !== 1'b0)
        fail("in_frame set right after an external reset");
      external_reset = 1'b0;
      last_valid_clock = -100;
    end
    rx_reset_last = rx_local_rst;
    if (!reset_n)
      external_reset = 1'b1;

    if (!rx_local_rst && status_unknown)
      fail($sformatf("unknown status output %b %b %b %b %b %b %b %b", smp_valid, radio_ok,
                     radio_lost_pulse, framing_error_pulse, in_frame, fifo_level,
                     radio_pll_lock_sync, radio_reset_request));

    if (radio_lost_pulse)
      lost_pulses++;
    if (framing_error_pulse)
      error_pulses++;

    if (smp_valid) begin
      if (local_clocks - last_valid_clock < 4)
        fail($sformatf("samples %0d clocks apart", local_clocks - last_valid_clock));
      last_valid_clock = local_clocks;
      check_sample();
    end
  end

  always @(posedge radio_sclk)
    if (radio_rst && dut.fifo.accept)
      fail("FIFO write while the radio domain is in reset");

  // A radio reset clears in_frame on the local side within a few local
  // clocks, whether or not the radio clock runs.
  int   radio_reset_clocks = 0;
  bit   frame_reset_failed = 1'b0;
  real  radio_reset_time;
  real  local_frame_fall_time;

  always @(posedge radio_rst) radio_reset_time = $realtime;
  always @(negedge in_frame) local_frame_fall_time = $realtime;

  // One failure per radio reset
  always @(posedge local_clk) begin
    radio_reset_clocks = radio_rst ? radio_reset_clocks + 1 : 0;
    if (!radio_rst)
      frame_reset_failed = 1'b0;
    if (radio_reset_clocks >= RESET_FRAME_CLOCKS && in_frame !== 1'b0 && !frame_reset_failed) begin
      fail($sformatf("in_frame still set %0d local clocks into a radio reset", radio_reset_clocks));
      frame_reset_failed = 1'b1;
    end
  end

  // Outside a reset the deframer's in_frame is its FRAME state, and the
  // error toggle never moves on an edge in reset.
  bit   toggle_reset_edge = 1'b0;
  logic toggle_before;

  always @(posedge radio_sclk) begin
    if (!radio_rst && dut.deframer.in_frame !== (dut.deframer.state == 2'd3))
      fail("deframer in_frame differs from its FRAME state");
    if (toggle_reset_edge && dut.deframer.toggle !== toggle_before)
      fail("error toggle moved on an edge in radio reset");
    toggle_reset_edge = radio_rst;
    toggle_before     = dut.deframer.toggle;
  end

  // First read cycle after the hold-off: both pointers must be back at zero.
  bit hold_last = 1'b1;
  int hold_releases;

  always @(posedge local_clk) begin
    if (hold_last && !dut.fifo_hold && !rx_reset_sampled) begin
      hold_releases++;
      $display("hold-off ended at %.3f us", $realtime / 1000.0);
      if (dut.fifo.write_gray_sync !== '0 || dut.fifo.read_gray !== '0)
        fail("FIFO pointers not at zero when the hold-off ends");
    end
    hold_last = dut.fifo_hold;
  end

  // FIFO crossing, from the write edge to smp_valid
  real crossing_queue [$];
  real crossing_min = 1.0e9;
  real crossing_max = 0.0;
  real crossing;

  always @(posedge radio_sclk)
    if (dut.fifo.write_rst)
      crossing_queue.delete();
    else if (dut.fifo.accept && !dut.fifo.full)
      crossing_queue.push_back($realtime);

  always @(posedge local_clk)
    if (dut.fifo_hold) begin
      crossing_queue.delete();
    end else if (smp_valid) begin
      if (crossing_queue.size() == 0) begin
        fail("sample out with no FIFO write behind it");
      end else begin
        // smp_valid seen here was registered one clock earlier
        crossing = ($realtime - crossing_queue.pop_front()) / LOCAL_PERIOD - 1.0;
        if (crossing < crossing_min)
          crossing_min = crossing;
        if (crossing > crossing_max)
          crossing_max = crossing;
      end
    end

  // Clock rates over windows of 16,384 edges, against the nominal period
  localparam int RATE_EDGES = 16384;

  real radio_window_start;
  real local_window_start;
  int  radio_window_edges;
  int  local_window_edges;
  real radio_ppm_max;
  real local_ppm_max;
  int  radio_windows;
  int  local_windows;
  real ppm;

  always @(posedge radio_sclk) begin
    if (radio_window_edges == 0 ||
        $realtime - radio_window_start > RATE_EDGES * RADIO_PERIOD / rate_scale * 1.01) begin
      radio_window_start = $realtime;
      radio_window_edges = 0;
    end
    radio_window_edges++;
    if (radio_window_edges == RATE_EDGES + 1) begin
      ppm = ($realtime - radio_window_start) * rate_scale / (RATE_EDGES * RADIO_PERIOD) * 1.0e6 - 1.0e6;
      if ((ppm < 0.0 ? -ppm : ppm) > radio_ppm_max)
        radio_ppm_max = ppm < 0.0 ? -ppm : ppm;
      radio_windows++;
      radio_window_start = $realtime;
      radio_window_edges = 1;
    end
  end

  // The local clock stops in a reset, so a window starts again after one.
  always @(posedge local_clk) begin
    if (local_window_edges == 0 || local_rst) begin
      local_window_start = $realtime;
      local_window_edges = 0;
    end
    local_window_edges++;
    if (local_window_edges == RATE_EDGES + 1) begin
      ppm = ($realtime - local_window_start) / (RATE_EDGES * LOCAL_PERIOD) * 1.0e6 - 1.0e6;
      if ((ppm < 0.0 ? -ppm : ppm) > local_ppm_max)
        local_ppm_max = ppm < 0.0 ? -ppm : ppm;
      local_windows++;
      local_window_start = $realtime;
      local_window_edges = 1;
    end
  end

  // Event timing
  real last_sclk_edge;
  real lock_fall_time;
  real frame_fall_time;
  real ok_fall_time;

  always @(posedge radio_sclk) last_sclk_edge = $realtime;
  always @(negedge radio_pll_lock) lock_fall_time = $realtime;
  int  frame_falls;
  bit  held_at_fall;

  always @(negedge dut.radio_in_frame) begin
    frame_fall_time = $realtime;
    held_at_fall    = dut.fifo_hold;
    frame_falls++;
  end
  always @(negedge radio_ok) ok_fall_time = $realtime;

  task automatic wait_radio_ok(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while (!radio_ok && $realtime - start < limit_ns)
      #100;
    if (!radio_ok)
      fail($sformatf("no relock after %s", what));
  endtask

  task automatic wait_loss(input string what);
    real start;
    start = $realtime;
    while (radio_ok && $realtime - start < 5000.0)
      #1;
    if (radio_ok)
      fail($sformatf("%s not detected", what));
  endtask

  task automatic check_detection(input real from, input int bound, input string cause);
    real clocks;
    clocks = (ok_fall_time - from) / LOCAL_PERIOD;
    $display("%s: radio_ok fell %.2f local clocks after the cause (bound %0d)", cause, clocks, bound);
    if (clocks > bound || clocks < 0.0)
      fail($sformatf("%s detected after %.2f local clocks", cause, clocks));
  endtask

  task automatic expect_gap(input bit subframe_start, input real ready);
    gap_allowed     = 1'b1;
    resume_subframe = subframe_start;
    ready_time      = ready;
  endtask

  // FIFO level and overflow
  int level_max;
  bit overflow_seen;

  always @(posedge local_clk)
    if (!rx_local_rst && fifo_level > level_max)
      level_max = fifo_level;

  always @(posedge radio_sclk)
    if (dut.write_overflow)
      overflow_seen = 1'b1;

  // Acquisitions given up on a bad group
  int   restarts;
  logic tracking_last;

  always @(posedge radio_sclk) begin
    if (tracking_last && dut.deframer.state == 2'd0 && !radio_rst)
      restarts++;
    tracking_last = dut.deframer.state == 2'd2;
  end

  // Prefix mode of each subframe, from its first sample on the stream
  bit subframe_mode_seen [10];

  always @(posedge local_clk)
    if (smp_valid && smp_symbol == 4'd0 && smp_prefix && smp_index == 11'd1984)
      subframe_mode_seen[smp_subframe] = smp_extended;

  // Modes of count subframes from first on, bit 0 the first
  task automatic check_modes(input string what, input int first, input int count, input logic [2:0] want);
    for (int k = 0; k < count; k++)
      if (subframe_mode_seen[(first + k) % 10] != want[k])
        fail($sformatf("%s: subframe %0d ran %s CP", what, (first + k) % 10,
                       subframe_mode_seen[(first + k) % 10] ? "extended" : "normal"));
  endtask

  int lost_before;
  int errors_before;
  int invalid_before;
  int falls_before;
  int gaps_before;
  int lock_subframe;

  task automatic mark_counts();
    lost_before    = lost_pulses;
    errors_before  = error_pulses;
    invalid_before = invalid_samples;
    falls_before   = frame_falls;
    gaps_before    = gaps;
  endtask

  // Pulses, losses, invalid samples and exits from frame since mark_counts
  task automatic check_counts(input string what, input int want_errors, input int want_losses,
                              input int want_invalid);
    int errors_seen, losses_seen, invalid_seen, falls_seen, gaps_seen;
    errors_seen  = error_pulses - errors_before;
    losses_seen  = lost_pulses - lost_before;
    invalid_seen = invalid_samples - invalid_before;
    falls_seen   = frame_falls - falls_before;
    gaps_seen    = gaps - gaps_before;
    $display("%s: %0d error pulses, %0d losses, %0d invalid samples", what, errors_seen, losses_seen,
             invalid_seen);
    if (errors_seen != want_errors || losses_seen != want_losses || invalid_seen != want_invalid ||
        falls_seen != want_losses || gaps_seen != want_losses || gap_allowed)
      fail($sformatf("%s: %0d error pulses, %0d losses, %0d invalid samples, %0d exits from frame, %0d gaps, expected %0d, %0d, %0d, %0d and %0d",
                     what, errors_seen, losses_seen, invalid_seen, falls_seen, gaps_seen, want_errors,
                     want_losses, want_invalid, want_losses, want_losses));
  endtask

  // A marker fault ends the frame in the sample time that carries it, so the
  // last sample on the stream before the gap is the one sent just before.
  task automatic check_last_written(input string what);
    logic [63:0] wanted;
    wanted = sample_value(flip == "at_once" ? fault_serial : fault_serial - 1);
    $display("%s: in_frame fell %.2f radio clocks after the faulty sample time started at the pins", what,
             (frame_fall_time - fault_time) / RADIO_PERIOD);
    if (data_before_gap != wanted)
      fail($sformatf("%s: last sample before the gap is %h, expected %h", what, data_before_gap, wanted));
  endtask

  task automatic relock(input string what, input int subframe);
    wait_loss(what);
    check_detection(frame_fall_time, FRAME_LOSS_CLOCKS, what);
    expect_gap(1'b1, $realtime + RELOCK_NS);
    wait_radio_ok(2.0e6, what);
    wait_source(subframe, 2, 0);
  endtask

  // Scenario
  initial begin
    source_skew = skew;
    source_serial = 64'd1000 * skew;
    lock_subframe = numbers_run ? 9 : 4;
    control_extended = extended_run;
    source_place(lock_subframe == 0 ? 9 : lock_subframe - 1, 12);
    expect_gap(1'b1, RELOCK_NS);
    last_valid_clock = -100;

    #200 reset_n = 1'b1;

    // Power-up with no radio clock. The local side leaves reset with the
    // radio domain still in it and must show no frame, whatever the flops
    // held at power-up.
    if (powerup_run) begin
      #50000;
      $display("power-up without radio clock: local_rst %b, radio_rst %b, in_frame %b, radio_ok %b",
               local_rst, radio_rst, in_frame, radio_ok);
      if (local_rst !== 1'b0 || radio_rst !== 1'b1 || radio_pll_lock !== 1'b0)
        fail("power-up without radio clock: local side not out of reset or radio side not in reset");
      if (in_frame !== 1'b0 || radio_ok !== 1'b0 || fifo_level !== '0 || samples_checked != 0)
        fail("power-up without radio clock: status shows a radio");
      if (errors != 0)
        $fatal(1, "FAIL radio_rx_tb: %0d errors", errors);
      $display("PASS radio_rx_tb power-up");
      $finish;
    end

    source_on = 1'b1;

    // A bad group while acquiring restarts the acquisition, which still
    // finishes long before the first marker.
    if (!short_run && !overflow_run && !numbers_run && !extended_run && !change_run) begin
      #60000;
      if (dut.radio_in_frame || restarts != 0)
        fail("receiver not acquiring at 60 us");
      corrupt_requests = 1;
    end

    // Start-up and first lock, at the first marker
    wait_radio_ok(1.0e6, "start-up");
    // The stream words stay on the outputs for four clocks, so polling on
    // the clock still sees the first sample.
    for (int waited = 0; waited < 250000 && samples_checked == 0; waited++)
      @(posedge local_clk);
    if (samples_checked == 0) begin
      fail("no sample on the stream 2 ms after radio_ok rose");
      $fatal(1, "FAIL radio_rx_tb: stopped without a stream");
    end
    if (!(smp_subframe == lock_subframe && smp_symbol == 0 && smp_prefix && smp_index == 11'd1984))
      fail($sformatf("first sample is not subframe %0d symbol 0 n -64", lock_subframe));
    $display("locked at %.1f us with skew %0d after %0d slips", $realtime / 1000.0, skew, slips);

    if (short_run) begin
      wait_source(4, 3, 0);
    end else if (stopped_run) begin
      // Radio stopped in frame, in the gap between two sample times, and
      // held stopped through an external reset
      wait_source(4, 3, 500);
      stop_request = 1'b1;
      wait (!source_on);
      wait_loss("radio stop in frame");
      wait (radio_rst);
      #100;
      $display("stopped: in_frame fell %.2f local clocks after radio_rst rose, %.2f after the last radio clock edge",
               (local_frame_fall_time - radio_reset_time) / LOCAL_PERIOD,
               (local_frame_fall_time - last_sclk_edge) / LOCAL_PERIOD);
      if (in_frame !== 1'b0 || local_frame_fall_time < radio_reset_time ||
          local_frame_fall_time - radio_reset_time > RESET_FRAME_CLOCKS * LOCAL_PERIOD)
        fail("stopped: in_frame did not fall within 3 local clocks of radio_rst");
      #5000;
      if (in_frame !== 1'b0 || radio_ok !== 1'b0 || radio_rst !== 1'b1)
        fail($sformatf("stopped: in_frame %b, radio_ok %b, radio_rst %b 5 us into the stop", in_frame, radio_ok,
                       radio_rst));
      #40000;
      if (in_frame !== 1'b0 || radio_ok !== 1'b0 || radio_rst !== 1'b1)
        fail($sformatf("stopped: in_frame %b, radio_ok %b, radio_rst %b 45 us into the stop", in_frame, radio_ok,
                       radio_rst));

      // External reset with the radio still stopped
      reset_n = 1'b0;
      #500 reset_n = 1'b1;
      wait (local_rst);
      wait (!local_rst);
      #2000;
      $display("stopped: after reset_n, in_frame %b, radio_ok %b, radio_rst %b", in_frame, radio_ok, radio_rst);
      if (in_frame !== 1'b0 || radio_ok !== 1'b0 || radio_rst !== 1'b1)
        fail("stopped: status shows a radio after reset_n with the radio stopped");

      // Restart, which must relock at the next marker
      expect_gap(1'b1, $realtime + RELOCK_NS);
      source_place(7, 12);
      source_on = 1'b1;
      wait_radio_ok(1.0e6, "radio restart");
      wait_source(8, 2, 0);
      if (gap_allowed)
        fail("stopped: stream did not resume after the restart");
    end else if (overflow_run) begin
      while (radio_ok && $realtime < 2.0e6)
        #100;
      if (!overflow_seen)
        fail("radio_ok fell without a FIFO overflow");
      if (lost_pulses != 1)
        fail("overflow not reported as one radio loss");
      $display("overflow: loss at %.1f us, largest FIFO level %0d", $realtime / 1000.0, level_max);
      #20000;
    end else if (numbers_run) begin
      // One wrong number, 7 at the marker of subframe 0 (1001)
      mark_counts();
      misnumber_value   = 7;
      misnumber_markers = 1;
      wait_source(0, 2, 0);
      check_counts("one wrong number", flip == "pulse" ? 0 : 1, 0, 2112);

      // Wrong, right and wrong again, with 15 at subframe 2 and 12 at
      // subframe 4. 15 runs into the 1111 of the next clock 0.
      wait_source(1, 1, 0);
      mark_counts();
      misnumber_value   = 15;
      misnumber_markers = 1;
      wait_source(3, 1, 0);
      misnumber_value   = 12;
      misnumber_markers = 1;
      wait_source(4, 2, 0);
      check_counts("wrong, right and wrong numbers", 2, flip == "again" ? 1 : 0, 4224);

      // 0100 in clock 2 and 3 in clock 3 of one marker, one framing error
      wait_source(5, 1, 0);
      mark_counts();
      clock2_value      = 4'b0100;
      clock2_markers    = 1;
      misnumber_value   = 3;
      misnumber_markers = 1;
      wait_source(6, 2, 0);
      check_counts("bad clock 2 and wrong number at one marker", flip == "once" ? 2 : 1, 0, 2112);

      // Wrong numbers at two markers in a row, as from a radio that counts
      // one ahead: 9 at subframe 8 and 0 at subframe 9
      wait_source(7, 1, 0);
      mark_counts();
      misnumber_value   = 9;
      misnumber_markers = 1;
      wait_source(8, 1, 0);
      misnumber_value   = 0;
      misnumber_markers = 1;
      wait_source(8, 13, 2000);
      relock("two wrong numbers in a row", 0);
      check_counts("two wrong numbers in a row", 2, flip == "loss" ? 0 : 1, 2112);
      check_last_written("two wrong numbers in a row");

      // Marker 0110 in the body of symbol 6
      wait_source(0, 6, 1000);
      mark_counts();
      stray_number   = 4'd6;
      stray_requests = 1;
      relock("marker in a body", 1);
      check_counts("marker in a body", 1, 1, 0);
      check_last_written("marker in a body");

      // 1001 at the marker of subframe 2
      wait_source(1, 13, 2000);
      mark_counts();
      clock2_value   = 4'b1001;
      clock2_markers = 1;
      relock("1001 at the marker of subframe 2", 3);
      check_counts("1001 at the marker of subframe 2", 1, 1, 0);
      check_last_written("1001 at the marker of subframe 2");

      // No marker at the start of subframe 4
      wait_source(3, 13, 2000);
      mark_counts();
      clock2_value   = 4'b0000;
      clock2_markers = 1;
      relock("no marker at subframe 4", 5);
      check_counts("no marker at subframe 4", 1, 1, 0);
      check_last_written("no marker at subframe 4");

      // A wrong number is the first framing error of its subframe, so three
      // more in that subframe take the receiver out of frame.
      mark_counts();
      misnumber_value   = 11;
      misnumber_markers = 1;
      for (int symbol = 3; symbol <= 7; symbol += 2) begin
        wait_source(6, symbol, 300);
        if (!radio_ok)
          fail("receiver left frame before the fourth error");
        corrupt_requests = 1;
      end
      relock("wrong number and three framing errors", 7);
      check_counts("wrong number and three framing errors", 4, flip == "first_error" ? 0 : 1, 2112);

      // Entry into frame ends a run of wrong numbers, so a wrong number at
      // the marker after the relock marker is a single one.
      mark_counts();
      misnumber_value   = 5;
      misnumber_markers = 1;
      wait_source(8, 6, 1000);
      stray_number   = 4'd8;
      stray_requests = 1;
      relock("wrong number, then a marker in a body", 9);
      misnumber_value   = 2;
      misnumber_markers = 1;
      wait_source(0, 2, 0);
      check_counts("wrong numbers before and after a relock", 3, flip == "entry" ? 2 : 1, 4224);

      // The second wrong number of a run comes in the hold-off after a local
      // reset, where leaving frame is no radio loss and no radio reset
      // follows. Only the entry at the next marker then ends the run.
      wait_source(1, 1, 0);
      mark_counts();
      misnumber_value   = 4;
      misnumber_markers = 1;
      wait_source(2, 13, 1900);
      @(negedge local_clk) local_reset_inject = 1'b1;
      repeat (8) @(negedge local_clk);
      local_reset_inject = 1'b0;
      misnumber_value   = 6;
      misnumber_markers = 1;
      wait_source(3, 1, 0);
      expect_gap(1'b1, $realtime);
      wait_source(4, 1, 0);
      misnumber_value   = 0;
      misnumber_markers = 1;
      wait_source(5, 2, 0);
      $display("run ended in the hold-off: %0d error pulses, %0d losses, %0d exits from frame, %0d invalid samples",
               error_pulses - errors_before, lost_pulses - lost_before, frame_falls - falls_before,
               invalid_samples - invalid_before);
      if (error_pulses - errors_before != 3 || lost_pulses - lost_before != (flip == "holdoff" ? 1 : 0) ||
          frame_falls - falls_before != 1 || !held_at_fall || gaps - gaps_before != 1 || gap_allowed ||
          invalid_samples - invalid_before != 4224)
        fail("run of wrong numbers ended in the hold-off: expected 3 error pulses, no loss, one exit from frame, one gap and 4224 invalid samples");
    end else if (extended_run) begin
      // Subframes 4 to 7 in extended CP, 12 symbols of 512 + 2,048 samples
      wait_source(7, 11, 1000);
      if (extended_samples == 0 || invalid_samples != 0)
        fail($sformatf("extended run: %0d extended and %0d invalid samples", extended_samples,
                       invalid_samples));

      // Local reset alone, mid-symbol, with CONTROL kept
      wait_source(8, 3, 700);
      expect_gap(1'b0, $realtime + 10000.0);
      @(negedge local_clk) local_reset_inject = 1'b1;
      repeat (8) @(negedge local_clk);
      local_reset_inject = 1'b0;
      wait_radio_ok(20000.0, "local reset");
      wait_source(8, 6, 0);
      if (gap_allowed)
        fail("stream did not resume after the local reset");

      // Radio stop in an extended subframe, restart at another frame position
      // with another lane skew, relock in extended CP
      wait_source(8, 9, 1000);
      lost_before = lost_pulses;
      stop_request = 1'b1;
      wait (!source_on);
      wait_loss("radio stop");
      #30000;
      expect_gap(1'b1, $realtime + RELOCK_NS);
      source_skew = (skew + 1) % 4;
      source_place(1, 10);
      source_on = 1'b1;
      wait_radio_ok(1.0e6, "radio restart");
      wait_source(3, 2, 0);
      if (gap_allowed || lost_pulses != lost_before + 1)
        fail("radio stop not handled as one loss and one gap");
      if (!subframe_mode_seen[2])
        fail("relock not in extended CP");

      // Four framing errors in one extended subframe
      lost_before = lost_pulses;
      errors_before = error_pulses;
      for (int symbol = 5; symbol <= 8; symbol++) begin
        wait_source(3, symbol, 300);
        if (!radio_ok)
          fail("receiver left frame before the fourth error");
        corrupt_requests = 1;
      end
      wait_loss("fourth framing error");
      expect_gap(1'b1, $realtime + RELOCK_NS);
      wait_radio_ok(2.0e6, "framing errors");
      wait_source(5, 2, 0);
      if (gap_allowed || lost_pulses != lost_before + 1 || error_pulses != errors_before + 4)
        fail("four framing errors not handled as four errors, one loss and one gap");
      if (invalid_samples != 0 || extended_events == 0)
        fail($sformatf("extended run: %0d invalid samples, %0d extended symbol events", invalid_samples,
                       extended_events));
    end else if (change_run) begin
      // Normal to extended. CONTROL written in subframe 5 is copied at the
      // cutoff of subframe 6, so its symbol 13 goes out invalid and subframe
      // 7 is the first in extended CP.
      wait_source(5, 3, 0);
      mark_counts();
      control_extended = 1'b1;
      wait_source(7, 2, 0);
      check_counts("normal to extended", 0, 0, 2112);
      check_modes("normal to extended", 5, 3, 3'b100);

      // Written back and forth before one cutoff, no change
      wait_source(7, 4, 0);
      mark_counts();
      control_extended = 1'b0;
      wait_source(7, 6, 0);
      control_extended = 1'b1;
      wait_source(9, 2, 0);
      check_counts("mode written and written back", 0, 0, 0);
      check_modes("mode written and written back", 7, 3, 3'b111);

      // Extended to normal. Written in subframe 9, after its cutoff, the bit
      // is copied at the cutoff of subframe 0, so symbol 11 of subframe 0
      // goes out invalid and subframe 1 is the first in normal CP.
      wait_source(9, 4, 0);
      mark_counts();
      control_extended = 1'b0;
      wait_source(1, 2, 0);
      check_counts("extended to normal", 0, 0, 2112);
      check_modes("extended to normal", 9, 3, 3'b011);

      // A change fixed at the cutoff of subframe 2, then the radio stops in
      // subframe 2. Out of frame the next mode follows CONTROL, so the
      // receiver relocks in extended CP.
      wait_source(1, 5, 0);
      control_extended = 1'b1;
      wait_source(2, 8, 1000);
      lost_before = lost_pulses;
      invalid_before = invalid_samples;
      stop_request = 1'b1;
      wait (!source_on);
      wait_loss("radio stop before a change");
      #30000;
      expect_gap(1'b1, $realtime + RELOCK_NS);
      source_place(5, 10);
      source_on = 1'b1;
      wait_radio_ok(1.0e6, "radio restart");
      wait_source(7, 2, 0);
      if (gap_allowed || lost_pulses != lost_before + 1 || invalid_samples != invalid_before)
        fail("radio stop before a change not handled as one loss, one gap and no invalid sample");
      check_modes("relock after a fixed change", 6, 2, 3'b011);

      // CONTROL written while the radio is stopped, relock in normal CP
      wait_source(7, 3, 1000);
      lost_before = lost_pulses;
      stop_request = 1'b1;
      wait (!source_on);
      wait_loss("radio stop");
      #10000;
      control_extended = 1'b0;
      #20000;
      expect_gap(1'b1, $realtime + RELOCK_NS);
      source_place(9, 12);
      source_on = 1'b1;
      wait_radio_ok(1.0e6, "radio restart");
      wait_source(1, 2, 0);
      if (gap_allowed || lost_pulses != lost_before + 1)
        fail("radio stop with a write not handled as one loss and one gap");
      check_modes("relock after a write in the loss", 0, 2, 3'b000);
    end else begin
      if (restarts != 1)
        fail($sformatf("%0d acquisition restarts after one bad group", restarts));

      // Isolated framing errors, three in each of two subframes
      for (int subframe = 5; subframe <= 6; subframe++)
        for (int symbol = 2; symbol <= 8; symbol += 3) begin
          wait_source(subframe, symbol, 100);
          corrupt_requests = 1;
        end
      wait_source(6, 9, 500);
      if (error_pulses != 6 || lost_pulses != 0)
        fail($sformatf("isolated errors gave %0d error and %0d loss pulses", error_pulses, lost_pulses));

      // Local reset alone, mid-symbol
      wait_source(6, 9, 700);
      expect_gap(1'b0, $realtime + 10000.0);
      @(negedge local_clk) local_reset_inject = 1'b1;
      repeat (8) @(negedge local_clk);
      local_reset_inject = 1'b0;
      wait_radio_ok(20000.0, "local reset");
      wait_source(6, 12, 0);
      if (gap_allowed)
        fail("stream did not resume after the local reset");
      if (lost_pulses != 0)
        fail("local reset counted as a radio loss");

      // Radio stop mid-symbol, restart elsewhere with the next bit skew
      wait_source(7, 4, 1000);
      lost_before = lost_pulses;
      stop_request = 1'b1;
      wait (!source_on);
      wait_loss("radio stop");
      check_detection(lock_fall_time, LOCK_LOSS_CLOCKS, "radio PLL lock");
      #30000;
      expect_gap(1'b1, $realtime + RELOCK_NS);
      source_skew = (skew + 1) % 4;
      source_place(2, 11);
      source_on = 1'b1;
      wait_radio_ok(1.0e6, "radio restart");
      wait_source(3, 2, 0);
      if (gap_allowed || lost_pulses != lost_before + 1)
        fail("radio stop not handled as one loss and one gap");

      // Misplaced marker: the radio jumps to the start of subframe 8
      wait_source(3, 3, 500);
      lost_before = lost_pulses;
      errors_before = error_pulses;
      jump_subframe = 8;
      jump_symbol   = 0;
      jump_request  = 1'b1;
      wait_loss("misplaced marker");
      check_detection(frame_fall_time, FRAME_LOSS_CLOCKS, "misplaced marker");
      expect_gap(1'b1, $realtime + RELOCK_NS);
      wait_radio_ok(2.0e6, "misplaced marker");
      wait_source(9, 1, 0);
      if (gap_allowed || lost_pulses != lost_before + 1 || error_pulses != errors_before + 1)
        fail("misplaced marker not handled as one loss, one error and one gap");

      // Wrong subframe number: the markers of subframes 0 and 1 say 5. The
      // first only marks symbol 0 invalid, the second is a marker fault.
      lost_before = lost_pulses;
      errors_before = error_pulses;
      misnumber_value   = 5;
      misnumber_markers = 2;
      wait_source(0, 1, 0);
      if (lost_pulses != lost_before || error_pulses != errors_before + 1 || invalid_samples != 2112)
        fail($sformatf("one wrong subframe number gave %0d loss and %0d error pulses, %0d invalid samples",
                       lost_pulses - lost_before, error_pulses - errors_before, invalid_samples));
      wait (misnumber_markers == 0);
      wait_loss("wrong subframe number");
      check_detection(frame_fall_time, FRAME_LOSS_CLOCKS, "wrong subframe number");
      expect_gap(1'b1, $realtime + RELOCK_NS);
      wait_radio_ok(2.0e6, "wrong subframe number");
      wait_source(2, 1, 0);
      if (gap_allowed || lost_pulses != lost_before + 1 || error_pulses != errors_before + 2)
        fail("two wrong subframe numbers not handled as one loss, two errors and one gap");

      // Edge clock stopped with the PLL still locked
      wait_source(2, 5, 1500);
      lost_before = lost_pulses;
      force clocks.radio_stop = 1'b1;
      wait_loss("edge clock stop");
      check_detection(last_sclk_edge, CLOCK_LOSS_CLOCKS, "radio clock toggle");
      if (!radio_pll_lock)
        fail("radio PLL lost lock in the edge clock test");
      #2000;
      release clocks.radio_stop;
      expect_gap(1'b1, $realtime + RELOCK_NS);
      wait_radio_ok(2.0e6, "edge clock stop");
      wait_source(3, 1, 0);
      if (gap_allowed || lost_pulses != lost_before + 1)
        fail("edge clock stop not handled as one loss and one gap");

      // Radio-domain reset alone, mid-symbol, with the radio running on
      wait_source(3, 3, 800);
      lost_before = lost_pulses;
      @(posedge radio_sclk) radio_reset_inject = 1'b1;
      repeat (8) @(posedge radio_sclk);
      radio_reset_inject = 1'b0;
      wait_loss("radio reset");
      check_detection(frame_fall_time, FRAME_LOSS_CLOCKS, "radio reset");
      expect_gap(1'b1, $realtime + RELOCK_NS);
      wait_radio_ok(2.0e6, "radio reset");
      wait_source(4, 1, 0);
      if (gap_allowed || lost_pulses != lost_before + 1)
        fail("radio reset not handled as one loss and one gap");

      // Four framing errors in one subframe
      lost_before = lost_pulses;
      errors_before = error_pulses;
      for (int symbol = 5; symbol <= 8; symbol++) begin
        wait_source(4, symbol, 300);
        if (!radio_ok)
          fail("receiver left frame before the fourth error");
        corrupt_requests = 1;
      end
      wait_loss("fourth framing error");
      check_detection(frame_fall_time, FRAME_LOSS_CLOCKS, "fourth framing error");
      expect_gap(1'b1, $realtime + RELOCK_NS);
      wait_radio_ok(2.0e6, "framing errors");
      wait_source(5, 2, 0);
      if (gap_allowed || lost_pulses != lost_before + 1 || error_pulses != errors_before + 4)
        fail("four framing errors not handled as four errors, one loss and one gap");
    end

    // Summary
    $display("samples checked %0d, gaps %0d, loss pulses %0d, framing error pulses %0d, hold-off releases %0d",
             samples_checked, gaps, lost_pulses, error_pulses, hold_releases);
    $display("samples with the invalid bit %0d, in extended CP %0d", invalid_samples, extended_samples);
    if (extended_events > 0)
      $display("extended symbol events %0d, %0d to %0d local clocks apart", extended_events,
               extended_spacing_min, extended_spacing_max);
    $display("sample latency %.1f to %.1f ns (%.2f to %.2f local clocks)",
             latency_min, latency_max, latency_min / LOCAL_PERIOD, latency_max / LOCAL_PERIOD);
    $display("FIFO crossing %.2f to %.2f local clocks, largest level %0d", crossing_min, crossing_max,
             level_max);
    $display("symbol event spacing minus symbol period: %0d to %0d local clocks", spacing_min, spacing_max);
    $display("largest clock error over %0d edges: radio %.1f ppm, local %.1f ppm (%0d and %0d windows)",
             RATE_EDGES, radio_ppm_max, local_ppm_max, radio_windows, local_windows);
    if (radio_windows == 0 || local_windows == 0)
      fail("clock rates not measured");
    if (radio_ppm_max > DRIFT_PPM + 1.0 || local_ppm_max > 1.0)
      fail("clock rates outside the intended drift");
    if (samples_checked == 0)
      fail("no samples checked");
    if (errors != 0)
      $fatal(1, "FAIL radio_rx_tb: %0d errors", errors);
    $display("PASS radio_rx_tb skew %0d", skew);
    $finish;
  end

  // ALIGNWD pulses since the last DDR reset
  always @(posedge radio_sclk)
    if (radio_ddr_rst)
      slips = 0;
    else if (dut.alignwd)
      slips++;

  // Overall limit
  initial begin
    #60.0e6;
    $fatal(1, "FAIL radio_rx_tb: simulation time limit");
  end

endmodule
