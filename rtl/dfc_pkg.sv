// Prefix constants of the receive window
package dfc_pkg;

    // Prefix samples folded onto the end of the body, per prefix mode. They
    // reach the NCO with the indices n of the body samples that they repeat,
    // so the first of them has n = 2,048 minus the fold.
    localparam int FOLD_NORMAL_CP = 64;
    localparam int FOLD_EXTENDED_CP = 64;
    localparam logic [10:0] FOLD_FIRST_NORMAL_CP = 11'(2048 - FOLD_NORMAL_CP);

endpackage
