// ============================================================================
// rat_free_list.v  Ring of free tags with head, tail and count
// ============================================================================

module rat_free_list (
    clk,
    reset,
    scan_en,
    rel_valid,
    rel_tag,
    pop_valid,
    pop_count,
    load,
    load_head,
    step_back,
    step_count,
    pop_tag,
    head,
    free_count
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam ENTRY_W     = LREG_W - 3;
    localparam MAPPED      = 1 << ENTRY_W;
    localparam ROW_ENTRIES = 8;
    localparam ROWS        = PREGS_PER_SLICE / ROW_ENTRIES;
    localparam ROW_W       = TAG_W - 3;
    localparam ROW_BITS    = ROW_ENTRIES * TAG_W;
    localparam SPAN        = 2 * ROW_ENTRIES + 1;
    localparam RESET_FREE  = PREGS_PER_SLICE - MAPPED;

    localparam [COUNT_W-1:0] RING_SIZE  = PREGS_PER_SLICE;
    localparam [COUNT_W-1:0] RESET_TAIL = RESET_FREE;

    input  wire                     clk;
    input  wire                     reset;
    input  wire                     scan_en;
    input  wire [SLOTS-1:0]         rel_valid;
    input  wire [SLOTS*TAG_W-1:0]   rel_tag;
    input  wire                     pop_valid;
    input  wire [3:0]               pop_count;
    input  wire                     load;
    input  wire [COUNT_W-1:0]       load_head;
    input  wire                     step_back;
    input  wire [3:0]               step_count;
    output reg  [SLOTS*TAG_W-1:0]   pop_tag;
    output wire [COUNT_W-1:0]       head;
    output reg  [COUNT_W-1:0]       free_count;

    integer i;
    integer j;
    integer k;
    integer r;
    integer c;
    integer p;

    // ------------------------------------------------------------------------
    // Pointer arithmetic
    // ------------------------------------------------------------------------

    // Pointers are a ring position with a wrap bit on top
    function automatic [COUNT_W-1:0] ring_advance;
        input [COUNT_W-1:0] pointer;
        input [3:0]         step;
        reg   [COUNT_W-1:0] sum;
        reg   [TAG_W-1:0]   over;
        begin
            sum  = {1'b0, pointer[TAG_W-1:0]} + {{(COUNT_W-4){1'b0}}, step};
            over = sum[TAG_W-1:0] - RING_SIZE[TAG_W-1:0];
            if (sum >= RING_SIZE) begin
                ring_advance = {~pointer[TAG_W], over};
            end else begin
                ring_advance = {pointer[TAG_W], sum[TAG_W-1:0]};
            end
        end
    endfunction

    function automatic [COUNT_W-1:0] ring_retreat;
        input [COUNT_W-1:0] pointer;
        input [3:0]         step;
        reg   [COUNT_W-1:0] difference;
        reg   [TAG_W-1:0]   under;
        begin
            difference = {1'b0, pointer[TAG_W-1:0]} - {{(COUNT_W-4){1'b0}}, step};
            under      = difference[TAG_W-1:0] + RING_SIZE[TAG_W-1:0];
            if (difference[TAG_W]) begin
                ring_retreat = {~pointer[TAG_W], under};
            end else begin
                ring_retreat = {pointer[TAG_W], difference[TAG_W-1:0]};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Release input register
    // ------------------------------------------------------------------------

    reg  [SLOTS-1:0]       rel_valid_q;
    wire [SLOTS*TAG_W-1:0] rel_tag_q;

    always @(posedge clk) begin
        if (reset) begin
            rel_valid_q <= {SLOTS{1'b0}};
        end else begin
            rel_valid_q <= rel_valid;
        end
    end

    // A tag is read only under its rel_valid_q, so each loads only with its
    // release, through a gate of its own whose enable is the port valid
    // itself, as the slice's group fields are gated
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : release_slot
            wire             slot_clk;
            reg  [TAG_W-1:0] tag_q;

            rat_clock_gate u_gate (
                .clk       (clk),
                .enable    (rel_valid[slot]),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                tag_q <= rel_tag[slot*TAG_W +: TAG_W];
            end

            assign rel_tag_q[slot*TAG_W +: TAG_W] = tag_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Release places
    // ------------------------------------------------------------------------

    // Release i lands at span index tail column + number of valid releases
    // before it, where the span covers the tail row, the next row and the
    // first entry of the row after that. The place is built one-hot, like
    // the destination ranks of a group: a chain of shifts from the tail
    // column over the low half, a chain of counts over the high half, and a
    // small convolution. place_end keeps the upper part of the place one past
    // the last release, which is all that the row enables need.
    localparam HALF = SLOTS / 2;

    reg  [ROWS-1:0]           tail_row_hot_q;
    reg  [ROW_ENTRIES-1:0]    tail_col_hot_q;
    reg  [SLOTS*SPAN-1:0]     place_hot;
    reg  [SPAN:0]             place_low;
    reg  [SPAN:0]             place;
    reg  [SPAN:ROW_ENTRIES+1] place_end;
    reg  [SLOTS:0]            count_low;
    reg  [SLOTS:0]            count_high;
    reg  [SLOTS:0]            rel_total_hot;
    reg  [3:0]                rel_count;

    always @(*) begin
        place_low  = {{(SPAN+1-ROW_ENTRIES){1'b0}}, tail_col_hot_q};
        count_low  = {{SLOTS{1'b0}}, 1'b1};
        count_high = {{SLOTS{1'b0}}, 1'b1};
        place_end  = {(SPAN-ROW_ENTRIES){1'b0}};
        for (i = 0; i <= SLOTS; i = i + 1) begin
            for (j = 0; j <= SPAN; j = j + 1) begin
                place[j] = 1'b0;
                for (k = 0; k <= SLOTS && k <= j; k = k + 1) begin
                    place[j] = place[j] | (place_low[j-k] & count_high[k]);
                end
            end
            if (i < SLOTS) begin
                place_hot[i*SPAN +: SPAN] = place[SPAN-1:0];
                if (i < HALF) begin
                    if (rel_valid_q[i]) begin
                        place_low = place_low << 1;
                        count_low = count_low << 1;
                    end
                end else begin
                    if (rel_valid_q[i]) begin
                        count_high = count_high << 1;
                    end
                end
            end else begin
                place_end = place[SPAN:ROW_ENTRIES+1];
            end
        end
        for (k = 0; k <= SLOTS; k = k + 1) begin
            rel_total_hot[k] = 1'b0;
            for (j = 0; j <= k; j = j + 1) begin
                rel_total_hot[k] = rel_total_hot[k] | (count_low[j] & count_high[k-j]);
            end
        end
        rel_count = 4'd0;
        for (k = 0; k <= SLOTS; k = k + 1) begin
            rel_count = rel_count | ({4{rel_total_hot[k]}} & k[3:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Tail
    // ------------------------------------------------------------------------

    // The tail row and column are kept one-hot beside the pointer
    reg  [COUNT_W-1:0] tail_q;
    reg  [COUNT_W-1:0] tail_next;
    wire               tail_clk;

    always @(*) begin
        tail_next = ring_advance(tail_q, rel_count);
    end

    rat_clock_gate u_tail_gate (
        .clk       (clk),
        .enable    ((|rel_valid_q) | reset),
        .scan_en   (scan_en),
        .gated_clk (tail_clk)
    );

    always @(posedge tail_clk) begin
        if (reset) begin
            tail_q         <= RESET_TAIL;
            tail_row_hot_q <= {{(ROWS-1){1'b0}}, 1'b1} << (RESET_FREE / ROW_ENTRIES);
            tail_col_hot_q <= {{(ROW_ENTRIES-1){1'b0}}, 1'b1} << (RESET_FREE % ROW_ENTRIES);
        end else begin
            tail_q <= tail_next;
            for (r = 0; r < ROWS; r = r + 1) begin
                tail_row_hot_q[r] <= (tail_next[TAG_W-1:3] == r[ROW_W-1:0]);
            end
            for (c = 0; c < ROW_ENTRIES; c = c + 1) begin
                tail_col_hot_q[c] <= (tail_next[2:0] == c[2:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    // As at the tail, the head row and column are kept one-hot, so that the
    // pop window read starts from registers and not from a decoder. Groups
    // and restores never overlap, and the head clock runs only for one of
    // the three moves.
    reg  [COUNT_W-1:0]     head_q;
    reg  [COUNT_W-1:0]     head_next;
    reg  [ROWS-1:0]        head_row_hot_q;
    reg  [ROW_ENTRIES-1:0] head_col_hot_q;
    wire                   head_clk;

    assign head = head_q;

    always @(*) begin
        if (pop_valid) begin
            head_next = ring_advance(head_q, pop_count);
        end else if (load) begin
            head_next = load_head;
        end else begin
            head_next = ring_retreat(head_q, step_count);
        end
    end

    rat_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (pop_valid | load | step_back | reset),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        if (reset) begin
            head_q         <= {COUNT_W{1'b0}};
            head_row_hot_q <= {{(ROWS-1){1'b0}}, 1'b1};
            head_col_hot_q <= {{(ROW_ENTRIES-1){1'b0}}, 1'b1};
        end else begin
            head_q <= head_next;
            for (r = 0; r < ROWS; r = r + 1) begin
                head_row_hot_q[r] <= (head_next[TAG_W-1:3] == r[ROW_W-1:0]);
            end
            for (c = 0; c < ROW_ENTRIES; c = c + 1) begin
                head_col_hot_q[c] <= (head_next[2:0] == c[2:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Free count
    // ------------------------------------------------------------------------

    reg [COUNT_W-1:0] live_count;

    always @(*) begin
        live_count = {1'b0, tail_q[TAG_W-1:0]} - {1'b0, head_q[TAG_W-1:0]};
        if (tail_q[TAG_W] != head_q[TAG_W]) begin
            live_count = live_count + RING_SIZE;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            free_count <= RESET_TAIL;
        end else begin
            free_count <= live_count;
        end
    end

    // ------------------------------------------------------------------------
    // Push placement
    // ------------------------------------------------------------------------

    reg  [SPAN-1:0]                  push_valid;
    reg  [SPAN*TAG_W-1:0]            push_tag;
    reg                              landing;
    reg                              spill_next;
    reg                              spill_far;
    reg  [ROWS-1:0]                  row_write;
    reg                              write_near;
    reg                              write_next;
    reg                              write_far;
    reg  [PREGS_PER_SLICE-1:0]       ring_write;
    reg  [PREGS_PER_SLICE*TAG_W-1:0] ring_write_tag;

    always @(*) begin
        push_valid = {SPAN{1'b0}};
        push_tag   = {(SPAN*TAG_W){1'b0}};
        for (j = 0; j < SPAN; j = j + 1) begin
            for (i = 0; i < SLOTS; i = i + 1) begin
                landing = rel_valid_q[i] & place_hot[i*SPAN+j];
                push_valid[j] = push_valid[j] | landing;
                push_tag[j*TAG_W +: TAG_W] = push_tag[j*TAG_W +: TAG_W]
                    | ({TAG_W{landing}} & rel_tag_q[i*TAG_W +: TAG_W]);
            end
        end
    end

    // Ring writes. The row clock enables come from the end of the span,
    // which is ready well before the entry enables.
    always @(*) begin
        spill_next = |place_end;
        spill_far  = |place_end[SPAN:2*ROW_ENTRIES+1];
        for (r = 0; r < ROWS; r = r + 1) begin
            row_write[r] = (tail_row_hot_q[r] & (|rel_valid_q))
                | (tail_row_hot_q[(r + ROWS - 1) % ROWS] & spill_next)
                | (tail_row_hot_q[(r + ROWS - 2) % ROWS] & spill_far);
        end
        for (r = 0; r < ROWS; r = r + 1) begin
            for (c = 0; c < ROW_ENTRIES; c = c + 1) begin
                p = r * ROW_ENTRIES + c;
                write_near = tail_row_hot_q[r] & push_valid[c];
                write_next = tail_row_hot_q[(r + ROWS - 1) % ROWS] & push_valid[ROW_ENTRIES + c];
                write_far  = (c == 0) & tail_row_hot_q[(r + ROWS - 2) % ROWS] & push_valid[SPAN - 1];
                ring_write[p] = write_near | write_next | write_far;
                ring_write_tag[p*TAG_W +: TAG_W] = ({TAG_W{write_near}} & push_tag[c*TAG_W +: TAG_W])
                    | ({TAG_W{write_next}} & push_tag[(ROW_ENTRIES + c)*TAG_W +: TAG_W])
                    | ({TAG_W{write_far}} & push_tag[(SPAN - 1)*TAG_W +: TAG_W]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring
    // ------------------------------------------------------------------------

    // One clock gate per row of eight entries. Positions from RESET_FREE up
    // hold no tag after reset, so they have no reset value.
    wire [PREGS_PER_SLICE*TAG_W-1:0] ring_data;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : ring_row
            wire row_clk;

            rat_clock_gate u_row_gate (
                .clk       (clk),
                .enable    (row_write[row] | reset),
                .scan_en   (scan_en),
                .gated_clk (row_clk)
            );

            for (column = 0; column < ROW_ENTRIES; column = column + 1) begin : ring_entry
                localparam             POSITION  = row * ROW_ENTRIES + column;
                localparam             HAS_RESET = POSITION < RESET_FREE;
                localparam [TAG_W-1:0] RESET_TAG = POSITION + MAPPED;

                reg [TAG_W-1:0] tag_q;

                always @(posedge row_clk) begin
                    if (reset && HAS_RESET) begin
                        tag_q <= RESET_TAG;
                    end else if (ring_write[POSITION]) begin
                        tag_q <= ring_write_tag[POSITION*TAG_W +: TAG_W];
                    end
                end

                assign ring_data[POSITION*TAG_W +: TAG_W] = tag_q;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pop window
    // ------------------------------------------------------------------------

    // The ten tags from the head on lie in the head row, the next row and the
    // first entry of the row after that.
    reg  [ROW_BITS-1:0]     span_low;
    reg  [ROW_BITS-1:0]     span_high;
    reg  [TAG_W-1:0]        span_last;
    reg  [SPAN*TAG_W-1:0]   pop_span;

    always @(*) begin
        span_low  = {ROW_BITS{1'b0}};
        span_high = {ROW_BITS{1'b0}};
        span_last = {TAG_W{1'b0}};
        for (r = 0; r < ROWS; r = r + 1) begin
            span_low  = span_low  | ({ROW_BITS{head_row_hot_q[r]}} & ring_data[r*ROW_BITS +: ROW_BITS]);
            span_high = span_high | ({ROW_BITS{head_row_hot_q[r]}} & ring_data[((r + 1) % ROWS)*ROW_BITS +: ROW_BITS]);
            span_last = span_last | ({TAG_W{head_row_hot_q[r]}} & ring_data[((r + 2) % ROWS)*ROW_BITS +: TAG_W]);
        end
        pop_span = {span_last, span_high, span_low};
        for (k = 0; k < SLOTS; k = k + 1) begin
            pop_tag[k*TAG_W +: TAG_W] = {TAG_W{1'b0}};
            for (c = 0; c < ROW_ENTRIES; c = c + 1) begin
                pop_tag[k*TAG_W +: TAG_W] = pop_tag[k*TAG_W +: TAG_W]
                    | ({TAG_W{head_col_hot_q[c]}} & pop_span[(c + k)*TAG_W +: TAG_W]);
            end
        end
    end

endmodule
