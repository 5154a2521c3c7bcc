// ============================================================================
// rat_spine_row.v  Result merge of one slice row
// ============================================================================

module rat_spine_row (
    bus_north,
    result_west,
    result_east,
    bus_south
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam RESULT_W = (SOURCES + 2 * SLOTS) * TAG_W;

    input  wire [RESULT_W-1:0] bus_north;
    input  wire [RESULT_W-1:0] result_west;
    input  wire [RESULT_W-1:0] result_east;
    output wire [RESULT_W-1:0] bus_south;

    // Each field has one owner among the eight slices and the others drive
    // zero, so an OR joins the row's two slices to the bus from the north.
    assign bus_south = bus_north | result_west | result_east;

endmodule
