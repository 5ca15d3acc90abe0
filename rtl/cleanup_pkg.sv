// Edge record and turn arithmetic shared by the cleanup submodules
package cleanup_pkg;

    // Edge e of a unit is 2 j + side for local path j, side 0 lower and 1 upper.
    // The core table address of an edge is 16 core_row + 4 p + q.
    typedef struct packed {
        logic        valid;
        logic [10:0] boundary;
        logic [7:0]  width;
        logic [6:0]  span;
        logic [7:0]  core_row;
        logic [8:0]  fraction;
    } cleanup_edge_t;

    // Turn index j = 65 k mod 4096 of subcarrier k (below 2,048), as its quadrant
    // j[11:10] and the address of the sine's magnitude in the quarter-wave
    // table. The cosine's magnitude sits at the inverted address.
    function automatic logic [11:0] turn_index(input logic [10:0] k);
        logic [11:0] j;
        j = {6'({1'b0, k[10:6]} + k[5:0]), k[5:0]};
        return {j[11:10], j[9:0] ^ {10{j[10]}}};
    endfunction

    // table magnitude with the sign of its quadrant
    function automatic logic signed [17:0] signed_word(input logic [17:0] magnitude, input logic negate);
        return negate ? -$signed(magnitude) : $signed(magnitude);
    endfunction

    // Bits 35 to 16 of the sum S of two turn products, rounded at bit 17 and
    // saturated to 18 bits. The rounded value is
    // (floor(S / 2^16) + 1) / 2, so the rounding adder only spans 20 bits. It
    // cannot overflow, because the products keep |S| below 2^35 - 2^17.
    function automatic logic signed [17:0] turn_round(input logic signed [19:0] upper);
        logic signed [18:0] rounded;
        rounded = 19'((upper + 20'sd1) >>> 1);
        if (rounded[18] == rounded[17])
            return rounded[17:0];
        return rounded[18] ? -18'sd131072 : 18'sd131071;
    endfunction

endpackage
