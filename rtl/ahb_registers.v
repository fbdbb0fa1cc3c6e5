//------------------------------------------------------------------------------
// ahb_registers.v  AHB-Lite register slave and command request
//------------------------------------------------------------------------------

module ahb_registers #(
    parameter SKID_DEPTH    = 6,
    parameter FORWARD_DEPTH = 8
) (
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        ahb_sel,
    input  wire [7:0]  ahb_addr,
    // Bit 0 of ahb_trans only tells SEQ from NONSEQ, and write data above
    // the widest field (bit 9) is ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  ahb_trans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_write,
    input  wire [2:0]  ahb_size,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] ahb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_ready,
    output wire        ahb_readyout,
    output reg  [31:0] ahb_rdata,
    output wire        ahb_resp,
    output reg         done,

    output reg         request,
    output reg  [1:0]  request_command,
    output reg  [3:0]  ring_size,
    output reg  [2:0]  tile_index,
    output reg  [8:0]  shard_flits,
    output reg  [9:0]  base,

    input  wire        acknowledge,
    input  wire [2:0]  completion_code,
    input  wire        core_idle
);

    // Register offsets, address bits [4:2]
    localparam [2:0] OFFSET_ID          = 3'd0;
    localparam [2:0] OFFSET_RING_SIZE   = 3'd1;
    localparam [2:0] OFFSET_TILE_INDEX  = 3'd2;
    localparam [2:0] OFFSET_SHARD_FLITS = 3'd3;
    localparam [2:0] OFFSET_BASE        = 3'd4;
    localparam [2:0] OFFSET_COMMAND     = 3'd5;
    localparam [2:0] OFFSET_STATUS      = 3'd6;
    localparam [2:0] OFFSET_PARAMS      = 3'd7;

    localparam [31:0] IDENTIFIER   = 32'h5641_4745;
    localparam [1:0]  COMMAND_LOAD = 2'd1;
    localparam [2:0]  SIZE_WORD    = 3'b010;

    // hresetn is released synchronously to hclk by the fabric
    wire hclk_reset = !hresetn;

    //--------------------------------------------------------------------------
    // Core handshake synchronizers
    //--------------------------------------------------------------------------

    // Both are cleared by hresetn, so CORE_READY stays low until a sample
    // taken after the release arrives. A request dropped by that reset can
    // therefore never be mistaken for an idle core.
    wire acknowledge_sync;
    wire core_idle_sync;

    synchronizer #(
        .WIDTH (1)
    ) u_acknowledge_synchronizer (
        .clock    (hclk),
        .reset    (hclk_reset),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_idle_synchronizer (
        .clock    (hclk),
        .reset    (hclk_reset),
        .data_in  (core_idle),
        .data_out (core_idle_sync)
    );

    wire core_ready = core_idle_sync && !acknowledge_sync;

    // Status and configuration registers, declared ahead of the address
    // phase that reads them
    reg [3:0] register_ring_size;
    reg [2:0] register_tile_index;
    reg [8:0] register_shard_flits;
    reg [9:0] register_base;
    reg       busy;
    reg [2:0] status_code;
    reg [1:0] status_command;

    //--------------------------------------------------------------------------
    // Address phase
    //--------------------------------------------------------------------------

    wire transfer = ahb_sel && ahb_trans[1];

    wire read_only = ahb_addr[4:2] == OFFSET_ID
                  || ahb_addr[4:2] == OFFSET_STATUS
                  || ahb_addr[4:2] == OFFSET_PARAMS;

    wire address_fault = ahb_size != SIZE_WORD
                      || ahb_addr[1:0] != 2'b00
                      || ahb_addr[7:5] != 3'b000
                      || (ahb_write && read_only);

    reg       data_valid;
    reg       data_write;
    reg       data_fault;
    reg [2:0] data_offset;
    reg       error_second;

    always @(posedge hclk) begin
        if (hclk_reset) begin
            data_valid  <= 1'b0;
            data_write  <= 1'b0;
            data_fault  <= 1'b0;
            data_offset <= 3'd0;
        end else if (ahb_ready) begin
            data_valid  <= transfer;
            data_write  <= ahb_write;
            data_fault  <= address_fault;
            data_offset <= ahb_addr[4:2];
        end
    end

    //--------------------------------------------------------------------------
    // Data phase checks
    //--------------------------------------------------------------------------

    // Value and state checks use the write data and the registers of the
    // data phase itself, so a write is judged after the one just before it.
    // This makes ahb_readyout and ahb_resp depend on ahb_wdata within the
    // cycle.
    wire command_refused = busy
                        || acknowledge_sync
                        || !core_idle_sync
                        || ahb_wdata[1:0] == 2'd0
                        || (ahb_wdata[1:0] == COMMAND_LOAD && {1'b0, register_tile_index} >= register_ring_size);

    reg value_refused;

    always @(*) begin
        case (data_offset)
            OFFSET_RING_SIZE:   value_refused = busy || ahb_wdata[3:0] < 4'd2 || ahb_wdata[3:0] > 4'd8;
            OFFSET_TILE_INDEX:  value_refused = busy;
            OFFSET_SHARD_FLITS: value_refused = busy || ahb_wdata[0] || ahb_wdata[8:1] == 8'd0
                                             || (ahb_wdata[8] && ahb_wdata[7:0] != 8'd0);
            OFFSET_BASE:        value_refused = busy;
            OFFSET_COMMAND:     value_refused = command_refused;
            default:            value_refused = 1'b0;
        endcase
    end

    wire error_first = data_valid && !error_second && (data_fault || (data_write && value_refused));
    wire commit      = data_valid && data_write && !error_second && !error_first;

    assign ahb_readyout = !error_first;
    assign ahb_resp     = error_first || error_second;

    always @(posedge hclk) begin
        if (hclk_reset)
            error_second <= 1'b0;
        else
            error_second <= error_first;
    end

    //--------------------------------------------------------------------------
    // Configuration registers
    //--------------------------------------------------------------------------

    always @(posedge hclk) begin
        if (hclk_reset) begin
            register_ring_size   <= 4'd8;
            register_tile_index  <= 3'd0;
            register_shard_flits <= 9'd256;
            register_base        <= 10'd0;
        end else if (commit) begin
            case (data_offset)
                OFFSET_RING_SIZE:   register_ring_size   <= ahb_wdata[3:0];
                OFFSET_TILE_INDEX:  register_tile_index  <= ahb_wdata[2:0];
                OFFSET_SHARD_FLITS: register_shard_flits <= ahb_wdata[8:0];
                OFFSET_BASE:        register_base        <= ahb_wdata[9:0];
                default: ;
            endcase
        end
    end

    //--------------------------------------------------------------------------
    // Command request and status
    //--------------------------------------------------------------------------

    wire command_commit = commit && data_offset == OFFSET_COMMAND;
    wire answer         = request && acknowledge_sync;

    // BUSY holds until the handshake is back at rest, acknowledge low and
    // the core idle, so that a command written as soon as DONE reads 1 is
    // never refused.
    wire rest           = busy && !request && !acknowledge_sync && core_idle_sync;

    always @(posedge hclk) begin
        if (hclk_reset) begin
            request        <= 1'b0;
            busy           <= 1'b0;
            done           <= 1'b0;
            status_code    <= 3'd0;
            status_command <= 2'd0;
        end else if (command_commit) begin
            request <= 1'b1;
            busy    <= 1'b1;
            done    <= 1'b0;
        end else if (answer) begin
            request        <= 1'b0;
            status_code    <= completion_code;
            status_command <= request_command;
        end else if (rest) begin
            busy <= 1'b0;
            done <= 1'b1;
        end
    end

    // The words that the core samples are a copy taken by the COMMAND write
    // that raises the request. hresetn does not clear them, so they stay
    // still from the request's rise until the next COMMAND write, which
    // needs this handshake back at rest or, after hresetn, CORE_READY again.
    always @(posedge hclk) begin
        if (command_commit) begin
            request_command <= ahb_wdata[1:0];
            ring_size       <= register_ring_size;
            tile_index      <= register_tile_index;
            shard_flits     <= register_shard_flits;
            base            <= register_base;
        end
    end

    //--------------------------------------------------------------------------
    // Read data
    //--------------------------------------------------------------------------

    always @(*) begin
        ahb_rdata = 32'd0;
        if (data_valid && !data_write && !data_fault) begin
            case (data_offset)
                OFFSET_ID:          ahb_rdata = IDENTIFIER;
                OFFSET_RING_SIZE:   ahb_rdata = {28'd0, register_ring_size};
                OFFSET_TILE_INDEX:  ahb_rdata = {29'd0, register_tile_index};
                OFFSET_SHARD_FLITS: ahb_rdata = {23'd0, register_shard_flits};
                OFFSET_BASE:        ahb_rdata = {22'd0, register_base};
                OFFSET_STATUS:      ahb_rdata = {24'd0, status_command, core_ready, status_code, done, busy};
                OFFSET_PARAMS:      ahb_rdata = {24'd0, FORWARD_DEPTH[3:0], SKID_DEPTH[3:0]};
                default:            ahb_rdata = 32'd0;
            endcase
        end
    end

endmodule
