// SPI block with a small local side, for the self-test of check_paths.py
module paths_top (
    input  logic clock,
    input  logic reset_n,
    input  logic spi_sck,
    input  logic spi_cs_n,
    input  logic spi_mosi,
    output logic spi_miso,
    output logic irq_n
);

    logic [14:0] request_address;
    logic [31:0] write_data;
    logic [31:0] write_data_q;
    logic [31:0] read_hold;
    logic        write_toggle, read_toggle;
    logic        write_seen, read_seen;
    logic        miso_enable;
    logic [3:0]  read_named;

    spi_slave spi (
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_miso_enable (miso_enable),
        .external_reset  (!reset_n),
        .request_address (request_address),
        .write_data      (write_data),
        .write_toggle    (write_toggle),
        .read_toggle     (read_toggle),
        .read_data       (read_hold)
    );

    // verilator lint_off PINCONNECTEMPTY
    toggle_sync write_sync (.clk(clock), .rst(1'b0), .toggle(write_toggle), .pulse(write_seen), .seen());
    toggle_sync read_sync (.clk(clock), .rst(1'b0), .toggle(read_toggle), .pulse(read_seen), .seen());
    // verilator lint_on PINCONNECTEMPTY

    // held words through a decode of a few LUTs
    always_ff @(posedge clock) begin
        if (write_seen)
            write_data_q <= write_data;
        if (read_seen)
            for (int i = 0; i < 4; i++)
                read_named[i] <= request_address == 15'(i * 37 + 5);
        read_hold <= read_named[0] ? write_data_q
                   : read_named[1] ? ~write_data_q
                   : {write_data_q[15:0], write_data_q[31:16]};
    end

    assign irq_n = ^read_named;

endmodule
