// ============================================================================
// rat_scan_tb.sv  Shift of a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module rat_scan_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 37;
`else
    localparam int CHAINS = 4;
`endif
    localparam real PERIOD  = 10.0;
    localparam int  PATTERN = 256;
    localparam int  MAX_LENGTH = 1 << 16;

    wire               clk;
    wire               hclk;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    // Resets stay asserted and the other inputs float, because shift selects
    // SI at every scan flop whatever its D input holds.
`ifdef SCAN_TOP
    rat_top dut (
        .clk      (clk),
        .rst_n    (1'b0),
        .hclk     (hclk),
        .hresetn  (1'b0),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`else
    rat_slice dut (
        .clk      (clk),
        .rst_n    (1'b0),
        .slice_id (3'd0),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // Both clocks at the shift period, in phase, each stopped low while its
    // enable is off. The enables change only while the clocks are low.
    logic tick      = 1'b0;
    logic core_on   = 1'b1;
    logic fabric_on = 1'b1;
    always #(PERIOD / 2) tick = ~tick;
    assign clk  = tick & core_on;
    assign hclk = tick & fabric_on;

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------

    // Chain 36 of the top holds the hclk flops, every other chain the clk
    // flops.
    function automatic bit fabric_chain(int chain);
`ifdef SCAN_TOP
        return chain == 36;
`else
        return 1'b0;
`endif
    endfunction

    int length     [CHAINS];
    int inversions [CHAINS];
    bit pattern    [CHAINS][PATTERN];

    function automatic void read_chains();
        string path;
        int    handle;
        int    chain;
        int    flops;
        int    inverted;
        int    count;
        bit    seen [CHAINS];
        count = 0;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan: no +chains=FILE");
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "scan: cannot open %s", path);
        end
        while ($fscanf(handle, "%d %d %d\n", chain, flops, inverted) == 3) begin
            if (chain < 0 || chain >= CHAINS || seen[chain] || flops < 1 || flops > MAX_LENGTH) begin
                $fatal(1, "scan: bad line for chain %0d (%0d flops) in %s", chain, flops, path);
            end
            seen[chain]       = 1'b1;
            length[chain]     = flops;
            inversions[chain] = inverted;
            count++;
        end
        if (!$feof(handle)) begin
            $fatal(1, "scan: unreadable line in %s after %0d chains", path, count);
        end
        $fclose(handle);
        if (count != CHAINS) begin
            $fatal(1, "scan: %s lists %0d chains, the design has %0d", path, count, CHAINS);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Each chain gets its own pattern in each pass, which starts 0 0 1 1 0 1
    // so that both values and both edges enter early, then goes on from a
    // xorshift generator.
    function automatic bit [31:0] xorshift(bit [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic void make_patterns(int seed, int pass);
        bit [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'(seed) * 32'd2654435761 + 32'(pass) * 32'd40503 + 32'(chain) + 32'd1;
            for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
                state = xorshift(state);
                pattern[chain][bit_index] = (bit_index < 6) ? 1'((6'b101100 >> bit_index) & 1) : state[16];
            end
        end
    endfunction

    // Shifts every chain of the running clocks and checks that the others
    // hold their output. In the first pass the flops start unknown, so a
    // known output before the whole length has been shifted means a shorter
    // path.
    task automatic shift_pass(input int pass, input bit core, input bit fabric, output int failed);
        bit   active      [CHAINS];
        logic held        [CHAINS];
        int   first_known [CHAINS];
        int   errors      [CHAINS];
        int   longest;
        int   shifts;
        int   position;
        logic expected;

        longest = 0;
        failed  = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            active[chain]      = fabric_chain(chain) ? fabric : core;
            held[chain]        = scan_out[chain];
            first_known[chain] = -1;
            errors[chain]      = 0;
            if (active[chain] && length[chain] > longest) begin
                longest = length[chain];
            end
        end
        shifts = longest + PATTERN;
        core_on   = core;
        fabric_on = fabric;

        // Inputs change while the clocks are low, and scan_out is sampled a
        // quarter period after each rising edge.
        for (int shift = 1; shift <= shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = (shift <= PATTERN) ? pattern[chain][shift - 1] : 1'b0;
            end
            @(posedge tick);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                position = shift - length[chain];
                if (!active[chain]) begin
                    if (scan_out[chain] !== held[chain]) begin
                        if (errors[chain] < 4) begin
                            $display("scan: pass %0d chain %0d shift %0d moves from %b to %b with its clock stopped",
                                     pass, chain, shift, held[chain], scan_out[chain]);
                        end
                        errors[chain]++;
                    end
                end else if (position < 0) begin
                    if (pass == 1 && !$isunknown(scan_out[chain]) && first_known[chain] < 0) begin
                        first_known[chain] = shift;
                    end
                end else if (position < PATTERN) begin
                    if (first_known[chain] < 0) begin
                        first_known[chain] = shift;
                    end
                    expected = pattern[chain][position] ^ 1'(inversions[chain] & 1);
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4) begin
                            $display("scan: pass %0d chain %0d shift %0d gives %b, expected %b (pattern bit %0d)",
                                     pass, chain, shift, scan_out[chain], expected, position);
                        end
                        errors[chain]++;
                    end
                end
            end
            @(negedge tick);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!active[chain]) begin
                if (errors[chain] != 0) begin
                    $display("scan pass %0d chain %0d: FAIL, output moved at %0d of %0d shifts with its clock stopped",
                             pass, chain, errors[chain], shifts);
                    failed++;
                end
            end else if (errors[chain] == 0 && first_known[chain] == length[chain]) begin
                if (pass == 1) begin
                    $display("scan chain %0d: %0d flops, pattern of %0d bits returned after %0d shifts, %s",
                             chain, length[chain], PATTERN, first_known[chain],
                             (inversions[chain] & 1) ? "inverted" : "true");
                end
            end else begin
                $display("scan pass %0d chain %0d: FAIL, %0d flops, first known output after %0d shifts, %0d of %0d bits wrong",
                         pass, chain, length[chain], first_known[chain], errors[chain], PATTERN);
                failed++;
            end
        end
        $display("scan pass %0d: clk %s, hclk %s, %0d shifts, %0d chains failed", pass,
                 core ? "running" : "stopped", fabric ? "running" : "stopped", shifts, failed);
    endtask

    // ------------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------------

    // The first pass runs both clocks from unknown flops. At the top, each
    // clock then runs alone, so that a flop of the other domain in a chain
    // breaks it and a chain of the stopped clock must hold.
    initial begin
        int seed;
        int failed;
        int total;

        seed  = 1;
        total = 0;
        void'($value$plusargs("seed=%d", seed));
        read_chains();

        make_patterns(seed, 1);
        shift_pass(1, 1'b1, 1'b1, failed);
        total += failed;
`ifdef SCAN_TOP
        make_patterns(seed, 2);
        shift_pass(2, 1'b0, 1'b1, failed);
        total += failed;
        make_patterns(seed, 3);
        shift_pass(3, 1'b1, 1'b0, failed);
        total += failed;
`endif

        if (total != 0) begin
            $error("scan: %0d chain checks failed", total);
        end else begin
            $display("scan: %0d chains passed at %0.1f ns", CHAINS, PERIOD);
        end
        $finish;
    end

endmodule
