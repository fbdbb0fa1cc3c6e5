//------------------------------------------------------------------------------
// memory_bank.v  Bank pipeline around two SRAM macros
//------------------------------------------------------------------------------

module memory_bank (
    input  wire         clock,
    input  wire         reset,
    input  wire         test_enable,

    input  wire         command_valid,
    input  wire         command_write,
    input  wire         command_port,
    input  wire [7:0]   command_row,

    input  wire [255:0] write_cw_data,
    input  wire [255:0] write_ccw_data,

    output wire [255:0] return_cw_data,
    output wire [255:0] return_ccw_data
);

    //--------------------------------------------------------------------------
    // Command stage 2
    //--------------------------------------------------------------------------

    reg       stage_valid;
    reg       stage_write;
    reg       stage_port;
    reg [7:0] stage_row;

    always @(posedge clock) begin
        if (reset)
            stage_valid <= 1'b0;
        else
            stage_valid <= command_valid;
    end

    always @(posedge clock) begin
        stage_write <= command_write;
        stage_port  <= command_port;
        stage_row   <= command_row;
    end

    //--------------------------------------------------------------------------
    // Input register
    //--------------------------------------------------------------------------

    reg         sram_enable;
    reg         sram_write;
    reg [7:0]   sram_row;
    reg [255:0] sram_data;
    reg         read_cw;
    reg         read_ccw;

    always @(posedge clock) begin
        if (reset) begin
            sram_enable <= 1'b0;
            read_cw     <= 1'b0;
            read_ccw    <= 1'b0;
        end else begin
            sram_enable <= stage_valid;
            read_cw     <= stage_valid && !stage_write && !stage_port;
            read_ccw    <= stage_valid && !stage_write && stage_port;
        end
    end

    always @(posedge clock) begin
        sram_write <= stage_write;
        sram_row   <= stage_row;
    end

    wire input_clock;

    clock_gate u_input_gate (
        .clock       (clock),
        .enable      (stage_valid && stage_write),
        .test_enable (test_enable),
        .gated_clock (input_clock)
    );

    always @(posedge input_clock) begin
        if (stage_port)
            sram_data <= write_ccw_data;
        else
            sram_data <= write_cw_data;
    end

    //--------------------------------------------------------------------------
    // SRAM macros
    //--------------------------------------------------------------------------

    wire [255:0] read_data;

    sram_256x128 u_sram_low (
        .clock        (clock),
        .chip_enable  (sram_enable),
        .write_enable (sram_write),
        .address      (sram_row),
        .write_data   (sram_data[127:0]),
        .read_data    (read_data[127:0])
    );

    sram_256x128 u_sram_high (
        .clock        (clock),
        .chip_enable  (sram_enable),
        .write_enable (sram_write),
        .address      (sram_row),
        .write_data   (sram_data[255:128]),
        .read_data    (read_data[255:128])
    );

    //--------------------------------------------------------------------------
    // Read flag pipeline
    //--------------------------------------------------------------------------

    reg read_cw_pending;
    reg read_ccw_pending;
    reg return_cw;
    reg return_ccw;

    always @(posedge clock) begin
        if (reset) begin
            read_cw_pending  <= 1'b0;
            read_ccw_pending <= 1'b0;
            return_cw        <= 1'b0;
            return_ccw       <= 1'b0;
        end else begin
            read_cw_pending  <= read_cw;
            read_ccw_pending <= read_ccw;
            return_cw        <= read_cw_pending;
            return_ccw       <= read_ccw_pending;
        end
    end

    //--------------------------------------------------------------------------
    // Output register and return gating
    //--------------------------------------------------------------------------

    wire        output_clock;
    reg [255:0] output_data;

    clock_gate u_output_gate (
        .clock       (clock),
        .enable      (read_cw_pending || read_ccw_pending),
        .test_enable (test_enable),
        .gated_clock (output_clock)
    );

    always @(posedge output_clock) begin
        output_data <= read_data;
    end

    assign return_cw_data  = output_data & {256{return_cw}};
    assign return_ccw_data = output_data & {256{return_ccw}};

endmodule
