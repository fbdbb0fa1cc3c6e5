//------------------------------------------------------------------------------
// tile_source.sv  Tile stream driver for the shard load
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module tile_source (
    input  wire         clock,
    output reg          valid,
    output reg  [255:0] data,
    input  wire         ready
);

    localparam CAPACITY = 256;

    string       name          = "tile_in";
    integer      errors        = 0;
    reg  [255:0] flits [0:CAPACITY-1];

    // Controls set by the bench
    integer      count         = 0;
    integer      index         = 0;
    reg          open          = 1'b0;
    reg          enabled       = 1'b0;
    reg          hold          = 1'b0;
    integer      percent       = 100;
    reg          random_mode   = 1'b0;
    reg  [31:0]  random_state  = 32'h7e11_a0b1;

    reg          fresh         = 1'b0;
    reg          next_valid    = 1'b0;
    reg  [255:0] next_data     = 256'h0;

    initial begin
        valid = 1'b0;
        data  = 256'h0;
    end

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

    function automatic [255:0] random_wide();
        return {next_random(), next_random(), next_random(), next_random(),
                next_random(), next_random(), next_random(), next_random()};
    endfunction

    task automatic load(input string path, input integer lines);
        integer i;
        for (i = 0; i < CAPACITY; i = i + 1)
            flits[i] = {256{1'b1}};
        $readmemh(path, flits);
        for (i = 0; i < lines; i = i + 1)
            if (flits[i] === {256{1'b1}}) begin
                fail($sformatf("%s has fewer than %0d lines", path, lines));
                break;
            end
        if (lines < CAPACITY && flits[lines] !== {256{1'b1}})
            fail($sformatf("%s has more than %0d lines", path, lines));
    endtask

    // Arming replaces the filler on offer; no transfer can happen meanwhile
    // because tile_in_ready stays low outside a LOAD.
    task automatic arm(input integer flit_count);
        count = flit_count;
        index = 0;
        fresh = 1'b1;
    endtask

    //--------------------------------------------------------------------------
    // Handshake
    //--------------------------------------------------------------------------

    // Past the shard the driver keeps offering filler, so a block that takes
    // one flit too many is caught.
    always @(posedge clock) begin
        bit taken;
        taken = valid && ready && !random_mode && enabled;
        if (taken) begin
            if (!open)
                fail($sformatf("flit taken outside a LOAD (after %0d of %0d)", index, count));
            else if (index >= count)
                fail($sformatf("more than the %0d flits of the shard taken", count));
            index = index + 1;
        end

        if (valid && !taken && !random_mode && !fresh) begin
            next_valid = valid;
            next_data  = data;
        end else if (index < count) begin
            next_valid = !hold && (next_random() % 100) < percent;
            next_data  = flits[index];
        end else begin
            next_valid = 1'b1;
            next_data  = random_wide();
        end
        fresh = 1'b0;
    end

    always @(negedge clock) begin
        if (random_mode) begin
            valid = next_random() % 2;
            data  = random_wide();
        end else begin
            valid = enabled && next_valid;
            data  = next_data;
        end
    end

endmodule
