// ============================================================================
// rat_merge.v  In-group override and dispatch registers
// ============================================================================

module rat_merge (
    clk,
    rst_n,
    scan_en,
    merged,
    dep_valid,
    dep_group,
    dep_op_valid,
    dep_dst_keep,
    dep_dst_slice,
    dep_src_keep,
    dep_src_slice,
    dep_select,
    flush_accept,
    dsp_credit,
    dsp_valid,
    dsp_group,
    dsp_op_valid,
    dsp_src_tag,
    dsp_dst_valid,
    dsp_dst_tag,
    dsp_prior_tag,
    credit_return,
    event_group,
    event_operations
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam RESULT_W = (SOURCES + 2 * SLOTS) * TAG_W;
    localparam SELECT_W = 3 * SLOTS * (SLOTS - 1) / 2;
    localparam DATA_W   = GROUP_W + 2 * SLOTS + (SOURCES + SLOTS) * PTAG_W + SLOTS * TAG_W;

    input  wire                       clk;
    input  wire                       rst_n;
    input  wire                       scan_en;
    input  wire [RESULT_W-1:0]        merged;
    input  wire                       dep_valid;
    input  wire [GROUP_W-1:0]         dep_group;
    input  wire [SLOTS-1:0]           dep_op_valid;
    input  wire [SLOTS-1:0]           dep_dst_keep;
    input  wire [3*SLOTS-1:0]         dep_dst_slice;
    input  wire [SOURCES-1:0]         dep_src_keep;
    input  wire [3*SOURCES-1:0]       dep_src_slice;
    input  wire [SELECT_W-1:0]        dep_select;
    input  wire                       flush_accept;
    input  wire                       dsp_credit;
    output wire                       dsp_valid;
    output wire [GROUP_W-1:0]         dsp_group;
    output wire [SLOTS-1:0]           dsp_op_valid;
    output wire [SOURCES*PTAG_W-1:0]  dsp_src_tag;
    output wire [SLOTS-1:0]           dsp_dst_valid;
    output wire [SLOTS*PTAG_W-1:0]    dsp_dst_tag;
    output wire [SLOTS*PTAG_W-1:0]    dsp_prior_tag;
    output wire                       credit_return;
    output wire                       event_group;
    output wire [3:0]                 event_operations;

    // ------------------------------------------------------------------------
    // Result bus fields
    // ------------------------------------------------------------------------

    wire [SOURCES*TAG_W-1:0] merged_src   = merged[SOURCES*TAG_W-1:0];
    wire [SLOTS*TAG_W-1:0]   merged_dst   = merged[(SOURCES+SLOTS)*TAG_W-1:SOURCES*TAG_W];
    wire [SLOTS*TAG_W-1:0]   merged_prior = merged[RESULT_W-1:(SOURCES+SLOTS)*TAG_W];

    // ------------------------------------------------------------------------
    // Tags with slice numbers
    // ------------------------------------------------------------------------

    wire [SLOTS*PTAG_W-1:0]   new_tag;
    wire [SLOTS*PTAG_W-1:0]   dst_tag;
    wire [SLOTS*TAG_W-1:0]    prior_local_tag;
    wire [SOURCES*PTAG_W-1:0] src_tag;

    function automatic [PTAG_W-1:0] pick;
        input [SLOTS-1:0]        select;
        input [SLOTS*PTAG_W-1:0] tags;
        integer k;
        begin
            pick = {PTAG_W{1'b0}};
            for (k = 0; k < SLOTS; k = k + 1) begin
                pick = pick | (tags[PTAG_W*k +: PTAG_W] & {PTAG_W{select[k]}});
            end
        end
    endfunction

    genvar op;
    genvar src;
    generate
        for (op = 0; op < SLOTS; op = op + 1) begin : g_op
            wire [2:0]       slice_bits  = dep_dst_slice[3*op +: 3];
            wire [TAG_W-1:0] dst_local   = merged_dst[TAG_W*op +: TAG_W];
            wire [TAG_W-1:0] prior_local = merged_prior[TAG_W*op +: TAG_W];

            // Selects only name operations with a valid destination. The
            // prior tag has the destination's slice number, which is stored
            // once with the destination tag.
            assign new_tag[PTAG_W*op +: PTAG_W]       = {slice_bits, dst_local};
            assign dst_tag[PTAG_W*op +: PTAG_W]       = {slice_bits, dst_local & {TAG_W{dep_dst_keep[op]}}};
            assign prior_local_tag[TAG_W*op +: TAG_W] = prior_local & {TAG_W{dep_dst_keep[op]}};

            for (src = 0; src < 3; src = src + 1) begin : g_src
                localparam integer INDEX = 3 * op + src;
                localparam integer BASE  = 3 * op * (op - 1) / 2 + src * op;

                wire [TAG_W-1:0]  map_local = merged_src[TAG_W*INDEX +: TAG_W] & {TAG_W{dep_src_keep[INDEX]}};
                wire [PTAG_W-1:0] from_map  = {dep_src_slice[3*INDEX +: 3], map_local};
                wire [SLOTS-1:0]  select;

                if (op == 0) begin : g_first
                    assign select = {SLOTS{1'b0}};
                end else begin : g_later
                    assign select = {{(SLOTS-op){1'b0}}, dep_select[BASE +: op]};
                end

                assign src_tag[PTAG_W*INDEX +: PTAG_W] = from_map | pick(select, new_tag);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Dispatch registers
    // ------------------------------------------------------------------------

    // The group that reaches this stage at the edge that accepts a flush is
    // not presented. The data are cleared here, and the clock runs one cycle
    // past each group to load the zeros.
    wire present = dep_valid & ~flush_accept;

    reg                  valid_q;
    reg [DATA_W-1:0]     data_q;
    reg [3:0]            operations_q;
    reg                  credit_q;

    wire [DATA_W-1:0] data_next = {dep_group, dep_op_valid, dep_dst_keep, src_tag, dst_tag, prior_local_tag};

    wire dispatch_clk;

    rat_clock_gate u_dispatch_gate (
        .clk       (clk),
        .enable    (dep_valid | valid_q | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (dispatch_clk)
    );

    always @(posedge dispatch_clk) begin
        data_q <= data_next & {DATA_W{present}};
    end

    // Operation count for the counters
    function automatic [3:0] ones;
        input [SLOTS-1:0] bits;
        integer k;
        begin
            ones = 4'd0;
            for (k = 0; k < SLOTS; k = k + 1) begin
                ones = ones + {3'd0, bits[k]};
            end
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q      <= 1'b0;
            operations_q <= 4'd0;
            credit_q     <= 1'b0;
        end else begin
            valid_q      <= present;
            operations_q <= present ? ones(dep_op_valid) : 4'd0;
            credit_q     <= dsp_credit;
        end
    end

    localparam PRIOR_AT = 0;
    localparam DST_AT   = PRIOR_AT + SLOTS * TAG_W;
    localparam SRC_AT   = DST_AT + SLOTS * PTAG_W;
    localparam KEEP_AT  = SRC_AT + SOURCES * PTAG_W;
    localparam OP_AT    = KEEP_AT + SLOTS;
    localparam GROUP_AT = OP_AT + SLOTS;

    wire [SLOTS*PTAG_W-1:0] dst_out = data_q[DST_AT +: SLOTS*PTAG_W];

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_prior
            assign dsp_prior_tag[PTAG_W*slot +: PTAG_W] = {dst_out[PTAG_W*slot+TAG_W +: 3], data_q[PRIOR_AT+TAG_W*slot +: TAG_W]};
        end
    endgenerate

    assign dsp_valid        = valid_q;
    assign dsp_dst_tag      = dst_out;
    assign dsp_src_tag      = data_q[SRC_AT +: SOURCES*PTAG_W];
    assign dsp_dst_valid    = data_q[KEEP_AT +: SLOTS];
    assign dsp_op_valid     = data_q[OP_AT +: SLOTS];
    assign dsp_group        = data_q[GROUP_AT +: GROUP_W];
    assign credit_return    = credit_q;
    assign event_group      = valid_q;
    assign event_operations = operations_q;

endmodule
