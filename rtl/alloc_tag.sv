// Symbol tag from the allocation table's state at a sample
module alloc_tag (
    input  logic       boundary,
    input  logic [3:0] subframe,
    input  logic [7:0] state,
    output logic       take,
    output logic [1:0] tag_slot,
    output logic       tag_stale
);

    logic       pending_valid, stale_in_force;
    logic [3:0] pending_subframe;
    logic [1:0] slot_in_force;

    assign {pending_valid, pending_subframe, slot_in_force, stale_in_force} = state;

    assign take      = boundary && pending_valid && pending_subframe == subframe;
    assign tag_slot  = take ? slot_in_force + 2'd1 : slot_in_force;
    assign tag_stale = boundary ? !take : stale_in_force;

endmodule
