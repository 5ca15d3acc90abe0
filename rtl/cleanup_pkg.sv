// Edge record shared by the cleanup submodules
package cleanup_pkg;

    // Edge e of a unit is 2 j + side for local path j, side 0 lower and 1 upper.
    typedef struct packed {
        logic        valid;
        logic [10:0] boundary;
        logic [10:0] tap_low;
        logic [10:0] tap_high;
        logic [7:0]  width;
        logic [6:0]  span;
        logic [11:0] core_base;
        logic [8:0]  fraction;
    } cleanup_edge_t;

endpackage
