// Edge record shared by the cleanup submodules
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

endpackage
