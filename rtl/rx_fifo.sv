// Dual-clock sample FIFO with Gray pointers. The write side only starts on
// a word marked first, so that after a reset the reader always gets whole
// symbols. The read side takes a word as soon as the synchronized write
// pointer shows one, but never sooner than four clocks after the last.
module rx_fifo #(
    parameter int ADDR_BITS = 9,
    parameter int WIDTH     = 84
) (
    input  logic               write_clk,
    input  logic               write_rst,
    input  logic               write_valid,
    input  logic               write_first,
    input  logic [WIDTH-1:0]   write_word,
    output logic               write_overflow,

    input  logic               read_clk,
    input  logic               read_rst,
    input  logic               read_hold,
    output logic               read_valid,
    output logic [WIDTH-1:0]   read_word,
    output logic [ADDR_BITS:0] level
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  function automatic logic [ADDR_BITS:0] binary_to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0]   memory [DEPTH];
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray;

  // Write side
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] read_gray_sync;
  logic               armed;

  wire full   = write_gray == {~read_gray_sync[ADDR_BITS -: 2], read_gray_sync[ADDR_BITS-2:0]};
  wire accept = write_valid && (armed || write_first);

  sync_level #(.WIDTH(ADDR_BITS + 1)) read_pointer_sync (
      .clk   (write_clk),
      .level (read_gray),
      .synced(read_gray_sync)
  );

  always_ff @(posedge write_clk) begin
    write_overflow <= 1'b0;

    if (accept) begin
      if (full) begin
        write_overflow <= 1'b1;
        armed          <= 1'b0;
      end else begin
        armed         <= 1'b1;
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= binary_to_gray(write_pointer + 1'b1);
      end
    end

    if (write_rst) begin
      write_overflow <= 1'b0;
      armed          <= 1'b0;
      write_pointer  <= '0;
      write_gray     <= '0;
    end
  end

  always_ff @(posedge write_clk)
    if (accept && !full && !write_rst)
      memory[write_pointer[ADDR_BITS-1:0]] <= write_word;

  // Read side
  logic [1:0]         spacing;
  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] write_gray_sync;
  logic [WIDTH-1:0]   memory_word;
  logic               read_stage;

  sync_level #(.WIDTH(ADDR_BITS + 1)) write_pointer_sync (
      .clk   (read_clk),
      .level (write_gray),
      .synced(write_gray_sync)
  );

  // The synchronized write pointer jumps when the write side is reset, so it
  // is only trusted once the hold has ended.
  wire empty       = read_gray == write_gray_sync;
  wire read_enable = spacing == 2'd0 && !empty && !read_hold;

  always_ff @(posedge read_clk) begin
    read_stage      <= read_enable;
    read_valid      <= read_stage;
    level           <= gray_to_binary(write_gray_sync) - read_pointer;

    if (read_enable) begin
      spacing      <= 2'd3;
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= binary_to_gray(read_pointer + 1'b1);
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
    if (read_stage)
      read_word <= memory_word;

    if (read_rst || read_hold) begin
      spacing         <= '0;
      read_stage      <= 1'b0;
      read_valid      <= 1'b0;
      level           <= '0;
      read_pointer    <= '0;
      read_gray       <= '0;
    end
    if (read_rst)
      read_word <= '0;
  end

  always_ff @(posedge read_clk)
    if (read_enable)
      memory_word <= memory[read_pointer[ADDR_BITS-1:0]];

endmodule
