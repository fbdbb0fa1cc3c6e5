//------------------------------------------------------------------------------
// ring_tb.sv  Eight connected engines gathering on one ring
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_tb #(
    parameter SKID_DEPTH = 6
);

    localparam integer TILES        = 8;
    localparam integer SHARD        = 256;
    localparam integer HALF         = SHARD / 2;
    localparam integer STREAM       = (TILES - 1) * HALF;
    localparam integer GATHER_LIMIT = 1000;

    localparam [7:0] RING_ADDRESS    = 8'h04;
    localparam [7:0] TILE_ADDRESS    = 8'h08;
    localparam [7:0] SHARD_ADDRESS   = 8'h0C;
    localparam [7:0] BASE_ADDRESS    = 8'h10;
    localparam [7:0] COMMAND_ADDRESS = 8'h14;
    localparam [7:0] STATUS_ADDRESS  = 8'h18;
    localparam [7:0] PARAMS_ADDRESS  = 8'h1C;

    //--------------------------------------------------------------------------
    // Clocks and resets
    //--------------------------------------------------------------------------

    real       core_period = 0.8888;
    reg        core_clk    = 1'b0;
    reg        hclk        = 1'b0;
    reg [31:0] cycle       = 32'd0;
    reg        core_rst_n  = 1'b0;
    reg        hresetn     = 1'b0;
    integer    seed        = 1;
    integer    errors      = 0;
    reg [31:0] random_state;

    initial forever #(core_period / 2.0) core_clk = ~core_clk;

    initial begin
        #0.77;
        forever #1.25 hclk = ~hclk;
    end

    always @(posedge core_clk)
        cycle <= cycle + 32'd1;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("BENCH FAIL %0t ring: %s", $time, message);
    endtask

    function automatic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    //--------------------------------------------------------------------------
    // Ring links
    //--------------------------------------------------------------------------

    // Link t carries tile t's clockwise output to tile t+1, and tile t's
    // counterclockwise output to tile t-1.
    wire         cw_valid  [0:TILES-1];
    wire [31:0]  cw_header [0:TILES-1];
    wire [255:0] cw_data   [0:TILES-1];
    wire         cw_credit [0:TILES-1];
    wire         ccw_valid  [0:TILES-1];
    wire [31:0]  ccw_header [0:TILES-1];
    wire [255:0] ccw_data   [0:TILES-1];
    wire         ccw_credit [0:TILES-1];

    // shared progress
    integer loaded       = 0;
    integer finished     = 0;
    integer start_end    [0:TILES-1];
    integer done_at      [0:TILES-1];
    integer start_delay  [0:TILES-1];
    integer tile_errors  [0:TILES-1];
    reg     go           = 1'b0;
    integer go_cycle     = 0;

    genvar t;
    generate
        for (t = 0; t < TILES; t = t + 1) begin : tile
            localparam integer WEST = (t + TILES - 1) % TILES;
            localparam integer EAST = (t + 1) % TILES;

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

            ventspils_age #(
                .SKID_DEPTH (SKID_DEPTH)
            ) engine (
                .ring_cw_rx_valid   (cw_valid[WEST]),
                .ring_cw_rx_header  (cw_header[WEST]),
                .ring_cw_rx_data    (cw_data[WEST]),
                .ring_cw_rx_credit  (cw_credit[WEST]),
                .ring_ccw_tx_valid  (ccw_valid[t]),
                .ring_ccw_tx_header (ccw_header[t]),
                .ring_ccw_tx_data   (ccw_data[t]),
                .ring_ccw_tx_credit (ccw_credit[t]),
                .ring_ccw_rx_valid  (ccw_valid[EAST]),
                .ring_ccw_rx_header (ccw_header[EAST]),
                .ring_ccw_rx_data   (ccw_data[EAST]),
                .ring_ccw_rx_credit (ccw_credit[EAST]),
                .ring_cw_tx_valid   (cw_valid[t]),
                .ring_cw_tx_header  (cw_header[t]),
                .ring_cw_tx_data    (cw_data[t]),
                .ring_cw_tx_credit  (cw_credit[t]),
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
                .scan_enable        (1'b0),
                .test_mode          (1'b0),
                .scan_in            (16'h0),
                .scan_out           (scan_out),
                .done               (done)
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

            //------------------------------------------------------------------
            // Link checks of this tile's forward outputs
            //------------------------------------------------------------------

            reg [287:0] expect_cw  [0:STREAM-1];
            reg [287:0] expect_ccw [0:STREAM-1];
            integer     cw_sent    = 0;
            integer     ccw_sent   = 0;
            integer     link_errors = 0;

            always @(posedge core_clk) begin
                if (cw_valid[t]) begin
                    if (cw_sent >= STREAM || {cw_header[t], cw_data[t]} !== expect_cw[cw_sent]) begin
                        link_errors = link_errors + 1;
                        if (link_errors <= 4)
                            fail($sformatf("tile %0d CW flit %0d header %h wrong or unexpected", t, cw_sent,
                                           cw_header[t]));
                    end
                    cw_sent = cw_sent + 1;
                end
                if (ccw_valid[t]) begin
                    if (ccw_sent >= STREAM || {ccw_header[t], ccw_data[t]} !== expect_ccw[ccw_sent]) begin
                        link_errors = link_errors + 1;
                        if (link_errors <= 4)
                            fail($sformatf("tile %0d CCW flit %0d header %h wrong or unexpected", t, ccw_sent,
                                           ccw_header[t]));
                    end
                    ccw_sent = ccw_sent + 1;
                end
            end

            // the first completion after the common go is the START
            always @(posedge done)
                if (go && done_at[t] == 0)
                    done_at[t] = cycle;

            //------------------------------------------------------------------
            // Host sequence of this tile
            //------------------------------------------------------------------

            initial begin
                string     folder;
                reg [31:0] params;
                reg [31:0] status;
                integer    step;
                integer    polls;
                integer    waited;
                folder = $sformatf("tests/cases/ring8_t%02d", t);
                host.name   = $sformatf("tile %0d ahb", t);
                source.name = $sformatf("tile %0d tile_in", t);
                sink.name   = $sformatf("tile %0d tile_out", t);
                source.load($sformatf("%s/shard_%02d.hex", folder, t), SHARD);
                sink.load({folder, "/drain.hex"}, TILES * SHARD);
                $readmemh({folder, "/tx_cw.hex"}, expect_cw);
                $readmemh({folder, "/tx_ccw.hex"}, expect_ccw);

                wait (hresetn === 1'b1);
                host.read(PARAMS_ADDRESS, params, 1'b0, "PARAMS");
                if (params[3:0] != SKID_DEPTH)
                    fail($sformatf("tile %0d PARAMS %h, built with SKID_DEPTH %0d", t, params, SKID_DEPTH));
                wait (core_rst_n === 1'b1);
                source.enabled = 1'b1;
                sink.enabled   = 1'b1;
                host.write(RING_ADDRESS, TILES, 1'b0, "RING_SIZE");
                host.write(TILE_ADDRESS, t, 1'b0, "TILE_INDEX");
                host.write(SHARD_ADDRESS, SHARD, 1'b0, "SHARD_FLITS");
                host.write(BASE_ADDRESS, 0, 1'b0, "BASE");

                // bring-up poll, then LOAD, START and DRAIN
                for (step = 0; step < 4; step = step + 1) begin
                    if (step > 0) begin
                        if (step == 1) begin
                            source.arm(SHARD);
                            source.open = 1'b1;
                        end else if (step == 2) begin
                            wait (go === 1'b1);
                            while ($signed(cycle) < go_cycle + start_delay[t])
                                @(posedge core_clk);
                        end else begin
                            sink.arm(TILES * SHARD);
                            sink.open = 1'b1;
                        end
                        host.write(COMMAND_ADDRESS, step, 1'b0, "COMMAND");
                        if (step == 2)
                            start_end[t] = cycle;
                        waited = 0;
                        while (!done && waited < 20000) begin
                            @(posedge hclk);
                            waited = waited + 1;
                        end
                        if (!done)
                            fail($sformatf("tile %0d command %0d: done never rose", t, step));
                    end
                    polls = 0;
                    do begin
                        host.read(STATUS_ADDRESS, status, 1'b0, "STATUS");
                        polls = polls + 1;
                    end while ((!status[5] || status[0]) && polls < 2000);
                    if (status[4:2] != 3'd0 || !status[5])
                        fail($sformatf("tile %0d command %0d: STATUS %h", t, step, status));
                    if (step == 1) begin
                        source.open = 1'b0;
                        loaded = loaded + 1;
                    end
                end

                if (cw_sent != STREAM || ccw_sent != STREAM)
                    fail($sformatf("tile %0d forwarded %0d CW and %0d CCW flits, expected %0d", t, cw_sent,
                                   ccw_sent, STREAM));
                sink.open = 1'b0;
                if (sink.index != TILES * SHARD || !sink.last_seen)
                    fail($sformatf("tile %0d drained %0d flits", t, sink.index));
                tile_errors[t] = host.errors + source.errors + sink.errors;
                finished = finished + 1;
            end
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Run
    //--------------------------------------------------------------------------

    initial begin
        integer i;
        integer first_start;
        integer last_done;
        integer worst;
        integer total;

        void'($value$plusargs("seed=%d", seed));
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.8888;
        random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) | 1;
        for (i = 0; i < TILES; i = i + 1) begin
            start_delay[i] = next_random() % 9;
            tile_errors[i] = 0;
            done_at[i]     = 0;
        end
        $display("ring of %0d, SKID_DEPTH %0d, seed %0d, start skews %0d %0d %0d %0d %0d %0d %0d %0d", TILES,
                 SKID_DEPTH, seed, start_delay[0], start_delay[1], start_delay[2], start_delay[3],
                 start_delay[4], start_delay[5], start_delay[6], start_delay[7]);

        fork
            begin
                #200000;
                fail("watchdog");
                $display("BENCH FAIL watchdog");
                $finish;
            end
        join_none

        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;

        wait (loaded == TILES);
        @(posedge core_clk);
        go_cycle = cycle + 4;
        go       = 1'b1;
        wait (finished == TILES);

        first_start = start_end[0];
        last_done   = done_at[0];
        worst       = 0;
        for (i = 0; i < TILES; i = i + 1) begin
            if (start_end[i] < first_start)
                first_start = start_end[i];
            if (done_at[i] > last_done)
                last_done = done_at[i];
            if (done_at[i] - start_end[i] > worst)
                worst = done_at[i] - start_end[i];
        end
        $display("FIGURE ring_gather_cycles %0d", worst);
        $display("ring gather from first START to last done: %0d core cycles", last_done - first_start);
        if (worst > GATHER_LIMIT || last_done - first_start > GATHER_LIMIT)
            fail($sformatf("gather took %0d cycles in one tile and %0d over the ring, limit %0d", worst,
                           last_done - first_start, GATHER_LIMIT));

        total = errors;
        for (i = 0; i < TILES; i = i + 1)
            total = total + tile_errors[i];
        repeat (10) @(posedge core_clk);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failed checks", total);
        $finish;
    end

endmodule
