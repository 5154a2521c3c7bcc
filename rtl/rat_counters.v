// ============================================================================
// rat_counters.v  Event counters and status in the core domain
// ============================================================================

module rat_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        count_enable_async,
    input  wire        event_group,
    input  wire [3:0]  event_operations,
    input  wire        event_flush,
    input  wire        event_walk,
    input  wire        event_stall,
    input  wire        set_branch_error,
    input  wire        set_retire_error,
    input  wire        restoring,
    input  wire        request_toggle,
    input  wire        request_write,
    input  wire [7:0]  request_addr,
    input  wire [31:0] request_wdata,
    output wire        ack_toggle,
    output wire [31:0] ack_rdata
);

    localparam [7:0] ADDR_STATUS       = 8'h08;
    localparam [7:0] ADDR_STATUS_CLEAR = 8'h0C;
    localparam [7:0] ADDR_GROUPS       = 8'h10;
    localparam [7:0] ADDR_OPERATIONS   = 8'h14;
    localparam [7:0] ADDR_FLUSHES      = 8'h18;
    localparam [7:0] ADDR_WALKED       = 8'h1C;
    localparam [7:0] ADDR_STALLS       = 8'h20;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire count_enable;
    wire request_level;

    rat_sync u_count_enable_sync (
        .clk (clk),
        .d   (count_enable_async),
        .q   (count_enable)
    );

    rat_sync u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_level)
    );

    // ------------------------------------------------------------------------
    // Request detection
    // ------------------------------------------------------------------------

    // The acknowledge toggle has no reset and follows the request toggle in
    // and out of a core reset. Each request is then answered exactly once,
    // and a core reset never puts the two toggles out of phase.
    reg request_seen;

    always @(posedge clk) begin
        request_seen <= request_level;
    end

    wire request_new = request_level ^ request_seen;

    assign ack_toggle = request_seen;

    // Only the two clear bits of STATUS_CLEAR are written in this domain
    wire [29:0] unused_wdata = request_wdata[31:2];

    // ------------------------------------------------------------------------
    // Event registers
    // ------------------------------------------------------------------------

    reg       group_event;
    reg [3:0] operations_event;
    reg       flush_event;
    reg       walk_event;
    reg       stall_event;

    // The groups of a restore are counted with the enable that counted its
    // flush, since the walk runs two or more cycles after the acceptance and
    // a COUNT_EN change in between must not split one flush's count.
    reg walk_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_enable <= 1'b0;
        end else if (event_flush) begin
            walk_enable <= count_enable;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            group_event      <= 1'b0;
            operations_event <= 4'd0;
            flush_event      <= 1'b0;
            walk_event       <= 1'b0;
            stall_event      <= 1'b0;
        end else begin
            group_event      <= event_group & count_enable;
            operations_event <= count_enable ? event_operations : 4'd0;
            flush_event      <= event_flush & count_enable;
            walk_event       <= event_walk & walk_enable;
            stall_event      <= event_stall & count_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire groups_clk;
    wire operations_clk;
    wire flushes_clk;
    wire walked_clk;
    wire stalls_clk;

    rat_clock_gate u_groups_gate (
        .clk       (clk),
        .enable    (group_event | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (groups_clk)
    );

    rat_clock_gate u_operations_gate (
        .clk       (clk),
        .enable    ((|operations_event) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (operations_clk)
    );

    rat_clock_gate u_flushes_gate (
        .clk       (clk),
        .enable    (flush_event | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (flushes_clk)
    );

    rat_clock_gate u_walked_gate (
        .clk       (clk),
        .enable    (walk_event | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (walked_clk)
    );

    rat_clock_gate u_stalls_gate (
        .clk       (clk),
        .enable    (stall_event | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (stalls_clk)
    );

    reg [31:0] groups;
    reg [31:0] operations;
    reg [31:0] flushes;
    reg [31:0] walked;
    reg [31:0] stalls;

    always @(posedge groups_clk) begin
        if (!rst_n) begin
            groups <= 32'd0;
        end else begin
            groups <= groups + 32'd1;
        end
    end

    always @(posedge operations_clk) begin
        if (!rst_n) begin
            operations <= 32'd0;
        end else begin
            operations <= operations + {28'd0, operations_event};
        end
    end

    always @(posedge flushes_clk) begin
        if (!rst_n) begin
            flushes <= 32'd0;
        end else begin
            flushes <= flushes + 32'd1;
        end
    end

    always @(posedge walked_clk) begin
        if (!rst_n) begin
            walked <= 32'd0;
        end else begin
            walked <= walked + 32'd1;
        end
    end

    always @(posedge stalls_clk) begin
        if (!rst_n) begin
            stalls <= 32'd0;
        end else begin
            stalls <= stalls + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    reg branch_error;
    reg retire_error;

    wire status_clear = request_new & request_write & (request_addr == ADDR_STATUS_CLEAR);

    // A setting event wins over a clear in the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            branch_error <= 1'b0;
            retire_error <= 1'b0;
        end else begin
            branch_error <= set_branch_error | (branch_error & ~(status_clear & request_wdata[0]));
            retire_error <= set_retire_error | (retire_error & ~(status_clear & request_wdata[1]));
        end
    end

    // ------------------------------------------------------------------------
    // Read answer
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        case (request_addr)
            ADDR_STATUS:     read_value = {29'd0, restoring, retire_error, branch_error};
            ADDR_GROUPS:     read_value = groups;
            ADDR_OPERATIONS: read_value = operations;
            ADDR_FLUSHES:    read_value = flushes;
            ADDR_WALKED:     read_value = walked;
            ADDR_STALLS:     read_value = stalls;
            default:         read_value = 32'd0;
        endcase
    end

    // The answer register has no reset, and its gate takes no reset term:
    // the fabric side may be sampling it when a core reset starts.
    wire answer_clk;
    reg  [31:0] answer;

    rat_clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (request_new),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always @(posedge answer_clk) begin
        answer <= read_value;
    end

    assign ack_rdata = answer;

endmodule
