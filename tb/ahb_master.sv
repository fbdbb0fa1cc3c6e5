//------------------------------------------------------------------------------
// ahb_master.sv  AHB-Lite master with response checks
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module ahb_master (
    input  wire        hclk,
    output reg         ahb_sel,
    output reg  [7:0]  ahb_addr,
    output reg  [1:0]  ahb_trans,
    output reg         ahb_write,
    output reg  [2:0]  ahb_size,
    output reg  [31:0] ahb_wdata,
    output wire        ahb_ready,
    input  wire        ahb_readyout,
    input  wire [31:0] ahb_rdata,
    input  wire        ahb_resp
);

    string       name          = "ahb";
    integer      errors        = 0;
    reg          random_mode   = 1'b0;
    reg          select_value  = 1'b1;
    reg          start_now     = 1'b0;
    reg          ready_forced  = 1'b0;
    reg          ready_value   = 1'b1;
    reg          random_ready  = 1'b1;
    reg  [31:0]  random_state  = 32'h1234_5678;

    // Bus ready
    // With one slave on the bus, HREADY is the slave's own HREADYOUT.
    assign ahb_ready = random_mode  ? random_ready :
                       ready_forced ? ready_value  : ahb_readyout;

    initial begin
        ahb_sel   = 1'b0;
        ahb_addr  = 8'h00;
        ahb_trans = 2'b00;
        ahb_write = 1'b0;
        ahb_size  = 3'b010;
        ahb_wdata = 32'h0;
    end

    //--------------------------------------------------------------------------
    // Failure report
    //--------------------------------------------------------------------------

    task automatic fail(input string message);
        errors = errors + 1;
        $display("BENCH FAIL %0t %s: %s", $time, name, message);
    endtask

    function automatic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    //--------------------------------------------------------------------------
    // Random inputs
    //--------------------------------------------------------------------------

    always @(negedge hclk) begin
        if (random_mode) begin
            reg [31:0] value;
            value        = next_random();
            ahb_sel      = value[0];
            ahb_trans    = value[2:1];
            ahb_write    = value[3];
            ahb_size     = (value[6:4] < 3'd5) ? 3'b010 : value[9:7];
            ahb_addr     = (value[10]) ? {value[15:13], value[12:11], 2'b00} : value[18:11];
            random_ready = (value[21:19] != 3'd0);
            ahb_wdata    = next_random();
        end
    end

    task automatic stop_random();
        @(negedge hclk);
        random_mode = 1'b0;
        ahb_sel     = 1'b0;
        ahb_trans   = 2'b00;
        ahb_write   = 1'b0;
        ahb_size    = 3'b010;
    endtask

    //--------------------------------------------------------------------------
    // One transfer
    //--------------------------------------------------------------------------

    // Every transfer is carried out by the one server loop below, so the
    // callers stay small after the simulator inlines them.
    reg          request       = 1'b0;
    reg          request_write = 1'b0;
    reg  [7:0]   request_addr  = 8'h0;
    reg  [2:0]   request_size  = 3'b010;
    reg  [1:0]   request_trans = 2'b10;
    reg  [31:0]  request_wdata = 32'h0;
    reg  [31:0]  reply_rdata   = 32'h0;
    reg          reply_error   = 1'b0;
    integer      reply_waits   = 0;
    string       request_what  = "";

    task automatic transfer(input  bit         write,
                            input  [7:0]       address,
                            input  [2:0]       size,
                            input  [1:0]       trans,
                            input  [31:0]      wdata,
                            output [31:0]      rdata,
                            output bit         error,
                            output integer     waits,
                            input  string      what);
        request_write = write;
        request_addr  = address;
        request_size  = size;
        request_trans = trans;
        request_wdata = wdata;
        request_what  = what;
        request       = 1'b1;
        wait (request == 1'b0);
        rdata = reply_rdata;
        error = reply_error;
        waits = reply_waits;
    endtask

    // Inputs change at the falling edge, so the slave samples them half a
    // cycle later without a race against its own clock gates.
    initial forever begin
        integer stalls;
        integer waits;
        bit     error;

        wait (request == 1'b1);

        // address phase, at once when the caller is already at a falling edge
        if (start_now)
            start_now = 1'b0;
        else
            @(negedge hclk);
        ahb_sel   = select_value;
        ahb_addr  = request_addr;
        ahb_trans = request_trans;
        ahb_write = request_write;
        ahb_size  = request_size;
        stalls    = 0;
        @(posedge hclk);
        while (!ahb_ready) begin
            stalls = stalls + 1;
            if (stalls == 1 && !ready_forced)
                fail($sformatf("%s: HREADYOUT low with no transfer in flight", request_what));
            if (stalls > 64) begin
                fail($sformatf("%s: address phase never accepted", request_what));
                break;
            end
            @(posedge hclk);
        end

        // data phase
        @(negedge hclk);
        ahb_sel   = 1'b0;
        ahb_trans = 2'b00;
        ahb_wdata = request_wdata;
        waits     = 0;
        error     = 1'b0;
        @(posedge hclk);
        while (!ahb_readyout) begin
            if (ahb_resp) begin
                error = 1'b1;
                @(posedge hclk);
                if (!(ahb_readyout && ahb_resp))
                    fail($sformatf("%s: ERROR response not completed in its second cycle (readyout %b resp %b)",
                                   request_what, ahb_readyout, ahb_resp));
                break;
            end
            waits = waits + 1;
            if (waits > 64) begin
                fail($sformatf("%s: data phase never completed", request_what));
                break;
            end
            @(posedge hclk);
        end
        reply_rdata = 32'h0;
        if (!error) begin
            if (ahb_resp)
                fail($sformatf("%s: one-cycle ERROR response (readyout and resp high together)", request_what));
            reply_rdata = ahb_rdata;
        end
        reply_error = error;
        reply_waits = waits;
        request     = 1'b0;
    end

    //--------------------------------------------------------------------------
    // Checked accesses
    //--------------------------------------------------------------------------

    function automatic string response_name(input bit error);
        if (error)
            return "ERROR";
        return "OKAY";
    endfunction

    task automatic write(input [7:0] address, input [31:0] data, input bit expect_error, input string what);
        reg [31:0] unused;
        bit        error;
        integer    waits;
        transfer(1'b1, address, 3'b010, 2'b10, data, unused, error, waits, what);
        if (error != expect_error)
            fail($sformatf("%s: write of %h to %h got %s, expected %s", what, data, address,
                           response_name(error), response_name(expect_error)));
    endtask

    task automatic read(input [7:0] address, output [31:0] data, input bit expect_error, input string what);
        bit     error;
        integer waits;
        transfer(1'b0, address, 3'b010, 2'b10, 32'h0, data, error, waits, what);
        if (error != expect_error)
            fail($sformatf("%s: read of %h got %s, expected %s", what, address,
                           response_name(error), response_name(expect_error)));
        if (!error && waits != 0)
            fail($sformatf("%s: read of %h took %0d wait states, reads are zero-wait", what, address, waits));
    endtask

    task automatic read_expect(input [7:0] address, input [31:0] expected, input [31:0] mask, input string what);
        reg [31:0] data;
        read(address, data, 1'b0, what);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
    endtask

endmodule
