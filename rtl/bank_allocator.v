//------------------------------------------------------------------------------
// bank_allocator.v  Bank grant loop and address generation
//------------------------------------------------------------------------------

module bank_allocator #(
    parameter SKID_DEPTH    = 6,
    parameter FORWARD_DEPTH = 8
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        cw_rx_valid,
    input  wire        ccw_rx_valid,
    output reg         cw_rx_credit,
    output reg         ccw_rx_credit,

    output reg         cw_source_load,
    output reg         cw_source_from_load,
    output reg  [2:0]  cw_source_select,
    output reg  [11:0] cw_source_expect,
    output reg         ccw_source_load,
    output reg  [2:0]  ccw_source_select,
    output reg  [11:0] ccw_source_expect,
    input  wire        cw_header_error,
    input  wire        ccw_header_error,

    output reg  [7:0]  bank_command_valid,
    output reg  [7:0]  bank_command_write,
    output reg  [7:0]  bank_command_port,
    output reg  [63:0] bank_command_row,

    output wire        cw_return_valid,
    output wire [11:0] cw_return_tag,
    output wire        ccw_return_valid,
    output wire [11:0] ccw_return_tag,
    input  wire        cw_sent,
    input  wire        ccw_sent,
    output reg         drain_mode,

    input  wire        load_push,
    output reg         load_pop,
    input  wire        drain_idle,

    input  wire        command_load,
    input  wire        command_start,
    input  wire        command_drain,
    input  wire [3:0]  ring_size,
    input  wire [2:0]  tile_index,
    // Shards are an even number of flits, so bit 0 is never read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  shard_flits,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [9:0]  base,
    output reg         load_complete,
    output reg         run_complete,
    output reg         drain_complete,
    output reg         run_header_error
);

    // Ports in arbiter order
    localparam CW_WRITE  = 0;
    localparam CW_READ   = 1;
    localparam CCW_WRITE = 2;
    localparam CCW_READ  = 3;

    wire [3:0] port_grant;

    //--------------------------------------------------------------------------
    // Command setup
    //--------------------------------------------------------------------------

    // The configuration changes together with command_load, and the derived
    // starts below follow it five edges later, so a load stream starts six
    // cycles after its command. START and DRAIN find the configuration long
    // settled and start at the next edge.
    localparam [2:0] LOAD_SETTLE = 3'd5;

    reg [2:0] load_settle;

    always @(posedge clock) begin
        if (reset)
            load_settle <= 3'd0;
        else if (command_load)
            load_settle <= LOAD_SETTLE;
        else if (load_settle != 3'd0)
            load_settle <= load_settle - 3'd1;
    end

    wire init_load  = load_settle == 3'd1;
    wire init_run   = command_start;
    wire init_drain = command_drain;

    //--------------------------------------------------------------------------
    // Derived configuration
    //--------------------------------------------------------------------------

    reg [7:0]  half_flits;
    reg        half_single;
    reg [7:0]  half_before_end;
    reg [2:0]  ring_last;
    reg [2:0]  previous_tile;
    reg [2:0]  following_tile;
    reg [2:0]  second_previous_tile;
    reg [2:0]  second_following_tile;
    reg [9:0]  own_offset;
    reg [9:0]  ring_offset;
    reg [9:0]  own_start;
    reg [9:0]  last_start;
    reg [9:0]  ring_flits;
    reg [11:0] drain_flits;
    reg [9:0]  previous_start;
    reg [9:0]  following_start;
    reg [9:0]  second_previous_start;
    reg [9:0]  second_following_start;

    wire [3:0]  ring_top      = ring_size - 4'd1;
    wire [10:0] tensor_halves = {1'b0, ring_offset} + {3'd0, half_flits};

    always @(posedge clock) begin
        half_flits      <= shard_flits[8:1];
        half_single     <= shard_flits[8:1] == 8'd1;
        half_before_end <= shard_flits[8:1] - 8'd2;
        ring_last       <= ring_top[2:0];
        previous_tile   <= tile_index == 3'd0 ? ring_top[2:0] : tile_index - 3'd1;
        following_tile  <= {1'b0, tile_index} == ring_top ? 3'd0 : tile_index + 3'd1;

        own_offset            <= {7'd0, tile_index} * {2'd0, half_flits};
        ring_offset           <= {7'd0, ring_last} * {2'd0, half_flits};
        second_previous_tile  <= previous_tile == 3'd0 ? ring_last : previous_tile - 3'd1;
        second_following_tile <= following_tile == ring_last ? 3'd0 : following_tile + 3'd1;

        own_start   <= base + own_offset;
        last_start  <= base + ring_offset;
        ring_flits  <= ring_offset;
        drain_flits <= {tensor_halves, 1'b0};

        previous_start  <= tile_index == 3'd0 ? last_start : own_start - {2'd0, half_flits};
        following_start <= tile_index == ring_last ? base : own_start + {2'd0, half_flits};

        second_previous_start  <= previous_tile == 3'd0 ? last_start : previous_start - {2'd0, half_flits};
        second_following_start <= following_tile == ring_last ? base : following_start + {2'd0, half_flits};
    end

    //--------------------------------------------------------------------------
    // Modes
    //--------------------------------------------------------------------------

    reg mode_load;
    reg mode_run;

    wire load_finish;
    wire run_finish;
    wire drain_finish;

    wire mode_load_next  = init_load || (mode_load && !load_finish);
    wire mode_run_next   = init_run || (mode_run && !run_finish);
    wire mode_drain_next = init_drain || (drain_mode && !drain_finish);

    always @(posedge clock) begin
        if (reset) begin
            mode_load  <= 1'b0;
            mode_run   <= 1'b0;
            drain_mode <= 1'b0;
        end else begin
            mode_load  <= mode_load_next;
            mode_run   <= mode_run_next;
            drain_mode <= mode_drain_next;
        end
    end

    //--------------------------------------------------------------------------
    // Credit announcement
    //--------------------------------------------------------------------------

    // Credit pulses go out in cycles 16 to 15 + SKID_DEPTH after reset, and
    // ring write grants wait until the last one has gone.
    localparam [4:0] ANNOUNCE_FIRST = 5'd15;
    localparam [4:0] ANNOUNCE_END   = ANNOUNCE_FIRST + SKID_DEPTH[4:0];

    reg [4:0] announce_count;
    reg       announce_done;

    wire announce_pulse     = announce_count >= ANNOUNCE_FIRST && announce_count < ANNOUNCE_END;
    wire announce_done_next = announce_done || announce_count == ANNOUNCE_END - 5'd1;

    always @(posedge clock) begin
        if (reset) begin
            announce_count <= 5'd0;
            announce_done  <= 1'b0;
        end else begin
            if (!announce_done)
                announce_count <= announce_count + 5'd1;
            announce_done <= announce_done_next;
        end
    end

    //--------------------------------------------------------------------------
    // Skid and load buffer occupancy
    //--------------------------------------------------------------------------

    // Each source keeps its newest arrival in a flop of its own, and counts
    // only older flits, so a flit is requested in the cycle it is stored.
    localparam [2:0] SKID_LAST = SKID_DEPTH[2:0] - 3'd1;

    wire cw_ring_grant  = port_grant[CW_WRITE] && mode_run;
    wire load_grant     = port_grant[CW_WRITE] && mode_load;
    wire ccw_ring_grant = port_grant[CCW_WRITE];

    reg       cw_rx_fresh;
    reg [2:0] cw_skid_held;
    reg       cw_skid_waiting;
    reg [2:0] cw_skid_read;
    reg       ccw_rx_fresh;
    reg [2:0] ccw_skid_held;
    reg       ccw_skid_waiting;
    reg [2:0] ccw_skid_read;
    reg       load_fresh;
    reg [2:0] load_held;
    reg       load_waiting;

    always @(posedge clock) begin
        if (reset) begin
            cw_rx_fresh     <= 1'b0;
            cw_skid_held    <= 3'd0;
            cw_skid_waiting <= 1'b0;
            cw_skid_read    <= 3'd0;
        end else begin
            cw_rx_fresh  <= cw_rx_valid;
            cw_skid_held <= cw_skid_held + {2'd0, cw_rx_fresh} - {2'd0, cw_ring_grant};

            if (cw_ring_grant)
                cw_skid_waiting <= cw_skid_held >= 3'd2 || (cw_skid_held != 3'd0 && cw_rx_fresh);
            else
                cw_skid_waiting <= cw_skid_held != 3'd0 || cw_rx_fresh;

            if (cw_ring_grant)
                cw_skid_read <= cw_skid_read == SKID_LAST ? 3'd0 : cw_skid_read + 3'd1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            ccw_rx_fresh     <= 1'b0;
            ccw_skid_held    <= 3'd0;
            ccw_skid_waiting <= 1'b0;
            ccw_skid_read    <= 3'd0;
        end else begin
            ccw_rx_fresh  <= ccw_rx_valid;
            ccw_skid_held <= ccw_skid_held + {2'd0, ccw_rx_fresh} - {2'd0, ccw_ring_grant};

            if (ccw_ring_grant)
                ccw_skid_waiting <= ccw_skid_held >= 3'd2 || (ccw_skid_held != 3'd0 && ccw_rx_fresh);
            else
                ccw_skid_waiting <= ccw_skid_held != 3'd0 || ccw_rx_fresh;

            if (ccw_ring_grant)
                ccw_skid_read <= ccw_skid_read == SKID_LAST ? 3'd0 : ccw_skid_read + 3'd1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            load_fresh   <= 1'b0;
            load_held    <= 3'd0;
            load_waiting <= 1'b0;
        end else begin
            load_fresh <= load_push;
            load_held  <= load_held + {2'd0, load_fresh} - {2'd0, load_grant};

            if (load_grant)
                load_waiting <= load_held >= 3'd2 || (load_held != 3'd0 && load_fresh);
            else
                load_waiting <= load_held != 3'd0 || load_fresh;
        end
    end

    //--------------------------------------------------------------------------
    // Stream starts
    //--------------------------------------------------------------------------

    // Each stream is set up with its first half and the half after it.
    // Halves are counted after the first one.
    reg [3:0]  stream_init;
    reg [39:0] init_address;
    reg [3:0]  init_region;
    reg [11:0] init_origin;
    reg [39:0] init_next_address;
    reg [3:0]  init_next_region;
    reg [11:0] init_next_origin;
    reg [15:0] init_halves;

    wire [3:0] ring_halves = {1'b0, ring_last} - 4'd1;

    always @(*) begin
        stream_init = {init_run, init_run, init_run || init_drain, init_run || init_load};

        // CW write: origins t-1, t-2, ..., or the own shard during a load
        if (init_run) begin
            init_address[9:0]      = previous_start;
            init_origin[2:0]       = previous_tile;
            init_next_address[9:0] = second_previous_start;
            init_next_origin[2:0]  = second_previous_tile;
            init_next_region[0]    = 1'b0;
            init_halves[3:0]       = ring_halves;
        end else begin
            init_address[9:0]      = own_start;
            init_origin[2:0]       = tile_index;
            init_next_address[9:0] = own_start;
            init_next_origin[2:0]  = tile_index;
            init_next_region[0]    = 1'b1;
            init_halves[3:0]       = 4'd1;
        end
        init_region[0] = 1'b0;

        // CW read: origins t, t-1, ..., or the whole tensor during a drain
        if (init_run) begin
            init_address[19:10]      = own_start;
            init_origin[5:3]         = tile_index;
            init_next_address[19:10] = previous_start;
            init_next_origin[5:3]    = previous_tile;
            init_next_region[1]      = 1'b0;
            init_halves[7:4]         = ring_halves;
        end else begin
            init_address[19:10]      = base;
            init_origin[5:3]         = 3'd0;
            init_next_address[19:10] = base;
            init_next_origin[5:3]    = 3'd0;
            init_next_region[1]      = 1'b1;
            init_halves[7:4]         = {ring_last, 1'b1};
        end
        init_region[1] = 1'b0;

        // CCW write: origins t+1, t+2, ...
        init_address[29:20]      = following_start;
        init_origin[8:6]         = following_tile;
        init_next_address[29:20] = second_following_start;
        init_next_origin[8:6]    = second_following_tile;
        init_region[2]           = 1'b1;
        init_next_region[2]      = 1'b1;
        init_halves[11:8]        = ring_halves;

        // CCW read: origins t, t+1, ...
        init_address[39:30]      = own_start;
        init_origin[11:9]        = tile_index;
        init_next_address[39:30] = following_start;
        init_next_origin[11:9]   = following_tile;
        init_region[3]           = 1'b1;
        init_next_region[3]      = 1'b1;
        init_halves[15:12]       = ring_halves;
    end

    //--------------------------------------------------------------------------
    // Address streams
    //--------------------------------------------------------------------------

    function [7:0] bank_select;
        input [2:0] low_address;
        input       counter_clockwise_region;
        begin
            bank_select = 8'd1 << (low_address + {counter_clockwise_region, 2'b00});
        end
    endfunction

    // Halves alternate between the two regions of one origin during a load
    // (CW write port) and a drain (CW read port).
    wire [3:0] stream_alternate = {2'b00, drain_mode, mode_load};

    wire [31:0] stream_bank;
    wire [31:0] stream_row;
    wire [11:0] stream_origin;
    wire [31:0] stream_index;
    wire [3:0]  stream_active;
    wire [3:0]  stream_active_next;
    wire [3:0]  stream_final;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : stream
            localparam COUNTER_CLOCKWISE = port / 2;

            reg       active;
            reg [9:0] address;
            reg       region;
            reg [2:0] origin;
            reg [7:0] index;
            reg [7:0] bank;
            reg       half_end;
            reg       half_last;
            reg [3:0] halves_left;
            reg [9:0] next_address;
            reg       next_region;
            reg [2:0] next_origin;
            reg [7:0] next_bank;

            wire granted = port_grant[port];
            wire advance = granted && half_end;

            // Half after next
            reg [9:0] step_address;
            reg       step_region;
            reg [2:0] step_origin;

            always @(*) begin
                if (stream_alternate[port]) begin
                    step_region  = !next_region;
                    step_origin  = next_region ? next_origin + 3'd1 : next_origin;
                    step_address = next_region ? next_address + {2'd0, half_flits} : next_address;
                end else if (COUNTER_CLOCKWISE == 1) begin
                    step_region  = next_region;
                    step_origin  = next_origin == ring_last ? 3'd0 : next_origin + 3'd1;
                    step_address = next_origin == ring_last ? base : next_address + {2'd0, half_flits};
                end else begin
                    step_region  = next_region;
                    step_origin  = next_origin == 3'd0 ? ring_last : next_origin - 3'd1;
                    step_address = next_origin == 3'd0 ? last_start : next_address - {2'd0, half_flits};
                end
            end

            assign stream_active_next[port] = stream_init[port] || (active && !(advance && half_last));

            always @(posedge clock) begin
                if (reset)
                    active <= 1'b0;
                else
                    active <= stream_active_next[port];
            end

            always @(posedge clock) begin
                if (stream_init[port]) begin
                    address      <= init_address[10*port +: 10];
                    region       <= init_region[port];
                    origin       <= init_origin[3*port +: 3];
                    index        <= 8'd0;
                    bank         <= bank_select(init_address[10*port +: 3], init_region[port]);
                    half_end     <= half_single;
                    half_last    <= init_halves[4*port +: 4] == 4'd0;
                    halves_left  <= init_halves[4*port +: 4];
                    next_address <= init_next_address[10*port +: 10];
                    next_region  <= init_next_region[port];
                    next_origin  <= init_next_origin[3*port +: 3];
                    next_bank    <= bank_select(init_next_address[10*port +: 3], init_next_region[port]);
                end else if (advance) begin
                    address      <= next_address;
                    region       <= next_region;
                    origin       <= next_origin;
                    index        <= 8'd0;
                    bank         <= next_bank;
                    half_end     <= half_single;
                    half_last    <= halves_left == 4'd1;
                    halves_left  <= halves_left - 4'd1;
                    next_address <= step_address;
                    next_region  <= step_region;
                    next_origin  <= step_origin;
                    next_bank    <= bank_select(step_address[2:0], step_region);
                end else if (granted) begin
                    address  <= address + 10'd1;
                    index    <= index + 8'd1;
                    bank     <= {bank[6:0], bank[7]};
                    half_end <= index == half_before_end;
                end
            end

            assign stream_active[port]          = active;
            assign stream_final[port]           = half_end && half_last;
            assign stream_bank[8*port +: 8]     = bank;
            assign stream_row[8*port +: 8]      = {region, address[9:3]};
            assign stream_origin[3*port +: 3]   = origin;
            assign stream_index[8*port +: 8]    = index;
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Read availability
    //--------------------------------------------------------------------------

    // A read may use a flit only once its write was granted in an earlier
    // cycle, so the read always lands after the write in the same bank. Writes
    // and reads are counted up separately, so no adder follows a grant.
    wire cw_run_read  = port_grant[CW_READ] && mode_run;
    wire ccw_run_read = port_grant[CCW_READ];

    reg [9:0]  cw_writes_granted;
    reg [9:0]  cw_reads_granted;
    reg        cw_readable;
    reg [9:0]  ccw_writes_granted;
    reg [9:0]  ccw_reads_granted;
    reg        ccw_readable;

    wire cw_two_available  = {3'd0, half_flits} + {1'b0, cw_writes_granted} >= {1'b0, cw_reads_granted} + 11'd2;
    wire ccw_two_available = {3'd0, half_flits} + {1'b0, ccw_writes_granted} >= {1'b0, ccw_reads_granted} + 11'd2;

    wire cw_readable_next  = init_run
                          || (cw_ring_grant && !cw_run_read)
                          || (cw_run_read && !cw_ring_grant ? cw_two_available : cw_readable);
    wire ccw_readable_next = init_run
                          || (ccw_ring_grant && !ccw_run_read)
                          || (ccw_run_read && !ccw_ring_grant ? ccw_two_available : ccw_readable);

    always @(posedge clock) begin
        if (init_run) begin
            cw_writes_granted  <= 10'd0;
            cw_reads_granted   <= 10'd0;
            ccw_writes_granted <= 10'd0;
            ccw_reads_granted  <= 10'd0;
        end else begin
            if (cw_ring_grant)
                cw_writes_granted <= cw_writes_granted + 10'd1;
            if (cw_run_read)
                cw_reads_granted <= cw_reads_granted + 10'd1;
            if (ccw_ring_grant)
                ccw_writes_granted <= ccw_writes_granted + 10'd1;
            if (ccw_run_read)
                ccw_reads_granted <= ccw_reads_granted + 10'd1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            cw_readable  <= 1'b0;
            ccw_readable <= 1'b0;
        end else begin
            cw_readable  <= cw_readable_next;
            ccw_readable <= ccw_readable_next;
        end
    end

    //--------------------------------------------------------------------------
    // Forward reservation
    //--------------------------------------------------------------------------

    localparam [3:0] RESERVE_LIMIT = FORWARD_DEPTH[3:0];

    reg [3:0] cw_reserved;
    reg       cw_reserve_open;
    reg [3:0] ccw_reserved;
    reg       ccw_reserve_open;

    wire cw_reserve_next  = port_grant[CW_READ] && !cw_sent ? cw_reserved < RESERVE_LIMIT - 4'd1
                          : cw_sent && !port_grant[CW_READ] ? 1'b1
                          : cw_reserve_open;
    wire ccw_reserve_next = port_grant[CCW_READ] && !ccw_sent ? ccw_reserved < RESERVE_LIMIT - 4'd1
                          : ccw_sent && !port_grant[CCW_READ] ? 1'b1
                          : ccw_reserve_open;

    always @(posedge clock) begin
        if (reset) begin
            cw_reserved      <= 4'd0;
            cw_reserve_open  <= 1'b1;
            ccw_reserved     <= 4'd0;
            ccw_reserve_open <= 1'b1;
        end else begin
            cw_reserved      <= cw_reserved + {3'd0, port_grant[CW_READ]} - {3'd0, cw_sent};
            cw_reserve_open  <= cw_reserve_next;
            ccw_reserved     <= ccw_reserved + {3'd0, port_grant[CCW_READ]} - {3'd0, ccw_sent};
            ccw_reserve_open <= ccw_reserve_next;
        end
    end

    //--------------------------------------------------------------------------
    // Requests
    //--------------------------------------------------------------------------

    // Every condition that does not depend on this cycle's source arrival is
    // settled into one flop per port at the previous edge.
    reg cw_ring_open;
    reg load_open;
    reg ccw_ring_open;
    reg cw_read_request;
    reg ccw_read_request;

    always @(posedge clock) begin
        if (reset) begin
            cw_ring_open     <= 1'b0;
            load_open        <= 1'b0;
            ccw_ring_open    <= 1'b0;
            cw_read_request  <= 1'b0;
            ccw_read_request <= 1'b0;
        end else begin
            cw_ring_open     <= stream_active_next[CW_WRITE] && mode_run_next && announce_done_next;
            load_open        <= stream_active_next[CW_WRITE] && mode_load_next;
            ccw_ring_open    <= stream_active_next[CCW_WRITE] && announce_done_next;
            cw_read_request  <= stream_active_next[CW_READ] && (mode_drain_next || cw_readable_next);
            ccw_read_request <= stream_active_next[CCW_READ] && ccw_readable_next;
        end
    end

    wire [3:0] port_request;

    assign port_request[CW_WRITE]  = (cw_ring_open && (cw_rx_fresh || cw_skid_waiting))
                                  || (load_open && (load_fresh || load_waiting));
    // A flit that left the forward port at the last edge frees its
    // reservation in this cycle already, a cycle before the count drops.
    // Without this, SKID_DEPTH 4 with start skew settles into 8 flits every
    // 9 cycles.
    assign port_request[CW_READ]   = cw_read_request && (cw_reserve_open || cw_sent);
    assign port_request[CCW_WRITE] = ccw_ring_open && (ccw_rx_fresh || ccw_skid_waiting);
    assign port_request[CCW_READ]  = ccw_read_request && (ccw_reserve_open || ccw_sent);

    //--------------------------------------------------------------------------
    // Bank arbiters
    //--------------------------------------------------------------------------

    wire [31:0] bank_grant;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : arbitration
            wire [3:0] bank_request = port_request & {stream_bank[24 + slot], stream_bank[16 + slot],
                                                      stream_bank[8 + slot], stream_bank[slot]};

            round_robin_arbiter u_arbiter (
                .clock   (clock),
                .reset   (reset),
                .request (bank_request),
                .grant   (bank_grant[4*slot +: 4])
            );
        end

        for (port = 0; port < 4; port = port + 1) begin : port_merge
            assign port_grant[port] = bank_grant[port]      || bank_grant[4 + port]
                                   || bank_grant[8 + port]  || bank_grant[12 + port]
                                   || bank_grant[16 + port] || bank_grant[20 + port]
                                   || bank_grant[24 + port] || bank_grant[28 + port];
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Bank command stage 1
    //--------------------------------------------------------------------------

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : command
            wire [3:0] granted = bank_grant[4*slot +: 4];

            always @(posedge clock) begin
                if (reset)
                    bank_command_valid[slot] <= 1'b0;
                else
                    bank_command_valid[slot] <= granted != 4'd0;
            end

            always @(posedge clock) begin
                bank_command_write[slot]      <= granted[CW_WRITE] || granted[CCW_WRITE];
                bank_command_port[slot]       <= granted[CCW_WRITE] || granted[CCW_READ];
                bank_command_row[8*slot +: 8] <= ({8{granted[CW_WRITE]}}  & stream_row[7:0])
                                               | ({8{granted[CW_READ]}}   & stream_row[15:8])
                                               | ({8{granted[CCW_WRITE]}} & stream_row[23:16])
                                               | ({8{granted[CCW_READ]}}  & stream_row[31:24]);
            end
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Source controls and credits
    //--------------------------------------------------------------------------

    always @(posedge clock) begin
        if (reset) begin
            cw_source_load      <= 1'b0;
            cw_source_from_load <= 1'b0;
            load_pop            <= 1'b0;
            ccw_source_load     <= 1'b0;
            cw_rx_credit        <= 1'b0;
            ccw_rx_credit       <= 1'b0;
        end else begin
            cw_source_load      <= port_grant[CW_WRITE];
            cw_source_from_load <= load_grant;
            load_pop            <= load_grant;
            ccw_source_load     <= ccw_ring_grant;
            cw_rx_credit        <= cw_ring_grant || announce_pulse;
            ccw_rx_credit       <= ccw_ring_grant || announce_pulse;
        end
    end

    always @(posedge clock) begin
        if (port_grant[CW_WRITE]) begin
            cw_source_select <= cw_skid_read;
            cw_source_expect <= {1'b0, stream_origin[2:0], stream_index[7:0]};
        end
        if (ccw_ring_grant) begin
            ccw_source_select <= ccw_skid_read;
            ccw_source_expect <= {1'b1, stream_origin[8:6], stream_index[23:16]};
        end
    end

    //--------------------------------------------------------------------------
    // Read tag pipeline
    //--------------------------------------------------------------------------

    // Five stages put the tag beside its data on the return bus in cycle g+5
    reg [4:0]  cw_return_stage;
    reg [59:0] cw_tag_stage;
    reg [4:0]  ccw_return_stage;
    reg [59:0] ccw_tag_stage;

    wire drain_last_flit = drain_mode && stream_final[CW_READ];

    always @(posedge clock) begin
        if (reset) begin
            cw_return_stage  <= 5'd0;
            ccw_return_stage <= 5'd0;
        end else begin
            cw_return_stage  <= {cw_return_stage[3:0], port_grant[CW_READ]};
            ccw_return_stage <= {ccw_return_stage[3:0], port_grant[CCW_READ]};
        end
    end

    always @(posedge clock) begin
        cw_tag_stage  <= {cw_tag_stage[47:0], drain_last_flit, stream_origin[5:3], stream_index[15:8]};
        ccw_tag_stage <= {ccw_tag_stage[47:0], 1'b0, stream_origin[11:9], stream_index[31:24]};
    end

    assign cw_return_valid  = cw_return_stage[4];
    assign cw_return_tag    = cw_tag_stage[59:48];
    assign ccw_return_valid = ccw_return_stage[4];
    assign ccw_return_tag   = ccw_tag_stage[59:48];

    //--------------------------------------------------------------------------
    // Sent flits and completion
    //--------------------------------------------------------------------------

    reg [11:0] cw_sent_left;
    reg [9:0]  ccw_sent_left;
    reg [3:0]  grant_history;
    reg        header_sticky;

    // The last write reaches its SRAM at edge g+4, and grant_history covers
    // cycles g+1 to g+4.
    wire pipeline_empty = grant_history == 4'd0;
    wire cw_sent_all    = cw_sent_left == 12'd0;
    wire ccw_sent_all   = ccw_sent_left == 10'd0;
    wire header_seen    = cw_header_error || ccw_header_error;

    assign load_finish  = mode_load && !stream_active[CW_WRITE] && pipeline_empty;
    assign run_finish   = mode_run && !stream_active[CW_WRITE] && !stream_active[CCW_WRITE]
                       && cw_sent_all && ccw_sent_all && pipeline_empty;
    assign drain_finish = drain_mode && cw_sent_all && drain_idle && pipeline_empty;

    always @(posedge clock) begin
        if (reset) begin
            cw_sent_left  <= 12'd0;
            ccw_sent_left <= 10'd0;
        end else begin
            if (init_run)
                cw_sent_left <= {2'd0, ring_flits};
            else if (init_drain)
                cw_sent_left <= drain_flits;
            else if (cw_sent && !cw_sent_all)
                cw_sent_left <= cw_sent_left - 12'd1;

            if (init_run)
                ccw_sent_left <= ring_flits;
            else if (ccw_sent && !ccw_sent_all)
                ccw_sent_left <= ccw_sent_left - 10'd1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            grant_history    <= 4'd0;
            header_sticky    <= 1'b0;
            load_complete    <= 1'b0;
            run_complete     <= 1'b0;
            drain_complete   <= 1'b0;
            run_header_error <= 1'b0;
        end else begin
            grant_history <= {grant_history[2:0], port_grant != 4'd0};

            if (init_run)
                header_sticky <= 1'b0;
            else if (header_seen)
                header_sticky <= 1'b1;

            load_complete    <= load_finish;
            run_complete     <= run_finish;
            drain_complete   <= drain_finish;
            run_header_error <= run_finish && (header_sticky || header_seen);
        end
    end

endmodule
