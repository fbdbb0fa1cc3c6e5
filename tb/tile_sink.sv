//------------------------------------------------------------------------------
// tile_sink.sv  Tile stream sink checking the drain
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module tile_sink (
    input  wire         clock,
    input  wire         valid,
    input  wire [255:0] data,
    input  wire         last,
    output reg          ready
);

    localparam CAPACITY = 2048;

    string       name          = "tile_out";
    integer      errors        = 0;
    reg  [255:0] expected [0:CAPACITY-1];

    // Controls set by the bench
    integer      count         = 0;
    integer      index         = 0;
    reg          open          = 1'b0;
    reg          enabled       = 1'b0;
    integer      percent       = 100;
    reg          random_mode   = 1'b0;
    reg  [31:0]  random_state  = 32'h51c0_77e1;

    integer      mismatches    = 0;
    reg          last_seen     = 1'b0;

    initial ready = 1'b0;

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

    task automatic load(input string path, input integer lines);
        integer i;
        for (i = 0; i < CAPACITY; i = i + 1)
            expected[i] = {256{1'b1}};
        $readmemh(path, expected);
        for (i = 0; i < lines; i = i + 1)
            if (expected[i] === {256{1'b1}}) begin
                fail($sformatf("%s has fewer than %0d lines", path, lines));
                break;
            end
        if (lines < CAPACITY && expected[lines] !== {256{1'b1}})
            fail($sformatf("%s has more than %0d lines", path, lines));
    endtask

    task automatic arm(input integer flit_count);
        count      = flit_count;
        index      = 0;
        mismatches = 0;
        last_seen  = 1'b0;
    endtask

    //--------------------------------------------------------------------------
    // Handshake
    //--------------------------------------------------------------------------

    always @(posedge clock) begin
        if (valid && ready && !random_mode) begin
            if (!open)
                fail("flit delivered outside a DRAIN");
            else if (index >= count)
                fail($sformatf("more than the %0d flits of the tensor delivered", count));
            else begin
                if (data !== expected[index]) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= 8)
                        fail($sformatf("drain flit %0d is %h, expected %h", index, data, expected[index]));
                end
                if (last !== (index == count - 1))
                    fail($sformatf("drain flit %0d of %0d has last %b", index, count, last));
                if (last)
                    last_seen = 1'b1;
            end
            index = index + 1;
        end
    end

    always @(negedge clock) begin
        if (random_mode)
            ready = next_random() % 2;
        else
            ready = enabled && (next_random() % 100) < percent;
    end

endmodule
