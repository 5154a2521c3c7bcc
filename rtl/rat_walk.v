// ============================================================================
// rat_walk.v  Restore command, walk steps and history undo
// ============================================================================

module rat_walk (
    clk,
    reset,
    scan_en,
    rsr_valid,
    rsr_load,
    rsr_ckpt_id,
    rsr_flush_slot,
    rsr_flush_keep,
    walk_valid,
    walk_group,
    walk_limit,
    walk_stop,
    hist_row,
    ckpt_read,
    ckpt_read_id,
    hist_read,
    hist_read_row,
    load,
    undo_apply,
    undo_valid,
    undo_tag,
    undo_count
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam ENTRY_W   = LREG_W - 3;
    localparam ENTRIES   = 1 << ENTRY_W;
    localparam SLOT_BITS = 1 + ENTRY_W + 2 * TAG_W;
    localparam ROW_BITS  = SLOTS * SLOT_BITS;

    input  wire                     clk;
    input  wire                     reset;
    input  wire                     scan_en;
    input  wire                     rsr_valid;
    input  wire                     rsr_load;
    input  wire [CKPT_W-1:0]        rsr_ckpt_id;
    input  wire [3:0]               rsr_flush_slot;
    input  wire                     rsr_flush_keep;
    input  wire                     walk_valid;
    input  wire [GROUP_W-1:0]       walk_group;
    input  wire [3:0]               walk_limit;
    input  wire                     walk_stop;
    // verilator lint_off UNUSEDSIGNAL
    input  wire [ROW_BITS-1:0]      hist_row;
    // verilator lint_on UNUSEDSIGNAL
    output wire                     ckpt_read;
    output wire [CKPT_W-1:0]        ckpt_read_id;
    output wire                     hist_read;
    output wire [GROUP_W-1:0]       hist_read_row;
    output reg                      load;
    output reg                      undo_apply;
    output reg  [ENTRIES-1:0]       undo_valid;
    output reg  [ENTRIES*TAG_W-1:0] undo_tag;
    output reg  [3:0]               undo_count;

    integer i;
    integer e;
    integer b;

    // ------------------------------------------------------------------------
    // Restore command register
    // ------------------------------------------------------------------------

    // Held from one restore to the next. flush_keep_q is not read by the
    // base revision and must be kept by synthesis for the keep flush.
    reg                rsr_valid_q;
    reg                ckpt_load_q;
    reg  [CKPT_W-1:0]  ckpt_id_q;
    reg  [3:0]         flush_slot_q;
    // verilator lint_off UNUSEDSIGNAL
    reg                flush_keep_q;
    // verilator lint_on UNUSEDSIGNAL
    wire               rsr_clk;

    always @(posedge clk) begin
        if (reset) begin
            rsr_valid_q <= 1'b0;
        end else begin
            rsr_valid_q <= rsr_valid;
        end
    end

    rat_clock_gate u_rsr_gate (
        .clk       (clk),
        .enable    (rsr_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (rsr_clk)
    );

    always @(posedge rsr_clk) begin
        ckpt_load_q  <= rsr_load;
        ckpt_id_q    <= rsr_ckpt_id;
        flush_slot_q <= rsr_flush_slot;
        flush_keep_q <= rsr_flush_keep;
    end

    // ------------------------------------------------------------------------
    // Checkpoint read and load
    // ------------------------------------------------------------------------

    assign ckpt_read    = rsr_valid_q & ckpt_load_q;
    assign ckpt_read_id = ckpt_id_q;

    always @(posedge clk) begin
        if (reset) begin
            load <= 1'b0;
        end else begin
            load <= ckpt_read;
        end
    end

    // ------------------------------------------------------------------------
    // Walk step register and history read
    // ------------------------------------------------------------------------

    reg                walk_valid_q;
    reg  [GROUP_W-1:0] walk_group_q;
    reg  [3:0]         walk_limit_q;
    reg                walk_stop_q;
    wire               walk_clk;

    always @(posedge clk) begin
        if (reset) begin
            walk_valid_q <= 1'b0;
        end else begin
            walk_valid_q <= walk_valid;
        end
    end

    rat_clock_gate u_walk_gate (
        .clk       (clk),
        .enable    (walk_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
    );

    always @(posedge walk_clk) begin
        walk_group_q <= walk_group;
        walk_limit_q <= walk_limit;
        walk_stop_q  <= walk_stop;
    end

    assign hist_read     = walk_valid_q;
    assign hist_read_row = walk_group_q;

    // ------------------------------------------------------------------------
    // Stop compare
    // ------------------------------------------------------------------------

    // A slot is walked if it is below the limit and, in the flushing group,
    // at or after the flushing slot. The window is registered while the row
    // is read, so only the valid bits meet the SRAM output.
    reg [SLOTS-1:0] window;
    reg             past_stop;

    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            past_stop = ~walk_stop_q | (i[3:0] >= flush_slot_q);
            window[i] = (i[3:0] < walk_limit_q) & past_stop;
        end
    end

    reg              step_valid_q;
    reg  [SLOTS-1:0] step_window_q;
    wire             step_clk;

    always @(posedge clk) begin
        if (reset) begin
            step_valid_q <= 1'b0;
        end else begin
            step_valid_q <= walk_valid_q;
        end
    end

    rat_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (walk_valid_q | reset),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always @(posedge step_clk) begin
        step_window_q <= window;
    end

    // ------------------------------------------------------------------------
    // Row register
    // ------------------------------------------------------------------------

    // Only the fields that the undo needs are kept, with the valid bits
    // already cut to the window.
    reg  [SLOTS-1:0]         row_walked_q;
    reg  [SLOTS*ENTRY_W-1:0] row_entry_q;
    reg  [SLOTS*TAG_W-1:0]   row_prior_q;
    wire                     row_clk;

    always @(posedge clk) begin
        if (reset) begin
            undo_apply <= 1'b0;
        end else begin
            undo_apply <= step_valid_q;
        end
    end

    rat_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (step_valid_q | reset),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always @(posedge row_clk) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            row_walked_q[i]                  <= hist_row[i*SLOT_BITS+SLOT_BITS-1] & step_window_q[i];
            row_entry_q[i*ENTRY_W +: ENTRY_W] <= hist_row[i*SLOT_BITS+2*TAG_W +: ENTRY_W];
            row_prior_q[i*TAG_W +: TAG_W]     <= hist_row[i*SLOT_BITS+TAG_W +: TAG_W];
        end
    end

    // ------------------------------------------------------------------------
    // First writes in the window
    // ------------------------------------------------------------------------

    // Each entry returns to the prior tag of its lowest walked writer
    reg [SLOTS-1:0] writers;
    reg [SLOTS-1:0] first_writer;
    reg [SLOTS-1:0] prior_column;

    always @(*) begin
        undo_count = 4'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            undo_count = undo_count + {3'b000, row_walked_q[i]};
        end
        for (e = 0; e < ENTRIES; e = e + 1) begin
            for (i = 0; i < SLOTS; i = i + 1) begin
                writers[i] = row_walked_q[i] & (row_entry_q[i*ENTRY_W +: ENTRY_W] == e[ENTRY_W-1:0]);
            end
            for (i = 0; i < SLOTS; i = i + 1) begin
                first_writer[i] = writers[i] & ~|(writers & ((1 << i) - 1));
            end
            undo_valid[e] = |writers;
            for (b = 0; b < TAG_W; b = b + 1) begin
                for (i = 0; i < SLOTS; i = i + 1) begin
                    prior_column[i] = row_prior_q[i*TAG_W+b];
                end
                undo_tag[e*TAG_W+b] = |(first_writer & prior_column);
            end
        end
    end

endmodule
