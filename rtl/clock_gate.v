//------------------------------------------------------------------------------
// clock_gate.v  Integrated clock gate wrapper
//------------------------------------------------------------------------------

module clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clock)
    );

endmodule
