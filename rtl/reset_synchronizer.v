//------------------------------------------------------------------------------
// reset_synchronizer.v  Core reset release synchronizer
//------------------------------------------------------------------------------

module reset_synchronizer (
    input  wire clock,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    reg first_stage;
    reg second_stage;

    // Both stages simply shift the pin, because no ASAP7 scan flop has an
    // asynchronous clear. Assertion and release both take two edges.
    always @(posedge clock) begin
        first_stage  <= reset_n_in;
        second_stage <= first_stage;
    end

    // Pin takes over in test mode
    assign reset_out = test_mode ? ~reset_n_in : ~second_stage;

endmodule
