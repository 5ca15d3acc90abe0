// SPI slave, mode 0, clocked by SCK.
//
// Rising edges shift MOSI in and count bits. Bit 16 completes the address and,
// in a read, flips read_toggle. Bit 48 of a write loads the held write word and
// flips write_toggle. The falling edge after bit 24 of a read loads read_data,
// which the local domain has held stable since shortly after the request, and
// the following falling edges shift it out on MISO.
module spi_slave (
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_enable,
    input  logic        external_reset,

    output logic [14:0] request_address,
    output logic [31:0] write_data,
    output logic        write_toggle,
    output logic        read_toggle,
    input  logic [31:0] read_data
);

    // CS_N high clears only the frame state. The held word and both toggles
    // keep their values, because the host may raise CS_N before the local
    // domain has taken the last write, and a toggle reset to zero would look
    // like a new transfer.
    // The frame flops sit in reset whenever CS_N is high, which a simulator
    // only sees as an edge at the end of the first frame, so they also get
    // the power-up value that the device gives them.
    logic        frame_reset;
    logic [5:0]  bit_count = '0;
    logic [30:0] shift = '0;
    logic        read_frame = 1'b0;
    logic [31:0] read_shift = '0;

    assign frame_reset = spi_cs_n | external_reset;

    // frame state
    always_ff @(posedge spi_sck or posedge frame_reset) begin
        if (frame_reset) begin
            bit_count  <= '0;
            shift      <= '0;
            read_frame <= 1'b0;
        end else begin
            if (bit_count != 6'd63)
                bit_count <= bit_count + 6'd1;
            shift <= {shift[29:0], spi_mosi};
            if (bit_count == 6'd0)
                read_frame <= spi_mosi;
        end
    end

    // held request
    always_ff @(posedge spi_sck or posedge external_reset) begin
        if (external_reset) begin
            request_address <= '0;
            write_data      <= '0;
            write_toggle    <= 1'b0;
            read_toggle     <= 1'b0;
        end else begin
            if (bit_count == 6'd15) begin
                request_address <= {shift[13:0], spi_mosi};
                if (read_frame)
                    read_toggle <= ~read_toggle;
            end
            if (bit_count == 6'd47 && !read_frame) begin
                write_data   <= {shift[30:0], spi_mosi};
                write_toggle <= ~write_toggle;
            end
        end
    end

    // read data out
    // read_data comes from the local domain without a synchronizer. It has
    // been stable for several SCK periods when this edge samples it.
    always_ff @(negedge spi_sck or posedge frame_reset) begin
        if (frame_reset)
            read_shift <= '0;
        else if (read_frame && bit_count == 6'd24)
            read_shift <= read_data;
        else
            read_shift <= {read_shift[30:0], 1'b0};
    end

    assign spi_miso        = read_shift[31];
    assign spi_miso_enable = !spi_cs_n;

endmodule
