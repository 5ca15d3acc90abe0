// Block RAMs, ROMs and multipliers in the configurations that the design's netlist uses

module cell_check_design (
    input  logic        clk,
    input  logic        write_a,
    input  logic        write_b,
    input  logic [1:0]  byte_enable,
    input  logic [13:0] address_a,
    input  logic [13:0] address_b,
    input  logic [35:0] data_a,
    input  logic [35:0] data_b,
    output logic [1:0]  pair_a,
    output logic [1:0]  pair_b,
    output logic [8:0]  byte_a,
    output logic [8:0]  byte_b,
    output logic [17:0] half_a,
    output logic [17:0] half_b,
    output logic [35:0] wide,
    output logic [8:0]  single,
    output logic [1:0]  table_pair,
    output logic [8:0]  table_byte,
    output logic [17:0] table_half,
    output logic [35:0] table_wide,
    output logic [35:0] product_signed,
    output logic [35:0] product_unsigned,
    output logic [27:0] product_mixed,
    output logic [35:0] product_registered,
    output logic [35:0] product_output_only
);

    // Read before write on port A, read only on port B

    logic [1:0] pairs [0:8191];
    logic [8:0] bytes [0:2047];
    logic [17:0] halves [0:1023];

    always_ff @(posedge clk) begin
        if (write_a)
            pairs[address_a[12:0]] <= data_a[1:0];
        pair_a <= pairs[address_a[12:0]];
        pair_b <= pairs[address_b[12:0]];
    end

    always_ff @(posedge clk) begin
        if (write_b)
            bytes[address_b[10:0]] <= data_b[8:0];
        byte_b <= bytes[address_b[10:0]];
        byte_a <= bytes[address_a[10:0]];
    end

    always_ff @(posedge clk) begin
        if (write_a && byte_enable[0])
            halves[address_a[9:0]][8:0] <= data_a[8:0];
        if (write_a && byte_enable[1])
            halves[address_a[9:0]][17:9] <= data_a[17:9];
        half_a <= halves[address_a[9:0]];
        half_b <= halves[address_b[9:0]];
    end

    // Single port, read before write

    logic [8:0] singles [0:2047];

    always_ff @(posedge clk) begin
        if (write_b)
            singles[address_b[10:0]] <= data_b[17:9];
        single <= singles[address_b[10:0]];
    end

    // 36 bits, one write and one read port

    logic [35:0] words [0:511];

    always_ff @(posedge clk) begin
        if (write_a)
            words[address_a[8:0]] <= data_a;
        wide <= words[address_b[8:0]];
    end

    // ROMs

    logic [1:0] pair_rom [0:8191];
    logic [8:0] byte_rom [0:2047];
    logic [17:0] half_rom [0:1023];
    logic [35:0] wide_rom [0:511];

    initial begin : fill
        integer i;
        for (i = 0; i < 8192; i = i + 1)
            pair_rom[i] = i[1:0] ^ i[5:4] ^ i[12:11] ^ {i[7], i[9]};
        for (i = 0; i < 2048; i = i + 1)
            byte_rom[i] = i[8:0] ^ {i[10:9], i[10:4]};
        for (i = 0; i < 1024; i = i + 1)
            half_rom[i] = {i[8:0], i[9:1] ^ 9'h0f0} ^ (18'h1 << (i % 18));
        for (i = 0; i < 512; i = i + 1)
            wide_rom[i] = {i[8:0], 9'h155, i[8:0] ^ 9'h0f0, 9'h1a5} ^ (36'h1 << (i % 36));
    end

    always_ff @(posedge clk) begin
        table_pair <= pair_rom[address_a[12:0]];
        table_byte <= byte_rom[address_b[10:0]];
        table_half <= half_rom[address_a[9:0]];
        table_wide <= wide_rom[address_b[8:0]];
    end

    // Multipliers

    always_ff @(posedge clk) begin
        product_signed <= 36'($signed(data_a[17:0]) * $signed(data_b[17:0]));
        product_unsigned <= data_a[35:18] * data_b[35:18];
        product_mixed <= 28'($signed(data_a[27:16]) * $signed(data_b[33:18]));
    end

    // operand and product registers inside the multiplier
    dsp_multiply registered_product (
        .clk,
        .a(data_a[35:18]),
        .b(data_b[17:0]),
        .p(product_registered)
    );

    // product register only, as in the NCO's fold
    dsp_multiply #(.INPUT_REGISTERS(1'b0)) output_only_product (
        .clk,
        .a(data_b[35:18]),
        .b(data_a[17:0]),
        .p(product_output_only)
    );
endmodule
