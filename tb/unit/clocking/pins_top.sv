// Placement test design with the ports of dfc_top and the real clocking
module pins_top (
    input  logic       radio_clk,
    input  logic [3:0] radio_data,
    input  logic       radio_frame,
    output logic       bb_clk,
    output logic [2:0] bb_data,
    output logic       bb_frame,
    input  logic       ref_clk,
    input  logic       reset_n,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq_n
);

    logic radio_eclk, radio_sclk, radio_pll_lock, radio_ddr_rst, radio_rst;
    logic local_eclk, local_clk, local_pll_lock, local_ddr_rst, local_rst;
    logic loop_clk, loop_rst;
    logic radio_reset_request, loop_reset_request;

    dfc_clocking clock_generation (.*);

    // Radio capture
    logic [4:0] lanes;
    logic [4:0] delayed;
    logic [4:0][3:0] words;
    logic [3:0] radio_mix;
    logic radio_align;

    assign lanes = {radio_frame, radio_data};

    for (genvar lane = 0; lane < 5; lane++) begin : capture
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) trim (
            .A(lanes[lane]),
            .Z(delayed[lane])
        );
        IDDRX2F receive (
            .D      (delayed[lane]),
            .SCLK   (radio_sclk),
            .ECLK   (radio_eclk),
            .RST    (radio_ddr_rst),
            .ALIGNWD(radio_align),
            .Q3     (words[lane][3]),
            .Q2     (words[lane][2]),
            .Q1     (words[lane][1]),
            .Q0     (words[lane][0])
        );
    end

    always_ff @(posedge radio_sclk)
        if (radio_rst) begin
            radio_mix <= '0;
            radio_align <= 1'b0;
        end else begin
            radio_mix <= words[0] ^ words[1] ^ words[2] ^ words[3];
            radio_align <= words[4] == 4'b0111;
        end

    // Radio to local, Gray-coded
    logic [3:0] radio_gray, local_gray;

    always_ff @(posedge radio_sclk)
        radio_gray <= radio_mix ^ (radio_mix >> 1);

    sync_level #(.WIDTH(4)) mix_level (.clk(local_clk), .level(radio_gray), .synced(local_gray));

    // Baseband transmit
    logic [3:0][3:0] transmit;

    always_ff @(posedge local_clk)
        if (local_rst)
            transmit <= '0;
        else
            transmit <= {local_gray, ~local_gray, local_gray ^ 4'b1010, {2'b00, radio_reset_request, loop_reset_request}};

    localparam logic [3:0] CLOCK_PATTERN = 4'b0011;
    logic [4:0] serial;

    for (genvar lane = 0; lane < 5; lane++) begin : send
        logic [3:0] word;
        assign word = (lane == 4) ? CLOCK_PATTERN : transmit[lane];
        ODDRX2F transmit_cell (
            .SCLK(local_clk),
            .ECLK(local_eclk),
            .RST (local_ddr_rst),
            .D3  (word[3]),
            .D2  (word[2]),
            .D1  (word[1]),
            .D0  (word[0]),
            .Q   (serial[lane])
        );
    end

    assign bb_data = serial[2:0];
    assign bb_frame = serial[3];
    assign bb_clk = serial[4];

    // Register access stand-in
    logic [7:0] shift;
    logic [2:0] spi_toggle;

    always_ff @(posedge spi_sck or posedge spi_cs_n)
        if (spi_cs_n)
            shift <= '0;
        else
            shift <= {shift[6:0], spi_mosi};

    always_ff @(posedge spi_sck or negedge reset_n)
        if (!reset_n)
            spi_toggle[0] <= 1'b0;
        else if (shift[7])
            spi_toggle[0] <= !spi_toggle[0];

    always_ff @(posedge local_clk) begin
        spi_toggle[2:1] <= spi_toggle[1:0];
        radio_reset_request <= local_rst || (spi_toggle[2] != spi_toggle[1] && shift[0]);
        loop_reset_request <= spi_toggle[2] != spi_toggle[1] && shift[1];
        irq_n <= !(radio_pll_lock && local_pll_lock && !loop_rst);
    end

    assign spi_miso = spi_cs_n ? 1'bz : shift[7];

endmodule
