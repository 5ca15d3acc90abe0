// The behavioural design against its own synthesized netlist on the cell models

module cell_check_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam integer CYCLES = 200000;

    logic clk = 1'b0;
    logic write_a = 1'b0;
    logic write_b = 1'b0;
    logic [1:0] byte_enable = 2'b00;
    logic [13:0] address_a = 14'd0;
    logic [13:0] address_b = 14'd1;
    logic [35:0] data_a = 36'd0;
    logic [35:0] data_b = 36'd0;

    typedef struct packed {
        logic [1:0]  pair_a;
        logic [1:0]  pair_b;
        logic [8:0]  byte_a;
        logic [8:0]  byte_b;
        logic [17:0] half_a;
        logic [17:0] half_b;
        logic [35:0] wide;
        logic [8:0]  single;
        logic [1:0]  table_pair;
        logic [8:0]  table_byte;
        logic [17:0] table_half;
        logic [35:0] table_wide;
        logic [35:0] product_signed;
        logic [35:0] product_unsigned;
        logic [27:0] product_mixed;
    } outputs_t;

    outputs_t reference, netlist;

    cell_check_design u_design (
        .clk, .write_a, .write_b, .byte_enable, .address_a, .address_b, .data_a, .data_b,
        .pair_a(reference.pair_a), .pair_b(reference.pair_b), .byte_a(reference.byte_a),
        .byte_b(reference.byte_b), .half_a(reference.half_a), .half_b(reference.half_b),
        .wide(reference.wide), .single(reference.single), .table_pair(reference.table_pair),
        .table_byte(reference.table_byte),
        .table_half(reference.table_half), .table_wide(reference.table_wide),
        .product_signed(reference.product_signed), .product_unsigned(reference.product_unsigned),
        .product_mixed(reference.product_mixed)
    );

    cell_check_netlist u_netlist (
        .clk, .write_a, .write_b, .byte_enable, .address_a, .address_b, .data_a, .data_b,
        .pair_a(netlist.pair_a), .pair_b(netlist.pair_b), .byte_a(netlist.byte_a),
        .byte_b(netlist.byte_b), .half_a(netlist.half_a), .half_b(netlist.half_b),
        .wide(netlist.wide), .single(netlist.single), .table_pair(netlist.table_pair),
        .table_byte(netlist.table_byte),
        .table_half(netlist.table_half), .table_wide(netlist.table_wide),
        .product_signed(netlist.product_signed), .product_unsigned(netlist.product_unsigned),
        .product_mixed(netlist.product_mixed)
    );

    // Stimulus
    // Half of the addresses come from a pool of 64 so that reads often find
    // earlier writes. Port B never shares the low nine address bits with
    // port A, because the block RAM leaves a same-address read undefined.
    function automatic logic [13:0] pick_address();
        return ($urandom % 2) ? 14'($urandom % 64) : 14'($urandom);
    endfunction

    integer errors = 0;
    integer cycle;

    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #5 clk = 1'b1;
            #1;
            if (cycle > 1 && netlist !== reference) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR cycle %0d: netlist %h, behavioural %h", cycle, netlist, reference);
            end
            #4 clk = 1'b0;
            write_a = $urandom % 2;
            write_b = $urandom % 2;
            byte_enable = 2'($urandom);
            address_a = pick_address();
            address_b = pick_address();
            if (address_b[8:0] == address_a[8:0])
                address_b[0] = ~address_b[0];
            data_a = {$urandom, $urandom};
            data_b = {$urandom, $urandom};
        end
        $display("cells: %0d cycles compared, %0d with a difference", CYCLES - 2, errors);
        if (errors != 0)
            $fatal(1, "FAIL cell_check_tb");
        $display("PASS cell_check_tb");
        $finish;
    end
endmodule
