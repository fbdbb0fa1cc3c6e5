//------------------------------------------------------------------------------
// ventspils_age_tb.sv  Self-checking testbench of the all-gather engine
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module ventspils_age_tb;

    //--------------------------------------------------------------------------
    // Register map and codes
    //--------------------------------------------------------------------------

    localparam [7:0] ID_ADDRESS      = 8'h00;
    localparam [7:0] RING_ADDRESS    = 8'h04;
    localparam [7:0] TILE_ADDRESS    = 8'h08;
    localparam [7:0] SHARD_ADDRESS   = 8'h0C;
    localparam [7:0] BASE_ADDRESS    = 8'h10;
    localparam [7:0] COMMAND_ADDRESS = 8'h14;
    localparam [7:0] STATUS_ADDRESS  = 8'h18;
    localparam [7:0] PARAMS_ADDRESS  = 8'h1C;

    localparam [31:0] ID_VALUE       = 32'h5641_4745;

    localparam [1:0] LOAD            = 2'd1;
    localparam [1:0] START           = 2'd2;
    localparam [1:0] DRAIN           = 2'd3;

    localparam [2:0] CODE_OK         = 3'd0;
    localparam [2:0] CODE_SEQUENCE   = 3'd1;
    localparam [2:0] CODE_RESET      = 3'd2;
    localparam [2:0] CODE_HEADER     = 3'd3;

    localparam integer GATHER_LIMIT  = 1000;
    localparam integer ANNOUNCE_END  = 40;
    localparam integer FORWARD_DEPTH = 8;

    //--------------------------------------------------------------------------
    // Clocks
    //--------------------------------------------------------------------------

    real       core_period = 0.8888;
    real       hclk_period = 2.5;
    reg        core_clk    = 1'b0;
    reg        hclk        = 1'b0;
    reg [31:0] cycle       = 32'd0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.8888;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #0.31;
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    always @(posedge core_clk)
        cycle <= cycle + 32'd1;

    //--------------------------------------------------------------------------
    // Device under test
    //--------------------------------------------------------------------------

    reg          core_rst_n  = 1'b0;
    reg          hresetn     = 1'b0;
    reg          scan_enable = 1'b0;
    reg          test_mode   = 1'b0;
    reg  [15:0]  scan_in     = 16'h0;

    wire         ring_cw_rx_valid;
    wire [31:0]  ring_cw_rx_header;
    wire [255:0] ring_cw_rx_data;
    wire         ring_cw_rx_credit;
    wire         ring_ccw_rx_valid;
    wire [31:0]  ring_ccw_rx_header;
    wire [255:0] ring_ccw_rx_data;
    wire         ring_ccw_rx_credit;
    wire         ring_cw_tx_valid;
    wire [31:0]  ring_cw_tx_header;
    wire [255:0] ring_cw_tx_data;
    wire         ring_cw_tx_credit;
    wire         ring_ccw_tx_valid;
    wire [31:0]  ring_ccw_tx_header;
    wire [255:0] ring_ccw_tx_data;
    wire         ring_ccw_tx_credit;
    wire         tile_in_valid;
    wire         tile_in_ready;
    wire [255:0] tile_in_data;
    wire         tile_out_valid;
    wire         tile_out_ready;
    wire [255:0] tile_out_data;
    wire         tile_out_last;
    wire         ahb_sel;
    wire [7:0]   ahb_addr;
    wire [1:0]   ahb_trans;
    wire         ahb_write;
    wire [2:0]   ahb_size;
    wire [31:0]  ahb_wdata;
    wire         ahb_ready;
    wire         ahb_readyout;
    wire [31:0]  ahb_rdata;
    wire         ahb_resp;
    wire [15:0]  scan_out;
    wire         done;

    ventspils_age dut (
        .ring_cw_rx_valid   (ring_cw_rx_valid),
        .ring_cw_rx_header  (ring_cw_rx_header),
        .ring_cw_rx_data    (ring_cw_rx_data),
        .ring_cw_rx_credit  (ring_cw_rx_credit),
        .ring_ccw_tx_valid  (ring_ccw_tx_valid),
        .ring_ccw_tx_header (ring_ccw_tx_header),
        .ring_ccw_tx_data   (ring_ccw_tx_data),
        .ring_ccw_tx_credit (ring_ccw_tx_credit),
        .ring_ccw_rx_valid  (ring_ccw_rx_valid),
        .ring_ccw_rx_header (ring_ccw_rx_header),
        .ring_ccw_rx_data   (ring_ccw_rx_data),
        .ring_ccw_rx_credit (ring_ccw_rx_credit),
        .ring_cw_tx_valid   (ring_cw_tx_valid),
        .ring_cw_tx_header  (ring_cw_tx_header),
        .ring_cw_tx_data    (ring_cw_tx_data),
        .ring_cw_tx_credit  (ring_cw_tx_credit),
        .tile_in_valid      (tile_in_valid),
        .tile_in_ready      (tile_in_ready),
        .tile_in_data       (tile_in_data),
        .tile_out_valid     (tile_out_valid),
        .tile_out_ready     (tile_out_ready),
        .tile_out_data      (tile_out_data),
        .tile_out_last      (tile_out_last),
        .hclk               (hclk),
        .hresetn            (hresetn),
        .ahb_sel            (ahb_sel),
        .ahb_addr           (ahb_addr),
        .ahb_trans          (ahb_trans),
        .ahb_write          (ahb_write),
        .ahb_size           (ahb_size),
        .ahb_wdata          (ahb_wdata),
        .ahb_ready          (ahb_ready),
        .ahb_readyout       (ahb_readyout),
        .ahb_rdata          (ahb_rdata),
        .ahb_resp           (ahb_resp),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .scan_enable        (scan_enable),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .done               (done)
    );

    //--------------------------------------------------------------------------
    // Neighbours, tile stream and host
    //--------------------------------------------------------------------------

    ring_sender upstream_cw (
        .clock   (core_clk),
        .reset_n (core_rst_n),
        .cycle   (cycle),
        .valid   (ring_cw_rx_valid),
        .header  (ring_cw_rx_header),
        .data    (ring_cw_rx_data),
        .credit  (ring_cw_rx_credit)
    );

    ring_sender upstream_ccw (
        .clock   (core_clk),
        .reset_n (core_rst_n),
        .cycle   (cycle),
        .valid   (ring_ccw_rx_valid),
        .header  (ring_ccw_rx_header),
        .data    (ring_ccw_rx_data),
        .credit  (ring_ccw_rx_credit)
    );

    ring_receiver downstream_cw (
        .clock   (core_clk),
        .reset_n (core_rst_n),
        .cycle   (cycle),
        .valid   (ring_cw_tx_valid),
        .header  (ring_cw_tx_header),
        .data    (ring_cw_tx_data),
        .credit  (ring_cw_tx_credit)
    );

    ring_receiver downstream_ccw (
        .clock   (core_clk),
        .reset_n (core_rst_n),
        .cycle   (cycle),
        .valid   (ring_ccw_tx_valid),
        .header  (ring_ccw_tx_header),
        .data    (ring_ccw_tx_data),
        .credit  (ring_ccw_tx_credit)
    );

    tile_source source (
        .clock (core_clk),
        .valid (tile_in_valid),
        .data  (tile_in_data),
        .ready (tile_in_ready)
    );

    tile_sink sink (
        .clock (core_clk),
        .valid (tile_out_valid),
        .data  (tile_out_data),
        .last  (tile_out_last),
        .ready (tile_out_ready)
    );

    ahb_master host (
        .hclk         (hclk),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_wdata    (ahb_wdata),
        .ahb_ready    (ahb_ready),
        .ahb_readyout (ahb_readyout),
        .ahb_rdata    (ahb_rdata),
        .ahb_resp     (ahb_resp)
    );

    //--------------------------------------------------------------------------
    // Run state
    //--------------------------------------------------------------------------

    string       test_name     = "workload";
    integer      skew          = 0;
    integer      reset_skew    = 0;
    integer      seed          = 1;
    integer      errors        = 0;
    reg  [31:0]  random_state  = 32'h2545_f491;
    integer      skid_depth    = 0;

    // current case
    string       case_name     = "";
    integer      case_ring     = 0;
    integer      case_tile     = 0;
    integer      case_shard    = 0;
    integer      case_base     = 0;
    integer      case_half     = 0;
    integer      case_stream   = 0;

    // command bookkeeping
    integer      pending       = 0;
    reg          expect_run    = 1'b0;
    reg          run_window    = 1'b0;
    integer      run_credits [0:1];
    integer      start_cycle   = 0;
    real         start_time    = 0.0;
    integer      done_cycle    = 0;
    real         done_time     = 0.0;
    integer      done_rises    = 0;
    integer      last_gather   = 0;
    integer      pins_sent [0:1];

    // monitors
    reg          checks_on     = 1'b1;
    reg          credits_on    = 1'b1;
    integer      core_low_run  = 0;
    integer      core_high_run = 0;
    integer      core_last_low = 0;
    integer      since_release = 0;
    integer      announce_count [0:1];
    integer      announce_first [0:1];
    integer      announce_last  [0:1];
    reg          hresetn_before = 1'b1;

    initial begin
        run_credits[0]    = 0;
        run_credits[1]    = 0;
        pins_sent[0]      = 0;
        pins_sent[1]      = 0;
        announce_count[0] = 0;
        announce_count[1] = 0;
        announce_first[0] = 0;
        announce_first[1] = 0;
        announce_last[0]  = 0;
        announce_last[1]  = 0;
    end

    task automatic fail(input string message);
        errors = errors + 1;
        $display("BENCH FAIL %0t tb: %s", $time, message);
    endtask

    function automatic string direction_name(input integer direction);
        if (direction != 0)
            return "CCW";
        return "CW";
    endfunction

    function automatic string pick(input bit condition, input string if_true, input string if_false);
        if (condition)
            return if_true;
        return if_false;
    endfunction

    task automatic note(input string message);
        $display("%0t %s", $time, message);
    endtask

    function automatic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic integer total_errors();
        return errors + host.errors + upstream_cw.errors + upstream_ccw.errors
             + downstream_cw.errors + downstream_ccw.errors + source.errors + sink.errors;
    endfunction

    task automatic finish_run();
        integer total;
        repeat (20) @(posedge core_clk);
        total = total_errors();
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failed checks in test %s", total, test_name);
        $finish;
    endtask

    //--------------------------------------------------------------------------
    // Port quiet in reset
    //--------------------------------------------------------------------------

    // The core reset takes effect through a two-flop synchronizer, so the
    // ports are checked from the fourth cycle of reset to the second after it.
    always @(posedge core_clk) begin
        bit quiet;
        if (!core_rst_n) begin
            core_low_run  = core_low_run + 1;
            core_high_run = 0;
        end else begin
            if (core_high_run == 0)
                core_last_low = core_low_run;
            core_low_run  = 0;
            core_high_run = core_high_run + 1;
        end
        quiet = core_low_run >= 4 || (core_high_run >= 1 && core_high_run <= 2 && core_last_low >= 4);
        if (quiet && (tile_in_ready || tile_out_valid || ring_cw_tx_valid || ring_ccw_tx_valid ||
                      ring_cw_rx_credit || ring_ccw_rx_credit))
            fail($sformatf("port active in core reset: tile_in_ready %b tile_out_valid %b tx_valid %b/%b rx_credit %b/%b",
                           tile_in_ready, tile_out_valid, ring_cw_tx_valid, ring_ccw_tx_valid,
                           ring_cw_rx_credit, ring_ccw_rx_credit));
    end

    always @(posedge hclk) begin
        if (!hresetn_before && checks_on) begin
            if (!ahb_readyout || ahb_resp)
                fail($sformatf("AHB response in reset: readyout %b resp %b", ahb_readyout, ahb_resp));
            if (done)
                fail("done high in AHB reset");
        end
        hresetn_before = hresetn;
    end

    //--------------------------------------------------------------------------
    // Credit announcement and credit window
    //--------------------------------------------------------------------------

    always @(posedge core_clk) begin
        bit pulse [0:1];
        integer d;
        pulse[0] = ring_cw_rx_credit;
        pulse[1] = ring_ccw_rx_credit;

        if (!core_rst_n) begin
            since_release = 0;
            run_window    = 1'b0;
            for (d = 0; d < 2; d = d + 1) begin
                announce_count[d] = 0;
                announce_first[d] = 0;
                announce_last[d]  = 0;
            end
        end else if (since_release < 1000000)
            since_release = since_release + 1;

        for (d = 0; d < 2; d = d + 1)
            if (pulse[d] && credits_on && core_rst_n) begin
                if (since_release <= ANNOUNCE_END) begin
                    if (announce_count[d] == 0)
                        announce_first[d] = since_release;
                    announce_last[d]  = since_release;
                    announce_count[d] = announce_count[d] + 1;
                end else if (run_window)
                    run_credits[d] = run_credits[d] + 1;
                else
                    fail($sformatf("%s credit returned outside a gather", direction_name(d)));
            end

        // The pin rises in cycle 0, the block leaves reset in cycle 2 behind
        // its synchronizer, and the first pulse is in cycle 18, sampled at
        // edge 19.
        if (core_rst_n && since_release == ANNOUNCE_END + 1 && credits_on)
            for (d = 0; d < 2; d = d + 1) begin
                if (skid_depth == 0)
                    fail("credit announcement checked before PARAMS was read");
                else if (announce_count[d] != skid_depth ||
                         announce_last[d] - announce_first[d] + 1 != skid_depth ||
                         announce_first[d] != 19)
                    fail($sformatf("%s announcement: %0d pulses sampled %0d to %0d edges after reset, expected %0d from edge 19",
                                   direction_name(d), announce_count[d], announce_first[d],
                                   announce_last[d], skid_depth));
                else if (d == 0)
                    note($sformatf("credit announcement: %0d pulses from edge %0d after reset", skid_depth,
                                   announce_first[d]));
            end
    end

    // Forward flits on the pins, counted even while the neighbours are in reset
    always @(posedge core_clk) begin
        if (ring_cw_tx_valid)
            pins_sent[0] = pins_sent[0] + 1;
        if (ring_ccw_tx_valid)
            pins_sent[1] = pins_sent[1] + 1;
    end

    //--------------------------------------------------------------------------
    // Bank grant timing
    //--------------------------------------------------------------------------

    // Every pin of both ring links is logged from just before a START write to
    // its done, and the allocator's rules are then replayed on the log: the
    // requests of the four streams, the rotation of each bank's arbiter, and
    // the credit pulse and forward flit that each grant puts on the pins.
    localparam integer WINDOW = 8192;

    bit          rx_valid_log  [0:1][0:WINDOW-1];
    bit          rx_credit_log [0:1][0:WINDOW-1];
    bit          tx_valid_log  [0:1][0:WINDOW-1];
    bit          tx_credit_log [0:1][0:WINDOW-1];
    bit          rx_credit_model [0:1][0:WINDOW];
    bit          tx_valid_model  [0:1][0:WINDOW];
    integer      return_cycle    [0:1][0:WINDOW-1];

    reg          window_open      = 1'b0;
    reg          window_request   = 1'b0;
    reg          window_full      = 1'b0;
    integer      window_length    = 0;
    integer      waiting_at_open  [0:1];
    integer      credits_at_open  [0:1];

    // Link counts since the core left reset
    integer      link_age         = 0;
    integer      received_count   [0:1];
    integer      rx_credit_count  [0:1];
    integer      tx_credit_count  [0:1];
    integer      forwarded_count  [0:1];

    // Port first in turn at each bank, 0 CW write to 3 CCW read
    integer      bank_head        [0:7];
    bit          bank_known       = 1'b0;
    bit          bank_known_start = 1'b0;
    integer      conflict_count   = 0;
    bit          conflict_seen    [0:7][0:3][0:3];
    bit          conflict_replay  [0:7][0:3][0:3];

    initial begin
        integer b;
        for (b = 0; b < 8; b = b + 1)
            bank_head[b] = 0;
        clear_link_counts();
        clear_conflicts();
    end

    task automatic clear_link_counts();
        integer d;
        for (d = 0; d < 2; d = d + 1) begin
            received_count[d]  = 0;
            rx_credit_count[d] = 0;
            tx_credit_count[d] = 0;
            forwarded_count[d] = 0;
        end
    endtask

    task automatic clear_conflicts();
        integer b;
        integer i;
        integer j;
        conflict_count = 0;
        for (b = 0; b < 8; b = b + 1)
            for (i = 0; i < 4; i = i + 1)
                for (j = 0; j < 4; j = j + 1)
                    conflict_seen[b][i][j] = 1'b0;
    endtask

    // The core leaves reset behind a two-flop synchronizer, so pins are
    // counted from the third edge at which core_rst_n is sampled high.
    always @(posedge core_clk) begin
        bit     rx_valid [0:1];
        bit     rx_credit [0:1];
        bit     tx_valid [0:1];
        bit     tx_credit [0:1];
        integer d;
        integer b;
        rx_valid[0]  = ring_cw_rx_valid;
        rx_valid[1]  = ring_ccw_rx_valid;
        rx_credit[0] = ring_cw_rx_credit;
        rx_credit[1] = ring_ccw_rx_credit;
        tx_valid[0]  = ring_cw_tx_valid;
        tx_valid[1]  = ring_ccw_tx_valid;
        tx_credit[0] = ring_cw_tx_credit;
        tx_credit[1] = ring_ccw_tx_credit;

        if (!core_rst_n) begin
            link_age    = 0;
            window_open = 1'b0;
            bank_known  = 1'b1;
            for (b = 0; b < 8; b = b + 1)
                bank_head[b] = 0;
            clear_link_counts();
        end else if (link_age < 3)
            link_age = link_age + 1;

        if (window_request) begin
            window_request = 1'b0;
            window_open    = 1'b1;
            window_full    = 1'b0;
            window_length  = 0;
            for (d = 0; d < 2; d = d + 1) begin
                waiting_at_open[d] = received_count[d] - (rx_credit_count[d] - skid_depth);
                credits_at_open[d] = tx_credit_count[d] - forwarded_count[d];
            end
        end

        if (window_open) begin
            if (window_length == WINDOW) begin
                window_open = 1'b0;
                window_full = 1'b1;
            end else begin
                for (d = 0; d < 2; d = d + 1) begin
                    rx_valid_log[d][window_length]  = rx_valid[d];
                    rx_credit_log[d][window_length] = rx_credit[d];
                    tx_valid_log[d][window_length]  = tx_valid[d];
                    tx_credit_log[d][window_length] = tx_credit[d];
                end
                window_length = window_length + 1;
            end
        end

        if (core_rst_n && link_age >= 3)
            for (d = 0; d < 2; d = d + 1) begin
                received_count[d]  = received_count[d] + rx_valid[d];
                rx_credit_count[d] = rx_credit_count[d] + rx_credit[d];
                tx_credit_count[d] = tx_credit_count[d] + tx_credit[d];
                forwarded_count[d] = forwarded_count[d] + tx_valid[d];
            end
    end

    // Bank of a stream position (specification, section 3)
    function automatic integer stream_bank(input integer port, input integer position);
        integer hop;
        integer origin;
        hop = position / case_half;
        case (port)
            0:       origin = case_tile - 1 - hop;
            1:       origin = case_tile - hop;
            2:       origin = case_tile + 1 + hop;
            default: origin = case_tile + hop;
        endcase
        origin = (origin + 2 * case_ring) % case_ring;
        return (case_base + origin * case_half + position % case_half + (port >= 2 ? 4 : 0)) % 8;
    endfunction

    // A LOAD leaves every bank it wrote with CW read first in turn, a DRAIN
    // every bank it read with CCW write first.
    task automatic note_load_banks();
        integer flit;
        if (bank_known)
            for (flit = 0; flit < case_shard; flit = flit + 1)
                bank_head[(case_base + case_tile * case_half + flit % case_half + 4 * (flit / case_half)) % 8] = 1;
    endtask

    task automatic note_drain_banks();
        integer flit;
        integer origin;
        if (bank_known)
            for (flit = 0; flit < case_ring * case_shard; flit = flit + 1) begin
                origin = flit / case_shard;
                bank_head[(case_base + origin * case_half + flit % case_half
                           + 4 * ((flit % case_shard) / case_half)) % 8] = 2;
            end
    endtask

    // Replays the gather with the core's START in log cycle `first`. Returns
    // the number of cycles at which a modelled pin differs from the log.
    task automatic replay_gather(input integer first, input bit report, output integer differences,
                                 output integer heads [0:7], output integer conflicts);
        integer c;
        integer d;
        integer b;
        integer p;
        integer k;
        integer winner;
        integer writes [0:1];
        integer reads [0:1];
        integer arrived [0:1];
        integer credits [0:1];
        integer sent [0:1];
        integer transmitted [0:1];
        bit     transmit [0:1];
        bit     requesting [0:3];
        integer position [0:3];
        integer bank_of [0:3];
        integer requests;
        integer total;

        total = case_stream;
        for (b = 0; b < 8; b = b + 1) begin
            heads[b] = bank_head[b];
            for (p = 0; p < 4; p = p + 1)
                for (k = 0; k < 4; k = k + 1)
                    conflict_replay[b][p][k] = 1'b0;
        end
        for (d = 0; d < 2; d = d + 1) begin
            writes[d]      = 0;
            reads[d]       = 0;
            arrived[d]     = waiting_at_open[d];
            credits[d]     = credits_at_open[d];
            sent[d]        = 0;
            transmitted[d] = 0;
            transmit[d]    = 1'b0;
            for (c = 0; c <= window_length; c = c + 1) begin
                rx_credit_model[d][c] = 1'b0;
                tx_valid_model[d][c]  = 1'b0;
            end
        end
        differences = 0;
        conflicts   = 0;

        for (c = 0; c < window_length; c = c + 1) begin

            // forward flit of the last cycle's send, counted as freed now
            for (d = 0; d < 2; d = d + 1) begin
                tx_valid_model[d][c] = transmit[d];
                if (c > 0 && rx_valid_log[d][c - 1])
                    arrived[d] = arrived[d] + 1;
            end

            // requests
            for (p = 0; p < 4; p = p + 1)
                requesting[p] = 1'b0;
            if (c > first)
                for (d = 0; d < 2; d = d + 1) begin
                    if (writes[d] < total && arrived[d] > writes[d]) begin
                        requesting[2 * d] = 1'b1;
                        position[2 * d]   = writes[d];
                    end
                    if (reads[d] < total && reads[d] < case_half + writes[d] &&
                        reads[d] - sent[d] - tx_valid_model[d][c] < FORWARD_DEPTH) begin
                        requesting[2 * d + 1] = 1'b1;
                        position[2 * d + 1]   = reads[d];
                    end
                end
            for (p = 0; p < 4; p = p + 1)
                bank_of[p] = requesting[p] ? stream_bank(p, position[p]) : -1;

            // one grant per bank, in turn from the bank's head
            for (b = 0; b < 8; b = b + 1) begin
                requests = 0;
                winner   = -1;
                for (k = 0; k < 4; k = k + 1) begin
                    p = (heads[b] + k) % 4;
                    if (bank_of[p] == b) begin
                        requests = requests + 1;
                        if (winner < 0)
                            winner = p;
                    end
                end
                if (winner < 0)
                    continue;
                if (requests > 1) begin
                    conflicts = conflicts + 1;
                    for (p = 0; p < 4; p = p + 1)
                        if (p != winner && bank_of[p] == b)
                            conflict_replay[b][winner][p] = 1'b1;
                end
                heads[b] = (winner + 1) % 4;
                d = winner / 2;
                if (winner % 2 == 0) begin
                    rx_credit_model[d][c + 1] = 1'b1;
                    writes[d] = writes[d] + 1;
                end else begin
                    return_cycle[d][reads[d]] = c + 5;
                    reads[d] = reads[d] + 1;
                end
            end

            // forward port: head flit back from its bank and a credit held
            for (d = 0; d < 2; d = d + 1) begin
                sent[d]     = sent[d] + tx_valid_model[d][c];
                transmit[d] = transmitted[d] < reads[d] && return_cycle[d][transmitted[d]] <= c && credits[d] > 0;
                credits[d]  = credits[d] + tx_credit_log[d][c] - transmit[d];
                if (transmit[d])
                    transmitted[d] = transmitted[d] + 1;
            end
        end

        for (c = 0; c < window_length; c = c + 1)
            for (d = 0; d < 2; d = d + 1)
                if (rx_credit_model[d][c] != rx_credit_log[d][c] || tx_valid_model[d][c] != tx_valid_log[d][c]) begin
                    differences = differences + 1;
                    if (report && differences <= 6)
                        fail($sformatf("%s link, cycle %0d after START: credit pulse %b and forward flit %b, expected %b and %b",
                                       direction_name(d), c - first, rx_credit_log[d][c], tx_valid_log[d][c],
                                       rx_credit_model[d][c], tx_valid_model[d][c]));
                end
        for (d = 0; d < 2; d = d + 1)
            if (writes[d] != total || transmitted[d] != total) begin
                differences = differences + 1;
                if (report)
                    fail($sformatf("%s streams modelled only to %0d writes and %0d forward flits of %0d",
                                   direction_name(d), writes[d], transmitted[d], total));
            end
    endtask

    task automatic open_window();
        bank_known_start = bank_known;
        bank_known       = 1'b0;
        window_request   = 1'b1;
    endtask

    // The first CW forward flit is on the pins 7 cycles after the START cycle,
    // or later if the port waits for a credit, so a few earlier cycles are
    // tried as the START cycle.
    task automatic check_grant_timing(input string what);
        integer forward_first;
        integer first;
        integer differences;
        integer heads [0:7];
        integer conflicts;
        integer b;
        integer i;
        integer j;

        window_open = 1'b0;
        if (window_full) begin
            fail($sformatf("%s: gather longer than the %0d logged cycles", what, WINDOW));
            return;
        end
        if (!bank_known_start) begin
            note($sformatf("%s: grant timing not replayed, bank turns unknown", what));
            return;
        end
        forward_first = -1;
        for (b = 0; b < window_length && forward_first < 0; b = b + 1)
            if (tx_valid_log[0][b])
                forward_first = b;
        if (forward_first < 7) begin
            fail($sformatf("%s: no CW forward flit to place the START cycle", what));
            return;
        end

        for (first = forward_first - 7; first >= 0 && first >= forward_first - 10; first = first - 1) begin
            replay_gather(first, 1'b0, differences, heads, conflicts);
            if (differences == 0)
                break;
        end
        if (differences != 0) begin
            replay_gather(forward_first - 7, 1'b1, differences, heads, conflicts);
            fail($sformatf("%s: %0d pin cycles differ from the bank grant order", what, differences));
            return;
        end
        for (b = 0; b < 8; b = b + 1) begin
            bank_head[b] = heads[b];
            for (i = 0; i < 4; i = i + 1)
                for (j = 0; j < 4; j = j + 1)
                    conflict_seen[b][i][j] = conflict_seen[b][i][j] | conflict_replay[b][i][j];
        end
        bank_known     = 1'b1;
        conflict_count = conflict_count + conflicts;
        note($sformatf("%s: every credit and forward flit in its modelled cycle, %0d bank conflicts", what,
                       conflicts));
    endtask

    //--------------------------------------------------------------------------
    // Completion checks at done
    //--------------------------------------------------------------------------

    task automatic check_gather_complete(input string when);
        if (downstream_cw.index != downstream_cw.count || downstream_ccw.index != downstream_ccw.count)
            fail($sformatf("%s before the last forward flit left: CW %0d of %0d, CCW %0d of %0d sent", when,
                           downstream_cw.index, downstream_cw.count, downstream_ccw.index, downstream_ccw.count));
        if (upstream_cw.index != upstream_cw.count || upstream_ccw.index != upstream_ccw.count)
            fail($sformatf("%s before every received flit arrived: CW %0d of %0d, CCW %0d of %0d", when,
                           upstream_cw.index, upstream_cw.count, upstream_ccw.index, upstream_ccw.count));
        if (case_stream > 0 && (downstream_cw.index == 0 || downstream_cw.receive_cycle[0] < start_cycle ||
                                downstream_ccw.index == 0 || downstream_ccw.receive_cycle[0] < start_cycle))
            fail($sformatf("%s: first forward flits in cycles %0d and %0d, START written in cycle %0d", when,
                           downstream_cw.receive_cycle[0], downstream_ccw.receive_cycle[0], start_cycle));
        if (run_credits[0] != case_stream || run_credits[1] != case_stream)
            fail($sformatf("%s with %0d CW and %0d CCW credits returned in the gather, expected %0d", when,
                           run_credits[0], run_credits[1], case_stream));
    endtask

    always @(posedge done) begin
        done_cycle = cycle;
        done_time  = $realtime;
        done_rises = done_rises + 1;
        if (checks_on) begin
            case (pending)
                LOAD:  begin
                           if (source.index != source.count)
                               fail($sformatf("LOAD done after %0d of %0d shard flits", source.index, source.count));
                           note_load_banks();
                       end
                START: begin
                           if (expect_run)
                               check_gather_complete("done");
                           else if (run_credits[0] != 0 || run_credits[1] != 0)
                               fail("credits returned by a START that ran no gather");
                           run_window = 1'b0;
                       end
                DRAIN: begin
                           if (sink.index != sink.count || !sink.last_seen)
                               fail($sformatf("DRAIN done after %0d of %0d flits (last seen %b)",
                                              sink.index, sink.count, sink.last_seen));
                           note_drain_banks();
                       end
                default: ;
            endcase
        end
        pending = 0;
    end

    //--------------------------------------------------------------------------
    // Cases
    //--------------------------------------------------------------------------

    task automatic use_case(input string name);
        reg [31:0] words [0:7];
        string     folder;
        integer    i;
        folder = {"tests/cases/", name};
        for (i = 0; i < 8; i = i + 1)
            words[i] = 32'hffff_ffff;
        $readmemh({folder, "/config.hex"}, words);
        if (words[4] === 32'hffff_ffff || words[5] !== 32'hffff_ffff)
            fail($sformatf("%s/config.hex does not hold five words", folder));
        case_name   = name;
        case_ring   = words[0];
        case_tile   = words[1];
        case_shard  = words[2];
        case_base   = words[3];
        case_half   = case_shard / 2;
        case_stream = (case_ring - 1) * case_half;
        source.load($sformatf("%s/shard_%02d.hex", folder, case_tile), case_shard);
        upstream_cw.load({folder, "/rx_cw.hex"}, case_stream);
        upstream_ccw.load({folder, "/rx_ccw.hex"}, case_stream);
        downstream_cw.load({folder, "/tx_cw.hex"}, case_stream);
        downstream_ccw.load({folder, "/tx_ccw.hex"}, case_stream);
        sink.load({folder, "/drain.hex"}, case_ring * case_shard);
        note($sformatf("case %s: ring %0d tile %0d shard %0d base %0d", name, case_ring, case_tile,
                       case_shard, case_base));
    endtask

    //--------------------------------------------------------------------------
    // Host sequences
    //--------------------------------------------------------------------------

    task automatic write_config(input [7:0] address, input [31:0] value, input string what);
        host.write(address, value, 1'b0, what);
        host.read_expect(address, value, 32'hffff_ffff, what);
    endtask

    task automatic configure();
        write_config(RING_ADDRESS, case_ring, "RING_SIZE");
        write_config(TILE_ADDRESS, case_tile, "TILE_INDEX");
        write_config(SHARD_ADDRESS, case_shard, "SHARD_FLITS");
        write_config(BASE_ADDRESS, case_base, "BASE");
    endtask

    task automatic read_status(output reg [31:0] status);
        host.read(STATUS_ADDRESS, status, 1'b0, "STATUS");
    endtask

    task automatic wait_ready(input string what);
        reg [31:0] status;
        integer    polls;
        polls = 0;
        do begin
            read_status(status);
            polls = polls + 1;
        end while ((!status[5] || status[0]) && polls < 2000);
        if (!status[5] || status[0])
            fail($sformatf("%s: core never ready (STATUS %h)", what, status));
    endtask

    task automatic wait_done(input integer limit, input string what);
        integer waited;
        waited = 0;
        while (!done && waited < limit) begin
            @(posedge hclk);
            waited = waited + 1;
        end
        if (!done)
            fail($sformatf("%s: done not raised within %0d hclk cycles", what, limit));
    endtask

    task automatic command(input [1:0] code, input bit expect_error, input string what);
        host.write(COMMAND_ADDRESS, code, expect_error, what);
        if (!expect_error) begin
            @(posedge hclk);
            if (done)
                fail($sformatf("%s: done still high after the command was accepted", what));
        end
    endtask

    task automatic check_completion(input [2:0] code, input [1:0] command_code, input string what);
        reg [31:0] status;
        read_status(status);
        if (status[0] || !status[1] || status[4:2] != code || status[7:6] != command_code)
            fail($sformatf("%s: STATUS %h, expected busy 0 done 1 code %0d command %0d", what, status,
                           code, command_code));
        if (done !== status[1])
            fail($sformatf("%s: done pin %b differs from STATUS.DONE %b", what, done, status[1]));
        note($sformatf("%s: completed with code %0d", what, status[4:2]));
    endtask

    task automatic do_load(input string what);
        source.arm(case_shard);
        source.open = 1'b1;
        pending     = LOAD;
        command(LOAD, 1'b0, what);
        wait_done(4000, what);
        check_completion(CODE_OK, LOAD, what);
        source.open = 1'b0;
        wait_ready(what);
    endtask

    task automatic arm_neighbours(input integer first_cycle);
        upstream_cw.arm(case_stream, first_cycle);
        upstream_ccw.arm(case_stream, first_cycle);
        downstream_cw.arm(case_stream, first_cycle);
        downstream_ccw.arm(case_stream, first_cycle);
    endtask

    // Neighbours start `offset` core cycles after the START write; a
    // negative offset means they were armed earlier by the caller.
    task automatic start_gather(input integer offset, input string what);
        run_credits[0] = 0;
        run_credits[1] = 0;
        pins_sent[0]   = 0;
        pins_sent[1]   = 0;
        run_window     = 1'b1;
        expect_run     = 1'b1;
        pending        = START;
        if (offset >= 0) begin
            upstream_cw.arm(case_stream, 32'h7fff_ffff);
            upstream_ccw.arm(case_stream, 32'h7fff_ffff);
            downstream_cw.arm(case_stream, 32'h7fff_ffff);
            downstream_ccw.arm(case_stream, 32'h7fff_ffff);
        end
        open_window();
        command(START, 1'b0, what);
        start_cycle = cycle;
        start_time  = $realtime;
        if (offset >= 0) begin
            upstream_cw.start_cycle    = start_cycle + offset;
            upstream_ccw.start_cycle   = start_cycle + offset;
            downstream_cw.start_cycle  = start_cycle + offset;
            downstream_ccw.start_cycle = start_cycle + offset;
        end
    endtask

    task automatic finish_gather(input [2:0] code, input string what);
        wait_done(8000, what);
        check_grant_timing(what);
        last_gather = done_cycle - start_cycle;
        note($sformatf("%s: gather of %s took %0d core cycles", what, case_name, last_gather));
        check_completion(code, START, what);
        wait_ready(what);
    endtask

    task automatic do_drain(input string what);
        sink.arm(case_ring * case_shard);
        sink.open = 1'b1;
        pending   = DRAIN;
        command(DRAIN, 1'b0, what);
        wait_done(12000, what);
        check_completion(CODE_OK, DRAIN, what);
        sink.open = 1'b0;
        wait_ready(what);
    endtask

    task automatic full_gather(input string name, input integer offset);
        use_case(name);
        configure();
        do_load({name, " LOAD"});
        start_gather(offset, {name, " START"});
        finish_gather(CODE_OK, {name, " START"});
        do_drain({name, " DRAIN"});
    endtask

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    task automatic core_reset_pulse(input integer cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic host_reset_pulse(input integer cycles);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (cycles) @(negedge hclk);
        hresetn = 1'b1;
    endtask

    // Models lose their gather when the chip-wide core reset hits
    task automatic abort_gather();
        upstream_cw.arm(0, 32'h7fff_ffff);
        upstream_ccw.arm(0, 32'h7fff_ffff);
        downstream_cw.arm(0, 32'h7fff_ffff);
        downstream_ccw.arm(0, 32'h7fff_ffff);
        run_window           = 1'b0;
        pending              = 0;
        source.open          = 1'b0;
        sink.open            = 1'b0;
    endtask

    task automatic check_register_defaults(input string what);
        host.read_expect(RING_ADDRESS, 32'd8, 32'hffff_ffff, what);
        host.read_expect(TILE_ADDRESS, 32'd0, 32'hffff_ffff, what);
        host.read_expect(SHARD_ADDRESS, 32'd256, 32'hffff_ffff, what);
        host.read_expect(BASE_ADDRESS, 32'd0, 32'hffff_ffff, what);
        host.read_expect(STATUS_ADDRESS, 32'd0, 32'h0000_00df, what);
    endtask

    task automatic read_params();
        reg [31:0] params;
        host.read(PARAMS_ADDRESS, params, 1'b0, "PARAMS");
        skid_depth = params[3:0];
        if (params[3:0] < 4 || params[3:0] > 6 || params[7:4] != 4'd8 || params[31:8] != 0)
            fail($sformatf("PARAMS reads %h, expected SKID_DEPTH 4 to 6 and FORWARD_DEPTH 8", params));
        upstream_cw.credit_limit  = skid_depth;
        upstream_ccw.credit_limit = skid_depth;
    endtask

    task automatic bring_up();
        reg [31:0] status;
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        host.read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID after reset");
        read_params();
        check_register_defaults("defaults");
        read_status(status);
        if (status[5])
            fail("CORE_READY set while the core is in reset");
        @(negedge core_clk);
        core_rst_n     = 1'b1;
        source.enabled = 1'b1;
        sink.enabled   = 1'b1;
        wait_ready("bring-up");
    endtask

    //--------------------------------------------------------------------------
    // Tests
    //--------------------------------------------------------------------------

    `include "tb_tests.svh"

    //--------------------------------------------------------------------------
    // Main
    //--------------------------------------------------------------------------

    initial begin
        integer watchdog_ns;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("skew=%d", skew));
        void'($value$plusargs("reset_skew=%d", reset_skew));
        void'($value$plusargs("seed=%d", seed));
        random_state                = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
        host.random_state           = next_random() | 1;
        upstream_cw.random_state    = next_random() | 1;
        upstream_ccw.random_state   = next_random() | 1;
        downstream_cw.random_state  = next_random() | 1;
        downstream_ccw.random_state = next_random() | 1;
        source.random_state         = next_random() | 1;
        sink.random_state           = next_random() | 1;
        upstream_cw.name            = "CW upstream";
        upstream_ccw.name           = "CCW upstream";
        downstream_cw.name          = "CW downstream";
        downstream_ccw.name         = "CCW downstream";
        upstream_cw.reset_skew      = reset_skew;
        upstream_ccw.reset_skew     = reset_skew;
        downstream_cw.reset_skew    = reset_skew;
        downstream_ccw.reset_skew   = reset_skew;
        note($sformatf("test %s skew %0d reset_skew %0d seed %0d", test_name, skew, reset_skew, seed));

        watchdog_ns = 80000;
        fork
            begin
                #(watchdog_ns * 1.0);
                fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
                finish_run();
            end
        join_none
    end

    // One process per test keeps each compiled coroutine small
    initial begin
        #0.01;
        if (test_name != "workload" && test_name != "sizes" && test_name != "registers" &&
            test_name != "change" && test_name != "backpressure" && test_name != "core_reset" &&
            test_name != "host_reset" && test_name != "random_reset" && test_name != "crossing" &&
            test_name != "early" && test_name != "header" && test_name != "handshake") begin
            fail($sformatf("unknown test %s", test_name));
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "workload") begin
            test_workload();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "sizes") begin
            test_sizes();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "registers") begin
            test_registers();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "change") begin
            test_change();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "backpressure") begin
            test_backpressure();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "core_reset") begin
            test_core_reset();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "host_reset") begin
            test_host_reset();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "random_reset") begin
            test_random_reset();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "crossing") begin
            test_crossing();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "early") begin
            test_early();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "header") begin
            test_header();
            finish_run();
        end
    end

    initial begin
        #0.01;
        if (test_name == "handshake") begin
            test_handshake();
            finish_run();
        end
    end

    always @(posedge core_clk)
        if (total_errors() > 40) begin
            $display("BENCH FAIL too many failed checks, stopping");
            $finish;
        end

endmodule
