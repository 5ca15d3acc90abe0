// Small SPI register block on the committed SPI pins, local side on ref_clk

module toggle_sync (
    input  logic clk,
    input  logic toggle,
    output logic pulse
);

    (* keep *) logic [1:0] cdc_chain = '0;
    logic seen = 0;

    always_ff @(posedge clk) begin
        cdc_chain <= {cdc_chain[0], toggle};
        seen <= cdc_chain[1];
    end

    assign pulse = cdc_chain[1] ^ seen;

endmodule

module reset_sync (
    input  logic clk,
    input  logic request,
    input  logic hold,
    output logic reset
);

    logic arst;
    (* keep *) logic [1:0] cdc_chain = '1;

    assign arst = request | hold;

    always_ff @(posedge clk or posedge arst)
        if (arst) cdc_chain <= '1;
        else cdc_chain <= {cdc_chain[0], 1'b0};

    assign reset = cdc_chain[1];

endmodule

// The RESET_CHAIN variant adds a reset synchronizer on the SPI clock whose
// asynchronous set comes from the local side through a LUT.
module spec_clocking #(
    parameter bit RESET_CHAIN = 0
) (
    input  logic local_clk,
    input  logic spi_sck,
    output logic spi_rst
);

    generate
        if (RESET_CHAIN) begin : g_reset
            logic [5:0] count = '0;

            always_ff @(posedge local_clk) count <= count + 6'd1;

            reset_sync spi_reset (.clk(spi_sck), .request(count[5]), .hold(count[4]), .reset(spi_rst));
        end else begin : g_no_reset
            assign spi_rst = 0;
        end
    endgenerate

endmodule

module spec_spi #(
    parameter bit MISO_RISING = 0,
    parameter bit MISO_LOCAL = 0,
    parameter bit SYNC_LOGIC = 0
) (
    input  logic       local_clk,
    input  logic       spi_sck,
    input  logic       spi_rst,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    input  logic [7:0] read_word,
    output logic [7:0] write_data,
    output logic       write_toggle
);

    // receive
    logic [2:0] bit_count = '0;
    logic [6:0] shift_in = '0;
    logic toggle_q = 0;

    always_ff @(posedge spi_sck) begin
        shift_in <= {shift_in[5:0], spi_mosi};
        bit_count <= spi_cs_n || spi_rst ? 3'd0 : bit_count + 3'd1;
        if (!spi_cs_n && bit_count == 3'd7) begin
            write_data <= {shift_in, spi_mosi};
            toggle_q <= ~toggle_q;
        end
    end

    // The SYNC_LOGIC variant puts a LUT between the toggle flop and its
    // synchronizer, which a synchronizer rule must reject.
    generate
        if (SYNC_LOGIC) begin : g_gated
            assign write_toggle = toggle_q ^ (shift_in[3] & spi_cs_n);
        end else begin : g_plain
            assign write_toggle = toggle_q;
        end
    endgenerate

    // read shift on the falling edge
    logic [7:0] read_shift = '0;

    always_ff @(negedge spi_sck)
        read_shift <= bit_count == 3'd0 ? read_word : {read_shift[6:0], 1'b0};

    // MISO flop, with variants on the wrong edge and the wrong clock
    logic miso_q = 0;

    generate
        if (MISO_LOCAL) begin : g_local
            always_ff @(negedge local_clk) miso_q <= read_shift[7];
        end else if (MISO_RISING) begin : g_rise
            always_ff @(posedge spi_sck) miso_q <= read_shift[7];
        end else begin : g_fall
            always_ff @(negedge spi_sck) miso_q <= read_shift[7];
        end
    endgenerate

    assign spi_miso = miso_q;

endmodule

module spec_regs #(
    parameter bit MISO_RISING = 0,
    parameter bit MISO_LOCAL = 0,
    parameter bit SYNC_LOGIC = 0
) (
    input  logic local_clk,
    input  logic spi_sck,
    input  logic spi_rst,
    input  logic spi_cs_n,
    input  logic spi_mosi,
    output logic spi_miso,
    output logic irq_n
);

    logic [7:0] write_data;
    logic write_toggle;
    logic write_pulse;
    logic [7:0] write_data_q = '0;
    logic [7:0] read_hold = '0;

    spec_spi #(.MISO_RISING(MISO_RISING), .MISO_LOCAL(MISO_LOCAL), .SYNC_LOGIC(SYNC_LOGIC)) spi (
        .local_clk, .spi_sck, .spi_rst, .spi_cs_n, .spi_mosi, .spi_miso,
        .read_word(read_hold), .write_data, .write_toggle
    );

    toggle_sync write_sync (.clk(local_clk), .toggle(write_toggle), .pulse(write_pulse));

    // held word decoded as it is captured
    always_ff @(posedge local_clk) begin
        if (write_pulse)
            write_data_q <= {write_data[3:0] ^ write_data[7:4], write_data[7:4] + write_data[3:0]};
        read_hold <= write_data_q + 8'd1;
        irq_n <= ~^write_data_q;
    end

endmodule

module spec_top #(
    parameter bit MISO_RISING = 0,
    parameter bit MISO_LOCAL = 0,
    parameter bit SYNC_LOGIC = 0,
    parameter bit RESET_CHAIN = 0
) (
    input  logic ref_clk,
    input  logic spi_sck,
    input  logic spi_cs_n,
    input  logic spi_mosi,
    output logic spi_miso,
    output logic irq_n
);

    logic spi_rst;

    spec_clocking #(.RESET_CHAIN(RESET_CHAIN)) u_clocking (.local_clk(ref_clk), .spi_sck, .spi_rst);

    spec_regs #(.MISO_RISING(MISO_RISING), .MISO_LOCAL(MISO_LOCAL), .SYNC_LOGIC(SYNC_LOGIC)) u_regs (
        .local_clk(ref_clk), .spi_sck, .spi_rst, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n
    );

endmodule
