//------------------------------------------------------------------------------
// ring_receiver.sv  Downstream ring neighbour checking forwarded flits
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_receiver (
    input  wire         clock,
    input  wire         reset_n,
    input  wire [31:0]  cycle,
    input  wire         valid,
    input  wire [31:0]  header,
    input  wire [255:0] data,
    output reg          credit
);

    localparam CAPACITY = 1024;
    localparam QUEUE    = 64;

    string       name          = "receiver";
    integer      errors        = 0;
    reg  [287:0] expected [0:CAPACITY-1];
    integer      receive_cycle [0:CAPACITY-1];

    // Controls set by the bench
    integer      count         = 0;
    integer      index         = 0;
    integer      depth         = 6;
    integer      start_cycle   = 0;
    integer      extra_delay   = 0;
    integer      reset_skew    = 0;
    reg          hold          = 1'b0;
    integer      release_at [0:15];
    integer      releases      = 0;
    reg          random_mode   = 1'b0;
    reg  [31:0]  random_state  = 32'h5eed_0bad;

    // Link state
    integer      age           = 0;
    integer      received      = 0;
    integer      pulses_last   = 0;
    integer      pulses_before = 0;
    integer      due [0:QUEUE-1];
    integer      head          = 0;
    integer      tail          = 0;
    integer      last_due      = 0;
    reg          next_credit   = 1'b0;

    initial credit = 1'b0;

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
    // Vectors
    //--------------------------------------------------------------------------

    task automatic load(input string path, input integer lines);
        integer i;
        for (i = 0; i < CAPACITY; i = i + 1)
            expected[i] = {288{1'b1}};
        $readmemh(path, expected);
        for (i = 0; i < lines; i = i + 1)
            if (expected[i] === {288{1'b1}}) begin
                fail($sformatf("%s has fewer than %0d lines", path, lines));
                break;
            end
        if (lines < CAPACITY && expected[lines] !== {288{1'b1}})
            fail($sformatf("%s has more than %0d lines", path, lines));
    endtask

    task automatic arm(input integer flit_count, input integer first_cycle);
        count       = flit_count;
        index       = 0;
        start_cycle = first_cycle;
        releases    = 0;
    endtask

    //--------------------------------------------------------------------------
    // Flit check and credit return
    //--------------------------------------------------------------------------

    always @(posedge clock) begin
        bit     in_reset;
        integer out_age;
        integer when;

        if (!reset_n)
            age = 0;
        else if (age < 1000000)
            age = age + 1;
        in_reset = !reset_n || age < 2 + reset_skew || random_mode;
        out_age  = age - 2 - reset_skew;

        if (in_reset) begin
            received      = 0;
            pulses_last   = 0;
            pulses_before = 0;
            head          = 0;
            tail          = 0;
            last_due      = 0;
            next_credit   = 1'b0;
        end else begin

            // flit in the cycle just ended
            if (valid) begin
                received = received + 1;
                if (received > pulses_before)
                    fail($sformatf("flit %0d sent without a credit (%0d credits given two cycles before)",
                                   index, pulses_before));
                if (index >= count) begin
                    fail($sformatf("unexpected flit (header %h) after %0d of %0d", header, index, count));
                end else begin
                    if (header !== expected[index][287:256])
                        fail($sformatf("flit %0d header %h, expected %h", index, header, expected[index][287:256]));
                    if (data !== expected[index][255:0])
                        fail($sformatf("flit %0d data %h, expected %h", index, data, expected[index][255:0]));
                    receive_cycle[index] = cycle;
                    index = index + 1;
                end
                when = cycle + 2;
                if (extra_delay > 0)
                    when = when + next_random() % (extra_delay + 1);
                if (when < start_cycle + 2)
                    when = start_cycle + 2;
                if (when <= last_due)
                    when = last_due + 1;
                last_due = when;
                due[tail % QUEUE] = when;
                tail = tail + 1;
            end
            pulses_before = pulses_last;
            pulses_last   = pulses_last + credit;

            // credit pulse for the next cycle, or while held only in the
            // cycles that the bench names
            next_credit = 1'b0;
            if (out_age >= 15 && out_age < 15 + depth)
                next_credit = 1'b1;
            else if (hold) begin
                if (releases > 0 && release_at[0] == cycle + 1 && head != tail) begin
                    next_credit = 1'b1;
                    head        = head + 1;
                    for (int i = 0; i < 15; i = i + 1)
                        release_at[i] = release_at[i + 1];
                    releases    = releases - 1;
                end
            end else if (head != tail && due[head % QUEUE] <= cycle + 1) begin
                next_credit = 1'b1;
                head = head + 1;
            end
        end
    end

    // Pins change at the falling edge
    always @(negedge clock) begin
        if (random_mode)
            credit = next_random() % 2;
        else
            credit = next_credit;
    end

endmodule
