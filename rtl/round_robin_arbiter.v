//------------------------------------------------------------------------------
// round_robin_arbiter.v  Four-way rotating priority arbiter
//------------------------------------------------------------------------------

module round_robin_arbiter (
    input  wire       clock,
    input  wire       reset,
    input  wire [3:0] request,
    output wire [3:0] grant
);

    //--------------------------------------------------------------------------
    // Pairwise precedence
    //--------------------------------------------------------------------------

    // The order is held as six pairwise flags instead of a pointer, so a grant
    // is only two gates from its request. The flags always encode a rotation
    // of 0, 1, 2, 3, whose head is the requester after the last one granted.
    reg zero_before_one;
    reg zero_before_two;
    reg zero_before_three;
    reg one_before_two;
    reg one_before_three;
    reg two_before_three;

    //--------------------------------------------------------------------------
    // Grant
    //--------------------------------------------------------------------------

    assign grant[0] = request[0]
                   && !(request[1] && !zero_before_one)
                   && !(request[2] && !zero_before_two)
                   && !(request[3] && !zero_before_three);

    assign grant[1] = request[1]
                   && !(request[0] && zero_before_one)
                   && !(request[2] && !one_before_two)
                   && !(request[3] && !one_before_three);

    assign grant[2] = request[2]
                   && !(request[0] && zero_before_two)
                   && !(request[1] && one_before_two)
                   && !(request[3] && !two_before_three);

    assign grant[3] = request[3]
                   && !(request[0] && zero_before_three)
                   && !(request[1] && one_before_three)
                   && !(request[2] && two_before_three);

    //--------------------------------------------------------------------------
    // Rotation after a grant
    //--------------------------------------------------------------------------

    // After a grant to k, requester j still precedes i (j < i) unless
    // j <= k < i.
    always @(posedge clock) begin
        if (reset) begin
            zero_before_one   <= 1'b1;
            zero_before_two   <= 1'b1;
            zero_before_three <= 1'b1;
            one_before_two    <= 1'b1;
            one_before_three  <= 1'b1;
            two_before_three  <= 1'b1;
        end else if (request != 4'd0) begin
            zero_before_one   <= !grant[0];
            zero_before_two   <= !(grant[0] || grant[1]);
            zero_before_three <= !(grant[0] || grant[1] || grant[2]);
            one_before_two    <= !grant[1];
            one_before_three  <= !(grant[1] || grant[2]);
            two_before_three  <= !grant[2];
        end
    end

endmodule
