// ============================================================================
// rat_csr.v  AHB-Lite slave and fabric-domain registers
// ============================================================================

module rat_csr (
    input  wire        hclk,
    input  wire        reset_n_sync,
    input  wire        scan_en,
    input  wire        core_reset_async,
    input  wire        ahb_sel,
    input  wire [7:0]  ahb_addr,
    input  wire [1:0]  ahb_trans,
    input  wire        ahb_write,
    input  wire [2:0]  ahb_size,
    input  wire [31:0] ahb_wdata,
    input  wire        ahb_ready,
    output wire [31:0] ahb_rdata,
    output wire        ahb_readyout,
    output wire        ahb_resp,
    output wire        count_enable,
    output wire        request_toggle,
    output wire        request_write,
    output wire [7:0]  request_addr,
    output wire [31:0] request_wdata,
    input  wire        ack_toggle,
    input  wire [31:0] ack_rdata
);

    localparam [31:0] ID_VALUE = 32'h52415401;

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_WAIT  = 2'd1;
    localparam [1:0] STATE_DONE  = 2'd2;
    localparam [1:0] STATE_ERROR = 2'd3;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire core_reset;
    wire ack_level;

    rat_sync u_core_reset_sync (
        .clk (hclk),
        .d   (core_reset_async),
        .q   (core_reset)
    );

    rat_sync u_ack_sync (
        .clk (hclk),
        .d   (ack_toggle),
        .q   (ack_level)
    );

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    // These registers have no reset. A transfer whose address phase ends at
    // the edge that releases the fabric reset is then kept and served.
    // The manager drives IDLE during reset, which clears them.
    //
    // Gates in front of registers without reset take no reset term. A load in
    // reset would overwrite a held transfer or request, or take the core
    // domain's answer without its acknowledge.
    wire transfer_start = ahb_sel & ahb_ready & ahb_trans[1];

    // SEQ and NONSEQ are served alike
    wire unused_trans = ahb_trans[0];

    reg       address_valid;
    reg       address_new;
    wire      address_clk;
    reg [7:0] address;
    reg       address_write;
    reg [2:0] address_size;

    always @(posedge hclk) begin
        address_new <= transfer_start;
        if (ahb_ready) begin
            address_valid <= ahb_sel & ahb_trans[1];
        end
    end

    rat_clock_gate u_address_gate (
        .clk       (hclk),
        .enable    (transfer_start),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always @(posedge address_clk) begin
        address       <= ahb_addr;
        address_write <= ahb_write;
        address_size  <= ahb_size;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire size_word      = address_size == 3'd2;
    wire select_id      = address == 8'h00;
    wire select_control = address == 8'h04;
    wire select_core    = (address >= 8'h08) & (address <= 8'h20) & (address[1:0] == 2'b00);
    wire address_error  = ~size_word | ~(select_id | select_control | select_core);

    // ------------------------------------------------------------------------
    // Data phase
    // ------------------------------------------------------------------------

    reg [1:0] state;
    reg       request_phase;

    wire state_idle  = state == STATE_IDLE;
    wire state_wait  = state == STATE_WAIT;
    wire state_done  = state == STATE_DONE;
    wire state_error = state == STATE_ERROR;

    // The core domain has answered every request sent to it
    wire acknowledged = ack_level == request_phase;

    wire core_access = address_valid & select_core & ~address_error;

    wire refuse      = state_idle & address_valid & (address_error | (select_core & core_reset));
    wire abandon     = state_wait & core_reset;
    wire error_start = reset_n_sync & (refuse | abandon);

    wire launch = reset_n_sync & state_idle & core_access & ~core_reset & acknowledged;

    wire ready_low = state_wait | (state_idle & address_valid & (address_error | select_core));

    always @(posedge hclk) begin
        if (!reset_n_sync) begin
            state <= STATE_IDLE;
        end else if (error_start) begin
            state <= STATE_ERROR;
        end else if (launch) begin
            state <= STATE_WAIT;
        end else if (state_wait & acknowledged) begin
            state <= STATE_DONE;
        end else if (state_done | state_error) begin
            state <= STATE_IDLE;
        end
    end

    // A transfer captured while the synchronized reset is still low gets one
    // wait state, which covers a release that the synchronizer takes a cycle
    // late. The delayed copy keeps this from the first cycle of an assertion.
    reg reset_n_delayed;

    always @(posedge hclk) begin
        reset_n_delayed <= reset_n_sync;
    end

    wire release_hold = address_new & ~reset_n_delayed;

    assign ahb_readyout = reset_n_sync ? ~ready_low : ~release_hold;
    assign ahb_resp     = error_start | (reset_n_sync & state_error);

    // ------------------------------------------------------------------------
    // Request to the core domain
    // ------------------------------------------------------------------------

    // The phase is cleared only while both domains are in reset. A fabric
    // reset alone keeps it, so a request in flight completes once and no
    // earlier request is repeated.
    wire reset_both = ~reset_n_sync & core_reset;

    reg request_write_bit;

    always @(posedge hclk) begin
        if (reset_both) begin
            request_phase     <= 1'b0;
            request_write_bit <= 1'b0;
        end else if (launch) begin
            request_phase     <= ~request_phase;
            request_write_bit <= address_write;
        end
    end

    // Request data is held from the launch until the next launch
    wire        request_clk;
    reg  [7:0]  request_address;
    reg  [31:0] request_data;

    rat_clock_gate u_request_gate (
        .clk       (hclk),
        .enable    (launch),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        request_address <= address;
        request_data    <= ahb_wdata;
    end

    assign request_toggle = request_phase;
    assign request_write  = request_write_bit;
    assign request_addr   = request_address;
    assign request_wdata  = request_data;

    // ------------------------------------------------------------------------
    // Answer from the core domain
    // ------------------------------------------------------------------------

    wire        read_clk;
    reg  [31:0] read_data;

    rat_clock_gate u_read_gate (
        .clk       (hclk),
        .enable    (state_wait & acknowledged),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= ack_rdata;
    end

    // ------------------------------------------------------------------------
    // Fabric registers
    // ------------------------------------------------------------------------

    reg count_enable_bit;

    wire control_write = state_idle & address_valid & select_control & ~address_error & address_write;

    always @(posedge hclk) begin
        if (!reset_n_sync) begin
            count_enable_bit <= 1'b1;
        end else if (control_write) begin
            count_enable_bit <= ahb_wdata[0];
        end
    end

    assign count_enable = count_enable_bit;

    assign ahb_rdata = select_id ? ID_VALUE : (select_control ? {31'd0, count_enable_bit} : read_data);

endmodule
