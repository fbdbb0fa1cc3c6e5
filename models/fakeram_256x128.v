//------------------------------------------------------------------------------
// fakeram_256x128.v  Simulation model of the 256x128 SRAM macro
//------------------------------------------------------------------------------

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] memory [0:255];

    // Write replaces the word, and a read in the same cycle returns the
    // old one. The output holds while the macro is not enabled.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
