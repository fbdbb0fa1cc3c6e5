//------------------------------------------------------------------------------
// synchronizer.v  Two-flop synchronizer per bit
//------------------------------------------------------------------------------

module synchronizer #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire             reset,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clock) begin
        if (reset) begin
            first_stage <= {WIDTH{1'b0}};
            data_out    <= {WIDTH{1'b0}};
        end else begin
            first_stage <= data_in;
            data_out    <= first_stage;
        end
    end

endmodule
