//------------------------------------------------------------------------------
// ring_sender.sv  Upstream ring neighbour sending with credits
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_sender (
    input  wire         clock,
    input  wire         reset_n,
    input  wire [31:0]  cycle,
    output reg          valid,
    output reg  [31:0]  header,
    output reg  [255:0] data,
    input  wire         credit
);

    localparam CAPACITY = 1024;

    string       name          = "sender";
    integer      errors        = 0;
    reg  [287:0] flits [0:CAPACITY-1];
    integer      sent_cycle [0:CAPACITY-1];
    integer      not_before [0:CAPACITY-1];
    integer      credit_cycle [0:CAPACITY-1];
    integer      credit_log    = 0;

    // Controls set by the bench
    integer      count         = 0;
    integer      index         = 0;
    integer      start_cycle   = 32'h7fff_ffff;
    integer      gap           = 0;
    integer      percent       = 100;
    integer      corrupt       = -1;
    reg  [31:0]  corrupt_mask  = 32'h0000_0001;
    reg          upper_junk    = 1'b0;
    integer      reset_skew    = 0;
    integer      credit_limit  = 15;
    reg          random_mode   = 1'b0;
    reg  [31:0]  random_state  = 32'h0bad_5eed;

    // Link state
    integer      credits       = 0;
    integer      age           = 0;
    integer      idle_left     = 0;
    reg          next_valid    = 1'b0;
    reg  [31:0]  next_header   = 32'h0;
    reg  [255:0] next_data     = 256'h0;

    initial begin
        valid  = 1'b0;
        header = 32'h0;
        data   = 256'h0;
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

    //--------------------------------------------------------------------------
    // Vectors
    //--------------------------------------------------------------------------

    task automatic load(input string path, input integer lines);
        integer i;
        for (i = 0; i < CAPACITY; i = i + 1)
            flits[i] = {288{1'b1}};
        $readmemh(path, flits);
        for (i = 0; i < lines; i = i + 1)
            if (flits[i] === {288{1'b1}}) begin
                fail($sformatf("%s has fewer than %0d lines", path, lines));
                break;
            end
        if (lines < CAPACITY && flits[lines] !== {288{1'b1}})
            fail($sformatf("%s has more than %0d lines", path, lines));
    endtask

    task automatic arm(input integer flit_count, input integer first_cycle);
        integer i;
        count       = flit_count;
        index       = 0;
        start_cycle = first_cycle;
        idle_left   = 0;
        for (i = 0; i < CAPACITY; i = i + 1)
            not_before[i] = 0;
    endtask

    //--------------------------------------------------------------------------
    // Send decision
    //--------------------------------------------------------------------------

    // A flit goes out in cycle c+1 only if the counter was above zero in cycle
    // c. The credit sampled at this edge counts from the next cycle on.
    always @(posedge clock) begin
        bit in_reset;
        bit send;

        if (!reset_n)
            age = 0;
        else if (age < 1000000)
            age = age + 1;
        in_reset = !reset_n || age < 2 + reset_skew || random_mode;

        send = 1'b0;
        if (in_reset) begin
            credits = 0;
        end else begin
            if (index < count && credits > 0 && idle_left == 0 && $signed(cycle) + 1 >= start_cycle &&
                $signed(cycle) + 1 >= not_before[index])
                send = (next_random() % 100) < percent;
            if (idle_left > 0)
                idle_left = idle_left - 1;
            if (credit) begin
                credits      = credits + 1;
                if (credit_log < CAPACITY)
                    credit_cycle[credit_log] = cycle;
                credit_log   = credit_log + 1;
                if (credits > credit_limit)
                    fail($sformatf("holds %0d credits, more than the %0d skid entries", credits, credit_limit));
            end
        end

        next_valid = send;
        if (send) begin
            credits            = credits - 1;
            next_header        = flits[index][287:256];
            next_data          = flits[index][255:0];
            if (index == corrupt)
                next_header    = next_header ^ corrupt_mask;
            if (upper_junk)
                next_header    = next_header | ((next_random() | 32'h1) << 12);
            sent_cycle[index]  = cycle + 1;
            index              = index + 1;
            idle_left          = gap;
        end else if (!random_mode) begin
            next_header        = 32'h0;
            next_data          = 256'h0;
        end
    end

    // Pins change at the falling edge
    always @(negedge clock) begin
        if (random_mode) begin
            valid  = next_random() % 2;
            header = next_random();
            data   = random_wide();
        end else begin
            valid  = next_valid;
            header = next_header;
            data   = next_data;
        end
    end

endmodule
