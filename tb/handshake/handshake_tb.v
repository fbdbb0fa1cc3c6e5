//------------------------------------------------------------------------------
// handshake_tb.v  Hold rules of the command handshake words under both resets
//------------------------------------------------------------------------------
// The register port and the core side of the handshake (ahb_registers,
// config_crossing and the core reset synchronizer), with random AHB traffic,
// random command completions and random resets of either domain, at clock
// pairs given by +core_ns and +hclk_ns. Each bit of a word changes at one
// instant in RTL simulation, so a word sampled while it changes cannot be seen
// here; the bench checks instead that no word changes while the other domain
// may sample it (specification, section 6.1):
//   - request_command and the configuration outputs of the register port do not
//     change while the request is high, nor within three core_clk cycles after
//     it falls;
//   - completion_code does not change from the core edge at which acknowledge is
//     high until the request falls, and acknowledge does not fall while the
//     request is high.
// The run prints "N passed, N failed" for its checks and fails on any miss.

`timescale 1ns/1ps

module handshake_tb;

    real core_ns = 0.8888;
    real hclk_ns = 2.5;
    real hclk_phase = 0.31;
    integer seed = 1;
    integer hclk_cycles = 20000;

    reg core_clk = 1'b0;
    reg hclk     = 1'b0;
    reg core_rst_n = 1'b0;
    reg hresetn    = 1'b0;

    initial begin
        if (!$value$plusargs("core_ns=%f", core_ns)) core_ns = 0.8888;
        if (!$value$plusargs("hclk_ns=%f", hclk_ns)) hclk_ns = 2.5;
        if (!$value$plusargs("phase_ns=%f", hclk_phase)) hclk_phase = 0.31;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", hclk_cycles)) hclk_cycles = 20000;
    end

    initial begin
        #0.001;
        forever #(core_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #(hclk_phase + 0.001);
        forever #(hclk_ns / 2.0) hclk = ~hclk;
    end

    //--------------------------------------------------------------------------
    // Design: register port and the core side of the handshake
    //--------------------------------------------------------------------------

    reg        ahb_sel   = 1'b0;
    reg [7:0]  ahb_addr  = 8'd0;
    reg [1:0]  ahb_trans = 2'd0;
    reg        ahb_write = 1'b0;
    reg [2:0]  ahb_size  = 3'b010;
    reg [31:0] ahb_wdata = 32'd0;
    wire       ahb_readyout;
    wire [31:0] ahb_rdata;
    wire       ahb_resp;
    wire       done;

    wire       request;
    wire [1:0] request_command;
    wire [3:0] request_ring_size;
    wire [2:0] request_tile_index;
    wire [8:0] request_shard_flits;
    wire [9:0] request_base;
    wire       acknowledge;
    wire [2:0] completion_code;
    wire       core_idle;
    wire       core_reset;

    wire       command_load;
    wire       command_start;
    wire       command_drain;
    wire [3:0] ring_size;
    wire [2:0] tile_index;
    wire [8:0] shard_flits;
    wire [9:0] base;

    reg        load_complete    = 1'b0;
    reg        run_complete     = 1'b0;
    reg        drain_complete   = 1'b0;
    reg        run_header_error = 1'b0;

    ahb_registers u_registers (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .ahb_sel         (ahb_sel),
        .ahb_addr        (ahb_addr),
        .ahb_trans       (ahb_trans),
        .ahb_write       (ahb_write),
        .ahb_size        (ahb_size),
        .ahb_wdata       (ahb_wdata),
        .ahb_ready       (ahb_readyout),
        .ahb_readyout    (ahb_readyout),
        .ahb_rdata       (ahb_rdata),
        .ahb_resp        (ahb_resp),
        .done            (done),
        .request         (request),
        .request_command (request_command),
        .ring_size       (request_ring_size),
        .tile_index      (request_tile_index),
        .shard_flits     (request_shard_flits),
        .base            (request_base),
        .acknowledge     (acknowledge),
        .completion_code (completion_code),
        .core_idle       (core_idle)
    );

    reset_synchronizer u_reset_synchronizer (
        .clock      (core_clk),
        .reset_n_in (core_rst_n),
        .test_mode  (1'b0),
        .reset_out  (core_reset)
    );

    config_crossing u_crossing (
        .clock               (core_clk),
        .reset               (core_reset),
        .request             (request),
        .request_command     (request_command),
        .request_ring_size   (request_ring_size),
        .request_tile_index  (request_tile_index),
        .request_shard_flits (request_shard_flits),
        .request_base        (request_base),
        .acknowledge         (acknowledge),
        .completion_code     (completion_code),
        .core_idle           (core_idle),
        .command_load        (command_load),
        .command_start       (command_start),
        .command_drain       (command_drain),
        .ring_size           (ring_size),
        .tile_index          (tile_index),
        .shard_flits         (shard_flits),
        .base                (base),
        .load_complete       (load_complete),
        .run_complete        (run_complete),
        .drain_complete      (drain_complete),
        .run_header_error    (run_header_error)
    );

    //--------------------------------------------------------------------------
    // Random numbers
    //--------------------------------------------------------------------------

    reg [31:0] state_host;
    reg [31:0] state_core;

    function [31:0] step;
        input [31:0] value;
        reg [31:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            step = x;
        end
    endfunction

    initial begin
        #0;
        state_host = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
        state_core = 32'h1b87_3593 ^ (seed * 32'h85eb_ca6b);
        if (state_host == 0) state_host = 1;
        if (state_core == 0) state_core = 1;
    end

    //--------------------------------------------------------------------------
    // Core units: each command completes 1 to 40 cycles after its pulse
    //--------------------------------------------------------------------------

    integer countdown = -1;
    reg [1:0] running = 2'd0;

    always @(posedge core_clk) begin
        load_complete    <= 1'b0;
        run_complete     <= 1'b0;
        drain_complete   <= 1'b0;
        run_header_error <= 1'b0;
        if (core_reset) begin
            countdown = -1;
        end else if (command_load || command_start || command_drain) begin
            state_core = step(state_core);
            countdown  = 1 + state_core % 40;
            running    = command_load ? 2'd1 : command_start ? 2'd2 : 2'd3;
        end else if (countdown > 0) begin
            countdown = countdown - 1;
        end else if (countdown == 0) begin
            countdown = -1;
            state_core = step(state_core);
            load_complete    <= running == 2'd1;
            run_complete     <= running == 2'd2;
            drain_complete   <= running == 2'd3;
            run_header_error <= running == 2'd2 && state_core[7:6] == 2'd0;
        end
    end

    //--------------------------------------------------------------------------
    // Checks
    //--------------------------------------------------------------------------

    integer checks_passed = 0;
    integer checks_failed = 0;
    integer commands      = 0;
    integer core_resets   = 0;
    integer host_resets   = 0;
    integer answers       = 0;

    task fail;
        input [8*120-1:0] message;
        begin
            checks_failed = checks_failed + 1;
            if (checks_failed <= 20)
                $display("FAIL %0t: %0s", $time, message);
        end
    endtask

    // Register port outputs, sampled at hclk edges before the edge updates them
    reg [27:0] words_last;
    reg        request_last = 1'b0;
    real       edge_last    = 0.0;
    real       request_fall = -1.0e9;
    reg        words_known  = 1'b0;

    // A fall is from 1 to 0; the first reset's X to 0 is none
    reg request_was = 1'b0;
    always @(request) begin
        if (request === 1'b0 && request_was === 1'b1)
            request_fall = $realtime;
        request_was = request;
    end

    always @(posedge hclk) begin : word_check
        reg [27:0] words;
        words = {request_command, request_ring_size, request_tile_index, request_shard_flits, request_base};
        if (words_known && words !== words_last) begin
            // the words changed at the previous edge
            if (request_last)
                fail("register port words changed while the request was high");
            else if (edge_last - request_fall < 3.0 * core_ns - 0.0001)
                fail("register port words changed within three core_clk cycles after the request fell");
            else
                checks_passed = checks_passed + 1;
        end
        words_known  = 1'b1;
        words_last   = words;
        request_last = request;
        edge_last    = $realtime;
    end

    // Completion code and acknowledge, sampled at core edges before the edge
    reg       answered      = 1'b0;
    reg       answered_last = 1'b0;
    reg [2:0] code_last;
    reg       acknowledge_last = 1'b0;
    reg       code_known    = 1'b0;

    always @(negedge request)
        answered = 1'b0;

    always @(posedge core_clk) begin
        if (code_known && completion_code !== code_last) begin
            if (answered_last)
                fail("completion_code changed after acknowledge rose and before the request fell");
            else
                checks_passed = checks_passed + 1;
        end
        if (acknowledge_last && !acknowledge && request && answered_last)
            fail("acknowledge fell while the request was high");
        if (acknowledge === 1'b1 && !acknowledge_last)
            answers = answers + 1;
        if (acknowledge === 1'b1 && request)
            answered = 1'b1;
        code_known       = 1'b1;
        code_last        = completion_code;
        answered_last    = answered;
        acknowledge_last = acknowledge === 1'b1;
    end

    //--------------------------------------------------------------------------
    // Host: one AHB transfer at a time, resets at random
    //--------------------------------------------------------------------------

    task transfer;
        input [7:0]  address;
        input        write;
        input [31:0] data;
        integer      waited;
        begin
            @(negedge hclk);
            ahb_sel   = 1'b1;
            ahb_trans = 2'b10;
            ahb_addr  = address;
            ahb_write = write;
            ahb_size  = 3'b010;
            @(negedge hclk);
            ahb_sel   = 1'b0;
            ahb_trans = 2'b00;
            ahb_wdata = data;
            waited    = 0;
            while (!ahb_readyout && waited < 4) begin
                @(negedge hclk);
                waited = waited + 1;
            end
        end
    endtask

    task host_reset;
        input integer length;
        begin
            @(negedge hclk);
            hresetn = 1'b0;
            repeat (length) @(negedge hclk);
            hresetn = 1'b1;
            host_resets = host_resets + 1;
        end
    endtask

    // The reset lasts at least 2 hclk and 5 core_clk cycles
    function integer host_reset_length;
        input integer extra;
        integer cycles;
        begin
            cycles = 2;
            while (cycles * hclk_ns < 5.0 * core_ns)
                cycles = cycles + 1;
            host_reset_length = cycles + extra;
        end
    endfunction

    integer hclk_count = 0;
    always @(posedge hclk)
        hclk_count = hclk_count + 1;

    initial begin : host
        reg [31:0] choice;
        reg [31:0] value;
        repeat (3) @(negedge hclk);
        hresetn = 1'b1;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        while (hclk_count < hclk_cycles) begin
            state_host = step(state_host);
            choice     = state_host;
            state_host = step(state_host);
            value      = state_host;
            case (choice[3:0])
                4'd0, 4'd1:        transfer(8'h04, 1'b1, 2 + value % 7);                       // RING_SIZE
                4'd2:              transfer(8'h08, 1'b1, value % 8);                           // TILE_INDEX
                4'd3:              transfer(8'h0C, 1'b1, value[0] ? 256 : 2 * (1 + value % 127)); // SHARD_FLITS
                4'd4:              transfer(8'h10, 1'b1, value % 1024);                        // BASE
                4'd5, 4'd6, 4'd7,
                4'd8, 4'd9:        begin
                                       transfer(8'h14, 1'b1, 1 + value % 3);                   // COMMAND
                                       if (!ahb_resp)
                                           commands = commands + 1;
                                   end
                4'd10, 4'd11:      transfer(8'h18, 1'b0, 0);                                   // STATUS
                4'd12:             if (value[4:0] < 4)
                                       host_reset(host_reset_length(value[6:5]));
                4'd13:             if (value[4:0] < 4) begin
                                       @(negedge core_clk);
                                       core_rst_n = 1'b0;
                                       repeat (4 + value[6:5]) @(negedge core_clk);
                                       core_rst_n = 1'b1;
                                       core_resets = core_resets + 1;
                                   end
                default:           repeat (value[2:0]) @(negedge hclk);
            endcase
            // a reset of either domain at a random instant inside a handshake
            if (choice[8:4] == 5'd0 && request) begin
                #(value[9:0] * 0.01);
                if (choice[9]) begin
                    core_rst_n = 1'b0;
                    repeat (4 + value[12:11]) @(negedge core_clk);
                    core_rst_n = 1'b1;
                    core_resets = core_resets + 1;
                end else
                    host_reset(host_reset_length(value[12:11]));
            end
        end
        $display("core_clk %0.4f ns, hclk %0.4f ns, seed %0d: %0d commands accepted, %0d answers, %0d core and %0d AHB resets",
                 core_ns, hclk_ns, seed, commands, answers, core_resets, host_resets);
        if (commands < 50 || answers < 50 || core_resets < 10 || host_resets < 10) begin
            $display("FAIL too few commands, answers or resets to judge the hold rules");
            checks_failed = checks_failed + 1;
        end
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed != 0)
            $display("HANDSHAKE FAIL");
        else
            $display("HANDSHAKE PASS");
        $finish;
    end

endmodule
