// The scheduler hands each symbol to the mapper a few clocks before its slot.
// The mapper walks the 2,400 REs in link order, reads each one from the bin
// buffer of the PRB owner's unit and rounds it to 16 bits, three REs every
// eight clocks, so that each 96-bit block is ready when the serializer needs
// it. The serializer sends 12 bits per clock through the ODDRX2F cells.
module mapper_link #(
    parameter int LINK_DELAY = 10944
) (
    input  logic                  local_clk,
    input  logic                  local_eclk,
    input  logic                  rst,
    input  logic                  ddr_rst,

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

    output logic [2:0][13:0]      bufb_addr,
    output logic [2:0]            bufb_en,
    input  logic [2:0][35:0]      bufb_rdata,

    output logic [1:0]            alloc_slot,
    input  logic [4:0]            alloc_tracked,
    input  logic [4:0][6:0]       alloc_first_prb,
    input  logic [4:0][6:0]       alloc_prb_count,

    output logic                  cln_start,
    output logic [11:0]           cln_tag,
    output logic [2:0]            cln_bank,
    output logic [2:0]            cln_ok,

    output logic                  link_start,
    output logic                  link_start_valid,
    output logic                  loop_reset_request,

    output logic [2:0]            bb_data,
    output logic                  bb_frame,
    output logic                  bb_clk
);

  localparam int SLOT_CLOCKS = 6408;
  localparam int RE_CLOCKS = 6400;

  logic        fetch;
  logic [1:0]  fetch_slot;
  logic [2:0]  fetch_bank;
  logic        load;
  logic        load_valid;
  logic [31:0] load_header;

  link_scheduler #(
      .LINK_DELAY (LINK_DELAY),
      .SLOT_CLOCKS(SLOT_CLOCKS)
  ) scheduler (
      .clk               (local_clk),
      .rst               (rst),
      .smp_valid         (smp_valid),
      .smp_index         (smp_index),
      .smp_symbol        (smp_symbol),
      .smp_subframe      (smp_subframe),
      .smp_tag_slot      (smp_tag_slot),
      .smp_tag_stale     (smp_tag_stale),
      .smp_invalid       (smp_invalid),
      .smp_extended      (smp_extended),
      .radio_ok          (radio_ok),
      .late_schedule     (late_schedule),
      .lock_flags        (lock_flags),
      .bin_done          (bin_done),
      .bin_done_ok       (bin_done_ok),
      .bin_done_tag      (bin_done_tag),
      .buf_bank_of_done  (buf_bank_of_done),
      .cln_start         (cln_start),
      .cln_tag           (cln_tag),
      .cln_bank          (cln_bank),
      .cln_ok            (cln_ok),
      .fetch             (fetch),
      .fetch_slot        (fetch_slot),
      .fetch_bank        (fetch_bank),
      .load              (load),
      .load_valid        (load_valid),
      .load_header       (load_header),
      .loop_reset_request(loop_reset_request)
  );

  // symbol hand-over and allocation capture
  logic [6:0] fetch_delay;
  logic [2:0] symbol_bank;
  logic [4:0] tracked;
  logic [4:0][6:0] first_prb;
  logic [4:0][7:0] end_prb;

  always_ff @(posedge local_clk) begin
    if (rst) begin
      fetch_delay <= '0;
    end else begin
      fetch_delay <= {fetch_delay[5:0], fetch};
      if (fetch) begin
        alloc_slot <= fetch_slot;
        symbol_bank <= fetch_bank;
      end
      if (fetch_delay[2]) begin
        tracked <= alloc_tracked;
        first_prb <= alloc_first_prb;
        for (int user = 0; user < 5; user++)
          end_prb[user] <= {1'b0, alloc_first_prb[user]} + {1'b0, alloc_prb_count[user]};
      end
    end
  end

  // owner of the next PRB, two stages
  logic [6:0] next_prb;
  logic [2:0] next_path;
  logic [13:0] next_base;
  logic [2:0] next_path_comb;

  always_comb begin
    next_path_comb = 3'd5;
    for (int user = 4; user >= 0; user--)
      if (tracked[user] && next_prb >= first_prb[user] && {1'b0, next_prb} < end_prb[user])
        next_path_comb = 3'(user);
  end

  logic [1:0] next_unit;
  assign next_unit = next_path[2:1];

  always_ff @(posedge local_clk) begin
    next_path <= next_path_comb;
    next_base <= (symbol_bank[next_unit] ? 14'd4800 : 14'd0) + (next_path[0] ? 14'd2400 : 14'd0);
  end

  // slot counter and read schedule
  // Reads are issued one clock ahead of the slot clock, so that the REs of
  // block b reach the serializer after three clocks of buffer latency and
  // two of selection and rounding.
  logic        active;
  logic        symbol_valid;
  logic [12:0] slot_clock;
  logic [12:0] read_clock;
  logic        issue;

  assign issue = (load && load_valid) ||
                 (active && symbol_valid && read_clock < 13'(RE_CLOCKS) && read_clock[2:0] < 3'd3);

  always_ff @(posedge local_clk) begin
    if (rst) begin
      active <= 1'b0;
      symbol_valid <= 1'b0;
      slot_clock <= '0;
      read_clock <= '0;
    end else if (load) begin
      active <= 1'b1;
      symbol_valid <= load_valid;
      slot_clock <= '0;
      read_clock <= 13'd1;
    end else if (active) begin
      slot_clock <= slot_clock + 1'b1;
      read_clock <= read_clock + 1'b1;
      if (slot_clock == 13'(SLOT_CLOCKS - 1))
        active <= 1'b0;
    end
  end

  // RE walk: subcarrier, antenna and PRB
  logic [10:0] subcarrier;
  logic        antenna;
  logic [3:0]  subcarrier_in_prb;
  logic [1:0]  unit;
  logic [13:0] base;
  logic [1:0]  word_in_block;

  always_ff @(posedge local_clk) begin
    if (fetch_delay[6]) begin
      subcarrier <= '0;
      antenna <= 1'b0;
      subcarrier_in_prb <= '0;
      word_in_block <= '0;
      unit <= next_path[2:1];
      base <= next_base;
      next_prb <= 7'd1;
    end else if (fetch_delay[2]) begin
      next_prb <= 7'd0;
    end else if (issue) begin
      antenna <= !antenna;
      word_in_block <= (word_in_block == 2'd2) ? 2'd0 : word_in_block + 2'd1;
      if (antenna) begin
        subcarrier <= subcarrier + 1'b1;
        if (subcarrier_in_prb == 4'd11) begin
          subcarrier_in_prb <= '0;
          unit <= next_path[2:1];
          base <= next_base;
          next_prb <= next_prb + 1'b1;
        end else begin
          subcarrier_in_prb <= subcarrier_in_prb + 1'b1;
        end
      end
    end
  end

  // port B address, two clocks of buffer latency, input and selection registers
  logic [13:0] read_addr_next;
  logic [2:0]  read_en;
  logic [3:0][1:0] read_unit;
  logic [4:0][1:0] read_word;
  logic [4:0]  read_pending;
  logic [2:0][35:0] rdata;
  logic [35:0] selected;

  always_ff @(posedge local_clk) begin
    if (rst) begin
      read_en <= '0;
      read_pending <= '0;
    end else begin
      read_en <= '0;
      if (issue)
        read_en[unit] <= 1'b1;
      read_pending <= {read_pending[3:0], issue};
    end
    read_unit <= {read_unit[2:0], unit};
    read_word <= {read_word[3:0], word_in_block};
    rdata <= bufb_rdata;
    selected <= rdata[read_unit[3]];
  end

  // Each FFT unit's buffer gets its own address register, which the placer
  // can pull towards that buffer.
  assign read_addr_next = base + (antenna ? 14'd1200 : 14'd0) + {3'b000, subcarrier};

  for (genvar unit_index = 0; unit_index < 3; unit_index++) begin : g_read
    copy_register #(.WIDTH(14)) read_address (
        .clk(local_clk), .rst(1'b0), .d(read_addr_next), .q(bufb_addr[unit_index]));
  end

  assign bufb_en = read_en;

  // rounding to 16 bits
  // floor((v + 1) / 2) is v / 2 rounded down plus the bit shifted out. The
  // limits are decoded from v itself so that they do not wait for the sum:
  // the result exceeds 32767 from v = 65535 and falls below -32768 from
  // v = -65538.
  function automatic logic [15:0] round_part(input logic [17:0] value);
    logic high;
    logic low;
    high = !value[17] && (value[16] || &value[15:0]);
    low = value[17] && !value[16] && !(&value[15:0]);
    if (high)
      return 16'h7FFF;
    if (low)
      return 16'h8000;
    return value[16:1] + {15'd0, value[0]};
  endfunction

  logic [2:0][31:0] block_next;
  always_ff @(posedge local_clk)
    if (read_pending[4])
      block_next[2 - read_word[4]] <= {round_part(selected[35:18]), round_part(selected[17:0])};

  // serializer, one 96-bit block per eight clocks
  logic [95:0] shifter;
  logic [3:0]  frame;

  always_ff @(posedge local_clk) begin
    if (rst) begin
      shifter <= '0;
      frame <= '0;
    end else if (load) begin
      shifter <= {load_header, 64'd0};
      frame <= 4'b1111;
    end else begin
      if (active && slot_clock[2:0] == 3'd7) begin
        frame <= '0;
        if (slot_clock < 13'(RE_CLOCKS) && symbol_valid)
          shifter <= block_next;
        else
          shifter <= {shifter[83:0], 12'd0};
      end else begin
        shifter <= {shifter[83:0], 12'd0};
      end
    end
  end

  always_ff @(posedge local_clk)
    if (rst) begin
      link_start <= 1'b0;
      link_start_valid <= 1'b0;
    end else begin
      link_start <= load;
      link_start_valid <= load && load_valid;
    end

  // output DDR cells, D0 leaves first
  logic [11:0] group;
  assign group = shifter[95:84];

  for (genvar lane = 0; lane < 3; lane++) begin : data_lane
    ODDRX2F data_cell (
        .SCLK(local_clk),
        .ECLK(local_eclk),
        .RST (ddr_rst),
        .D0  (group[11-4*lane]),
        .D1  (group[10-4*lane]),
        .D2  (group[9-4*lane]),
        .D3  (group[8-4*lane]),
        .Q   (bb_data[lane])
    );
  end

  ODDRX2F frame_cell (
      .SCLK(local_clk),
      .ECLK(local_eclk),
      .RST (ddr_rst),
      .D0  (frame[3]),
      .D1  (frame[2]),
      .D2  (frame[1]),
      .D3  (frame[0]),
      .Q   (bb_frame)
  );

  ODDRX2F clock_cell (
      .SCLK(local_clk),
      .ECLK(local_eclk),
      .RST (ddr_rst),
      .D0  (1'b1),
      .D1  (1'b1),
      .D2  (1'b0),
      .D3  (1'b0),
      .Q   (bb_clk)
  );

endmodule
