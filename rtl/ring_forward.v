//------------------------------------------------------------------------------
// ring_forward.v  Ring forward buffer, credits and transmit register
//------------------------------------------------------------------------------

module ring_forward #(
    parameter FORWARD_DEPTH = 8,
    parameter DIRECTION     = 0
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         test_enable,

    input  wire         return_valid,
    input  wire [11:0]  return_tag,
    input  wire [255:0] return_data,

    output reg          tx_valid,
    output wire [31:0]  tx_header,
    output reg  [255:0] tx_data,
    input  wire         tx_credit,

    input  wire         drain_mode,
    input  wire         drain_ready,

    output reg          sent,
    output wire         drain_load,
    output wire [255:0] drain_data,
    output wire         drain_last
);

    localparam [2:0] LAST_ENTRY = FORWARD_DEPTH[2:0] - 3'd1;

    //--------------------------------------------------------------------------
    // Buffer state
    //--------------------------------------------------------------------------

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;
    reg [3:0] credit_count;

    wire [FORWARD_DEPTH*268-1:0] buffer_store;

    wire buffer_empty = count == 4'd0;

    //--------------------------------------------------------------------------
    // Head flit and send decision
    //--------------------------------------------------------------------------

    // An empty buffer is bypassed, so a flit on the return bus can reach the
    // transmit register in the cycle after the bank output register.
    reg [267:0] buffered_head;
    integer     index;

    always @(*) begin
        buffered_head = 268'd0;
        for (index = 0; index < FORWARD_DEPTH; index = index + 1)
            buffered_head = buffered_head | (buffer_store[index*268 +: 268] & {268{read_pointer == index[2:0]}});
    end

    wire [267:0] head       = buffer_empty ? {return_tag, return_data} : buffered_head;
    wire         head_valid = return_valid || !buffer_empty;

    wire transmit = head_valid && !drain_mode && credit_count != 4'd0;
    wire take     = transmit || drain_load;
    wire push     = return_valid && !(buffer_empty && take);
    wire pop      = take && !buffer_empty;

    assign drain_load = head_valid && drain_mode && drain_ready;
    assign drain_data = head[255:0];
    assign drain_last = head[267];

    //--------------------------------------------------------------------------
    // Pointers and counters
    //--------------------------------------------------------------------------

    always @(posedge clock) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            if (push) begin
                if (write_pointer == LAST_ENTRY)
                    write_pointer <= 3'd0;
                else
                    write_pointer <= write_pointer + 3'd1;
            end

            if (pop) begin
                if (read_pointer == LAST_ENTRY)
                    read_pointer <= 3'd0;
                else
                    read_pointer <= read_pointer + 3'd1;
            end

            if (push && !pop)
                count <= count + 4'd1;
            else if (pop && !push)
                count <= count - 4'd1;
        end
    end

    // Credit pin sampled directly
    always @(posedge clock) begin
        if (reset)
            credit_count <= 4'd0;
        else if (tx_credit && !transmit)
            credit_count <= credit_count + 4'd1;
        else if (transmit && !tx_credit)
            credit_count <= credit_count - 4'd1;
    end

    //--------------------------------------------------------------------------
    // Buffer entries
    //--------------------------------------------------------------------------

    genvar entry;
    generate
        for (entry = 0; entry < FORWARD_DEPTH; entry = entry + 1) begin : forward
            localparam [2:0] NUMBER = entry;

            wire        entry_clock;
            reg [267:0] value;

            clock_gate u_gate (
                .clock       (clock),
                .enable      (push && write_pointer == NUMBER),
                .test_enable (test_enable),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                value <= {return_tag, return_data};
            end

            assign buffer_store[entry*268 +: 268] = value;
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Transmit register
    //--------------------------------------------------------------------------

    wire       transmit_clock;
    reg [10:0] header_fields;

    clock_gate u_transmit_gate (
        .clock       (clock),
        .enable      (transmit),
        .test_enable (test_enable),
        .gated_clock (transmit_clock)
    );

    always @(posedge transmit_clock) begin
        tx_data       <= head[255:0];
        header_fields <= head[266:256];
    end

    assign tx_header = {20'd0, DIRECTION[0], header_fields};

    always @(posedge clock) begin
        if (reset) begin
            tx_valid <= 1'b0;
            sent     <= 1'b0;
        end else begin
            tx_valid <= transmit;
            sent     <= take;
        end
    end

endmodule
