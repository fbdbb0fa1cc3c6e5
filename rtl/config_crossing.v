//------------------------------------------------------------------------------
// config_crossing.v  Core side of the command handshake
//------------------------------------------------------------------------------

module config_crossing (
    input  wire       clock,
    input  wire       reset,

    input  wire       request,
    input  wire [1:0] request_command,
    input  wire [3:0] request_ring_size,
    input  wire [2:0] request_tile_index,
    input  wire [8:0] request_shard_flits,
    input  wire [9:0] request_base,

    output reg        acknowledge,
    output reg  [2:0] completion_code,
    output reg        core_idle,

    output reg        command_load,
    output reg        command_start,
    output reg        command_drain,
    output reg  [3:0] ring_size,
    output reg  [2:0] tile_index,
    output reg  [8:0] shard_flits,
    output reg  [9:0] base,

    input  wire       load_complete,
    input  wire       run_complete,
    input  wire       drain_complete,
    input  wire       run_header_error
);

    localparam [1:0] COMMAND_LOAD  = 2'd1;
    localparam [1:0] COMMAND_START = 2'd2;
    localparam [1:0] COMMAND_DRAIN = 2'd3;

    localparam [1:0] PHASE_IDLE     = 2'd0;
    localparam [1:0] PHASE_LOADED   = 2'd1;
    localparam [1:0] PHASE_GATHERED = 2'd2;

    localparam [2:0] CODE_OK       = 3'd0;
    localparam [2:0] CODE_SEQUENCE = 3'd1;
    localparam [2:0] CODE_RESET    = 3'd2;
    localparam [2:0] CODE_HEADER   = 3'd3;

    //--------------------------------------------------------------------------
    // Request synchronizer
    //--------------------------------------------------------------------------

    // The synchronizer keeps sampling through core reset, so a request left
    // high by the hclk side is seen in the first cycle out of reset and is
    // answered with RESET instead of being mistaken for a new one.
    wire request_sync;

    synchronizer #(
        .WIDTH (1)
    ) u_request_synchronizer (
        .clock    (clock),
        .reset    (1'b0),
        .data_in  (request),
        .data_out (request_sync)
    );

    //--------------------------------------------------------------------------
    // Command decode
    //--------------------------------------------------------------------------

    reg [1:0] phase;
    reg       armed;
    reg       executing;

    wire take = request_sync && !acknowledge && !executing;

    wire in_sequence = (request_command == COMMAND_LOAD  && phase == PHASE_IDLE)
                    || (request_command == COMMAND_START && phase == PHASE_LOADED)
                    || (request_command == COMMAND_DRAIN && phase == PHASE_GATHERED);

    wire accept        = take && armed && in_sequence;
    wire refuse_order  = take && armed && !in_sequence;
    wire refuse_reset  = take && !armed;
    wire finish        = executing && (load_complete || run_complete || drain_complete);
    wire answer_finish = finish && request_sync;

    //--------------------------------------------------------------------------
    // Handshake state
    //--------------------------------------------------------------------------

    wire armed_next       = armed || !request_sync;
    wire executing_next   = accept || (executing && !finish);
    wire acknowledge_next = request_sync && (acknowledge || refuse_order || refuse_reset || answer_finish);

    // An answer given before a core reset stands through it: acknowledge
    // stays high until the request falls, and the code under it is held, so
    // the hclk side, which may already have sampled acknowledge, takes the
    // code that the core gave. A request still unanswered when the reset
    // applies is answered RESET after it, and that code is written at the
    // edge that raises acknowledge, while the hclk side reads none.
    always @(posedge clock) begin
        if (reset) begin
            armed       <= 1'b0;
            executing   <= 1'b0;
            acknowledge <= acknowledge && request_sync;
            core_idle   <= 1'b0;
        end else begin
            armed       <= armed_next;
            executing   <= executing_next;
            acknowledge <= acknowledge_next;
            core_idle   <= armed_next && !executing_next && !acknowledge_next;
        end
    end

    // The code changes only at the edge that raises acknowledge, and the core
    // reset clears it only once acknowledge is low, when the hclk side has
    // taken it.
    always @(posedge clock) begin
        if (reset) begin
            if (!acknowledge)
                completion_code <= CODE_OK;
        end else if (refuse_reset)
            completion_code <= CODE_RESET;
        else if (refuse_order)
            completion_code <= CODE_SEQUENCE;
        else if (answer_finish)
            completion_code <= run_complete && run_header_error ? CODE_HEADER : CODE_OK;
    end

    //--------------------------------------------------------------------------
    // Phase
    //--------------------------------------------------------------------------

    always @(posedge clock) begin
        if (reset)
            phase <= PHASE_IDLE;
        else if (executing && load_complete)
            phase <= PHASE_LOADED;
        else if (executing && run_complete)
            phase <= PHASE_GATHERED;
        else if (executing && drain_complete)
            phase <= PHASE_IDLE;
    end

    //--------------------------------------------------------------------------
    // Command pulses and configuration
    //--------------------------------------------------------------------------

    always @(posedge clock) begin
        if (reset) begin
            command_load  <= 1'b0;
            command_start <= 1'b0;
            command_drain <= 1'b0;
        end else begin
            command_load  <= accept && request_command == COMMAND_LOAD;
            command_start <= accept && request_command == COMMAND_START;
            command_drain <= accept && request_command == COMMAND_DRAIN;
        end
    end

    // Captured by LOAD alone. The request fields are still at that point:
    // the hclk side sets them with the request and changes them only with
    // the next command, which needs this one's handshake back at rest.
    always @(posedge clock) begin
        if (reset) begin
            ring_size   <= 4'd8;
            tile_index  <= 3'd0;
            shard_flits <= 9'd256;
            base        <= 10'd0;
        end else if (accept && request_command == COMMAND_LOAD) begin
            ring_size   <= request_ring_size;
            tile_index  <= request_tile_index;
            shard_flits <= request_shard_flits;
            base        <= request_base;
        end
    end

endmodule
