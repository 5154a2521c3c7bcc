// ============================================================================
// rat_tb_pkg.sv  Bench records for the AHB-Lite manager
// ============================================================================

package rat_tb_pkg;

    localparam bit [31:0] ID_VALUE = 32'h5241_5401;

    localparam bit [7:0] ADDR_ID           = 8'h00;
    localparam bit [7:0] ADDR_CONTROL      = 8'h04;
    localparam bit [7:0] ADDR_STATUS       = 8'h08;
    localparam bit [7:0] ADDR_STATUS_CLEAR = 8'h0C;
    localparam bit [7:0] ADDR_GROUPS       = 8'h10;
    localparam bit [7:0] ADDR_OPERATIONS   = 8'h14;
    localparam bit [7:0] ADDR_FLUSHES      = 8'h18;
    localparam bit [7:0] ADDR_WALKED       = 8'h1C;
    localparam bit [7:0] ADDR_STALLS       = 8'h20;

    // address phase forms
    localparam int KIND_NONSEQ  = 0;
    localparam int KIND_SEQ     = 1;
    localparam int KIND_BUSY    = 2;
    localparam int KIND_IDLE    = 3;
    localparam int KIND_UNSEL   = 4;

    class ahb_transfer;
        int        id;
        int        kind;
        bit [7:0]  addr;
        bit        write;
        bit [31:0] wdata;
        bit [2:0]  size;
        int        hold;

        // outcome
        bit        done;
        bit        aborted;
        bit        resp;
        bit [31:0] rdata;
        int        waits;
        bit        error_first;
        bit        error_shape;
        longint    ap_hedge;
        longint    done_hedge;
        longint    ap_cedge;
        longint    done_cedge;
        real       ap_time;
        real       done_time;
        bit        checked;

        function new(int id, bit [7:0] addr, bit write, bit [31:0] wdata, bit [2:0] size, int kind, int hold);
            this.id          = id;
            this.addr        = addr;
            this.write       = write;
            this.wdata       = wdata;
            this.size        = size;
            this.kind        = kind;
            this.hold        = hold;
            this.done        = 0;
            this.aborted     = 0;
            this.resp        = 0;
            this.rdata       = '0;
            this.waits       = 0;
            this.error_first = 0;
            this.error_shape = 1;
            this.checked     = 0;
            this.ap_hedge    = -1;
            this.done_hedge  = -1;
            this.ap_cedge    = -1;
            this.done_cedge  = -1;
            this.ap_time     = 0.0;
            this.done_time   = 0.0;
        endfunction

        function bit is_transfer();
            return kind == KIND_NONSEQ || kind == KIND_SEQ;
        endfunction

        function string describe();
            return $sformatf("AHB %s 0x%02h size %0d (transfer %0d)", write ? "write" : "read", addr, size, id);
        endfunction
    endclass

endpackage
