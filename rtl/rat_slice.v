// ============================================================================
// rat_slice.v  Rename slice of sixteen logical registers
// ============================================================================

module rat_slice (
    clk,
    rst_n,
    slice_id,
    grp_valid,
    grp_number,
    grp_op_valid,
    grp_src_num,
    grp_src_valid,
    grp_dst_num,
    grp_dst_valid,
    grp_ckpt_valid,
    grp_ckpt_slot,
    grp_ckpt_id,
    rsr_valid,
    rsr_load,
    rsr_ckpt_id,
    rsr_flush_slot,
    rsr_flush_keep,
    walk_valid,
    walk_group,
    walk_limit,
    walk_stop,
    rel_valid,
    rel_tag,
    res_src_tag,
    res_dst_tag,
    res_prior_tag,
    free_count,
    scan_en,
    scan_in,
    scan_out
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam ENTRY_W   = LREG_W - 3;
    localparam ENTRIES   = 1 << ENTRY_W;
    localparam CKPT_BITS = ENTRIES * TAG_W + COUNT_W;
    localparam CKPT_ROW  = CKPT_W - 1;
    localparam SLOT_BITS = 1 + ENTRY_W + 2 * TAG_W;
    localparam ROW_BITS  = SLOTS * SLOT_BITS;

    input  wire                      clk;
    input  wire                      rst_n;
    input  wire [2:0]                slice_id;
    input  wire                      grp_valid;
    input  wire [GROUP_W-1:0]        grp_number;
    input  wire [SLOTS-1:0]          grp_op_valid;
    input  wire [SOURCES*LREG_W-1:0] grp_src_num;
    input  wire [SOURCES-1:0]        grp_src_valid;
    input  wire [SLOTS*LREG_W-1:0]   grp_dst_num;
    input  wire [SLOTS-1:0]          grp_dst_valid;
    input  wire [1:0]                grp_ckpt_valid;
    input  wire [7:0]                grp_ckpt_slot;
    input  wire [2*CKPT_W-1:0]       grp_ckpt_id;
    input  wire                      rsr_valid;
    input  wire                      rsr_load;
    input  wire [CKPT_W-1:0]         rsr_ckpt_id;
    input  wire [3:0]                rsr_flush_slot;
    input  wire                      rsr_flush_keep;
    input  wire                      walk_valid;
    input  wire [GROUP_W-1:0]        walk_group;
    input  wire [3:0]                walk_limit;
    input  wire                      walk_stop;
    input  wire [SLOTS-1:0]          rel_valid;
    input  wire [SLOTS*TAG_W-1:0]    rel_tag;
    output wire [SOURCES*TAG_W-1:0]  res_src_tag;
    output wire [SLOTS*TAG_W-1:0]    res_dst_tag;
    output wire [SLOTS*TAG_W-1:0]    res_prior_tag;
    output wire [COUNT_W-1:0]        free_count;
    input  wire                      scan_en;
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]                scan_in;
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]                scan_out;

    // Chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------------

    reg  rst_n_q;
    wire reset = ~rst_n_q;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Slice number register
    // ------------------------------------------------------------------------

    // The strap is tied at the top, but registering it keeps the forty
    // ownership compares off the input port's budget.
    reg [2:0] slice_id_q;

    always @(posedge clk) begin
        slice_id_q <= slice_id;
    end

    // ------------------------------------------------------------------------
    // Group input register
    // ------------------------------------------------------------------------

    reg                       grp_valid_q;
    reg  [GROUP_W-1:0]        grp_number_q;
    reg  [SLOTS-1:0]          grp_op_valid_q;
    wire [SOURCES*LREG_W-1:0] grp_src_num_q;
    wire [SOURCES-1:0]        grp_src_valid_q;
    wire [SLOTS*LREG_W-1:0]   grp_dst_num_q;
    reg  [SLOTS-1:0]          grp_dst_valid_q;
    reg  [1:0]                grp_ckpt_valid_q;
    reg  [7:0]                grp_ckpt_slot_q;
    reg  [2*CKPT_W-1:0]       grp_ckpt_id_q;

    always @(posedge clk) begin
        if (reset) begin
            grp_valid_q <= 1'b0;
        end else begin
            grp_valid_q <= grp_valid;
        end
    end

    // The fields are read only under grp_valid_q, so they load only with a
    // group. Each gate clocks a few dozen flops with no buffer behind it,
    // so that the tree taps it late and its enable, straight from the
    // port, meets the gate's setup.
    localparam SOURCE_PARTS = SOURCES / 3;
    localparam DEST_PARTS   = (SLOTS + 2) / 3;

    wire control_clk;
    wire ckpt_clk;

    rat_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (grp_valid),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    rat_clock_gate u_ckpt_gate (
        .clk       (clk),
        .enable    (grp_valid),
        .scan_en   (scan_en),
        .gated_clk (ckpt_clk)
    );

    always @(posedge control_clk) begin
        grp_number_q     <= grp_number;
        grp_op_valid_q   <= grp_op_valid;
        grp_ckpt_valid_q <= grp_ckpt_valid;
        grp_ckpt_slot_q  <= grp_ckpt_slot;
    end

    always @(posedge ckpt_clk) begin
        grp_ckpt_id_q   <= grp_ckpt_id;
        grp_dst_valid_q <= grp_dst_valid;
    end

    genvar part;
    generate
        for (part = 0; part < SOURCE_PARTS; part = part + 1) begin : source_part
            wire                  part_clk;
            reg  [3*LREG_W-1:0]   num_q;
            reg  [2:0]            valid_q;

            rat_clock_gate u_gate (
                .clk       (clk),
                .enable    (grp_valid),
                .scan_en   (scan_en),
                .gated_clk (part_clk)
            );

            always @(posedge part_clk) begin
                num_q   <= grp_src_num[part*3*LREG_W +: 3*LREG_W];
                valid_q <= grp_src_valid[part*3 +: 3];
            end

            assign grp_src_num_q[part*3*LREG_W +: 3*LREG_W] = num_q;
            assign grp_src_valid_q[part*3 +: 3]             = valid_q;
        end

        for (part = 0; part < DEST_PARTS; part = part + 1) begin : dest_part
            localparam FIRST = 3 * part;
            localparam COUNT = (SLOTS - FIRST < 3) ? SLOTS - FIRST : 3;

            wire                    part_clk;
            reg  [COUNT*LREG_W-1:0] num_q;

            rat_clock_gate u_gate (
                .clk       (clk),
                .enable    (grp_valid),
                .scan_en   (scan_en),
                .gated_clk (part_clk)
            );

            always @(posedge part_clk) begin
                num_q <= grp_dst_num[FIRST*LREG_W +: COUNT*LREG_W];
            end

            assign grp_dst_num_q[FIRST*LREG_W +: COUNT*LREG_W] = num_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Rename
    // ------------------------------------------------------------------------

    wire [SOURCES*ENTRY_W-1:0] src_entry;
    wire [SLOTS*ENTRY_W-1:0]   dst_entry;
    wire [SOURCES*TAG_W-1:0]   src_map_tag;
    wire [SLOTS*TAG_W-1:0]     dst_map_tag;
    wire [ENTRIES*TAG_W-1:0]   map_state;
    wire [SLOTS-1:0]           owned_dst;
    wire [SLOTS*SLOTS-1:0]     rank_hot;
    wire [3:0]                 pop_count;
    wire [SLOTS*TAG_W-1:0]     pop_tag;
    wire [ENTRIES-1:0]         map_write;
    wire [ENTRIES*TAG_W-1:0]   map_write_tag;
    wire [COUNT_W-1:0]         head;
    wire                       row_write;
    wire [GROUP_W-1:0]         row_number;
    wire [ROW_BITS-1:0]        row_data;

    rat_rename_slice u_rename (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .slice_id      (slice_id_q),
        .grp_valid     (grp_valid_q),
        .grp_number    (grp_number_q),
        .grp_op_valid  (grp_op_valid_q),
        .grp_src_num   (grp_src_num_q),
        .grp_src_valid (grp_src_valid_q),
        .grp_dst_num   (grp_dst_num_q),
        .grp_dst_valid (grp_dst_valid_q),
        .pop_tag       (pop_tag),
        .src_map_tag   (src_map_tag),
        .dst_map_tag   (dst_map_tag),
        .src_entry     (src_entry),
        .dst_entry     (dst_entry),
        .owned_dst     (owned_dst),
        .rank_hot      (rank_hot),
        .pop_count     (pop_count),
        .map_write     (map_write),
        .map_write_tag (map_write_tag),
        .res_src_tag   (res_src_tag),
        .res_dst_tag   (res_dst_tag),
        .res_prior_tag (res_prior_tag),
        .row_write     (row_write),
        .row_number    (row_number),
        .row_data      (row_data)
    );

    // ------------------------------------------------------------------------
    // Map and free list
    // ------------------------------------------------------------------------

    wire                     load;
    wire [CKPT_BITS-1:0]     ckpt_data;
    wire                     undo_apply;
    wire [ENTRIES-1:0]       undo_valid;
    wire [ENTRIES*TAG_W-1:0] undo_tag;
    wire [3:0]               undo_count;

    rat_map u_map (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .src_entry     (src_entry),
        .dst_entry     (dst_entry),
        .map_write     (map_write),
        .map_write_tag (map_write_tag),
        .load          (load),
        .load_tag      (ckpt_data[ENTRIES*TAG_W-1:0]),
        .undo_apply    (undo_apply),
        .undo_valid    (undo_valid),
        .undo_tag      (undo_tag),
        .src_tag       (src_map_tag),
        .dst_map_tag   (dst_map_tag),
        .map_state     (map_state)
    );

    rat_free_list u_free_list (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .rel_valid  (rel_valid),
        .rel_tag    (rel_tag),
        .pop_valid  (grp_valid_q),
        .pop_count  (pop_count),
        .load       (load),
        .load_head  (ckpt_data[ENTRIES*TAG_W +: COUNT_W]),
        .step_back  (undo_apply),
        .step_count (undo_count),
        .pop_tag    (pop_tag),
        .head       (head),
        .free_count (free_count)
    );

    // ------------------------------------------------------------------------
    // Checkpoints
    // ------------------------------------------------------------------------

    wire [1:0]             cap_valid;
    wire [2*CKPT_ROW-1:0]  cap_row;
    wire [2*CKPT_BITS-1:0] cap_data;
    wire                   ckpt_read;
    wire [CKPT_W-1:0]      ckpt_read_id;

    rat_ckpt_capture u_ckpt_capture (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .grp_valid      (grp_valid_q),
        .grp_ckpt_valid (grp_ckpt_valid_q),
        .grp_ckpt_slot  (grp_ckpt_slot_q),
        .grp_ckpt_id    (grp_ckpt_id_q),
        .owned_dst      (owned_dst),
        .dst_entry      (dst_entry),
        .rank_hot       (rank_hot),
        .pop_tag        (pop_tag),
        .map_state      (map_state),
        .head           (head),
        .cap_valid      (cap_valid),
        .cap_row        (cap_row),
        .cap_data       (cap_data)
    );

    rat_ckpt_store u_ckpt_store (
        .clk       (clk),
        .scan_en   (scan_en),
        .cap_valid (cap_valid),
        .cap_row   (cap_row),
        .cap_data  (cap_data),
        .read      (ckpt_read),
        .read_id   (ckpt_read_id),
        .read_data (ckpt_data)
    );

    // ------------------------------------------------------------------------
    // History and walk
    // ------------------------------------------------------------------------

    wire                hist_read;
    wire [GROUP_W-1:0]  hist_read_row;
    wire [ROW_BITS-1:0] hist_row;

    rat_hist_log u_hist_log (
        .clk        (clk),
        .scan_en    (scan_en),
        .row_write  (row_write),
        .row_number (row_number),
        .row_data   (row_data),
        .read       (hist_read),
        .read_row   (hist_read_row),
        .read_data  (hist_row)
    );

    rat_walk u_walk (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .rsr_valid      (rsr_valid),
        .rsr_load       (rsr_load),
        .rsr_ckpt_id    (rsr_ckpt_id),
        .rsr_flush_slot (rsr_flush_slot),
        .rsr_flush_keep (rsr_flush_keep),
        .walk_valid     (walk_valid),
        .walk_group     (walk_group),
        .walk_limit     (walk_limit),
        .walk_stop      (walk_stop),
        .hist_row       (hist_row),
        .ckpt_read      (ckpt_read),
        .ckpt_read_id   (ckpt_read_id),
        .hist_read      (hist_read),
        .hist_read_row  (hist_read_row),
        .load           (load),
        .undo_apply     (undo_apply),
        .undo_valid     (undo_valid),
        .undo_tag       (undo_tag),
        .undo_count     (undo_count)
    );

endmodule
