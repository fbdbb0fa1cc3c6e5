//------------------------------------------------------------------------------
// ventspils_age.v  Bidirectional ring all-gather engine
//------------------------------------------------------------------------------

module ventspils_age #(
    parameter SKID_DEPTH    = 6,
    parameter FORWARD_DEPTH = 8
) (
    // West edge
    input  wire         ring_cw_rx_valid,
    input  wire [31:0]  ring_cw_rx_header,
    input  wire [255:0] ring_cw_rx_data,
    output wire         ring_cw_rx_credit,
    output wire         ring_ccw_tx_valid,
    output wire [31:0]  ring_ccw_tx_header,
    output wire [255:0] ring_ccw_tx_data,
    input  wire         ring_ccw_tx_credit,

    // East edge
    input  wire         ring_ccw_rx_valid,
    input  wire [31:0]  ring_ccw_rx_header,
    input  wire [255:0] ring_ccw_rx_data,
    output wire         ring_ccw_rx_credit,
    output wire         ring_cw_tx_valid,
    output wire [31:0]  ring_cw_tx_header,
    output wire [255:0] ring_cw_tx_data,
    input  wire         ring_cw_tx_credit,

    // North edge
    input  wire         tile_in_valid,
    output wire         tile_in_ready,
    input  wire [255:0] tile_in_data,
    output wire         tile_out_valid,
    input  wire         tile_out_ready,
    output wire [255:0] tile_out_data,
    output wire         tile_out_last,

    // South edge
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_sel,
    input  wire [7:0]   ahb_addr,
    input  wire [1:0]   ahb_trans,
    input  wire         ahb_write,
    input  wire [2:0]   ahb_size,
    input  wire [31:0]  ahb_wdata,
    input  wire         ahb_ready,
    output wire         ahb_readyout,
    output wire [31:0]  ahb_rdata,
    output wire         ahb_resp,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_enable,
    input  wire         test_mode,
    // Scan chains are stitched by the flow, so the RTL leaves scan_in open.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,
    output wire         done
);

    //--------------------------------------------------------------------------
    // Core reset
    //--------------------------------------------------------------------------

    wire reset;

    reset_synchronizer u_core_reset (
        .clock      (core_clk),
        .reset_n_in (core_rst_n),
        .test_mode  (test_mode),
        .reset_out  (reset)
    );

    assign scan_out = 16'd0;

    //--------------------------------------------------------------------------
    // Register port and command crossing
    //--------------------------------------------------------------------------

    wire       request;
    wire [1:0] request_command;
    wire [3:0] request_ring_size;
    wire [2:0] request_tile_index;
    wire [8:0] request_shard_flits;
    wire [9:0] request_base;
    wire       acknowledge;
    wire [2:0] completion_code;
    wire       core_idle;

    ahb_registers #(
        .SKID_DEPTH    (SKID_DEPTH),
        .FORWARD_DEPTH (FORWARD_DEPTH)
    ) u_registers (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .ahb_sel         (ahb_sel),
        .ahb_addr        (ahb_addr),
        .ahb_trans       (ahb_trans),
        .ahb_write       (ahb_write),
        .ahb_size        (ahb_size),
        .ahb_wdata       (ahb_wdata),
        .ahb_ready       (ahb_ready),
        .ahb_readyout    (ahb_readyout),
        .ahb_rdata       (ahb_rdata),
        .ahb_resp        (ahb_resp),
        .done            (done),
        .request         (request),
        .request_command (request_command),
        .ring_size       (request_ring_size),
        .tile_index      (request_tile_index),
        .shard_flits     (request_shard_flits),
        .base            (request_base),
        .acknowledge     (acknowledge),
        .completion_code (completion_code),
        .core_idle       (core_idle)
    );

    wire       command_load;
    wire       command_start;
    wire       command_drain;
    wire [3:0] ring_size;
    wire [2:0] tile_index;
    wire [8:0] shard_flits;
    wire [9:0] base;
    wire       load_complete;
    wire       run_complete;
    wire       drain_complete;
    wire       run_header_error;

    config_crossing u_crossing (
        .clock               (core_clk),
        .reset               (reset),
        .request             (request),
        .request_command     (request_command),
        .request_ring_size   (request_ring_size),
        .request_tile_index  (request_tile_index),
        .request_shard_flits (request_shard_flits),
        .request_base        (request_base),
        .acknowledge         (acknowledge),
        .completion_code     (completion_code),
        .core_idle           (core_idle),
        .command_load        (command_load),
        .command_start       (command_start),
        .command_drain       (command_drain),
        .ring_size           (ring_size),
        .tile_index          (tile_index),
        .shard_flits         (shard_flits),
        .base                (base),
        .load_complete       (load_complete),
        .run_complete        (run_complete),
        .drain_complete      (drain_complete),
        .run_header_error    (run_header_error)
    );

    //--------------------------------------------------------------------------
    // Bank allocator
    //--------------------------------------------------------------------------

    wire        cw_source_load;
    wire        cw_source_from_load;
    wire [2:0]  cw_source_select;
    wire [11:0] cw_source_expect;
    wire        ccw_source_load;
    wire [2:0]  ccw_source_select;
    wire [11:0] ccw_source_expect;
    wire        cw_header_error;
    wire        ccw_header_error;

    wire [7:0]  bank_command_valid;
    wire [7:0]  bank_command_write;
    wire [7:0]  bank_command_port;
    wire [63:0] bank_command_row;

    wire        cw_return_valid;
    wire [11:0] cw_return_tag;
    wire        ccw_return_valid;
    wire [11:0] ccw_return_tag;
    wire        cw_sent;
    wire        ccw_sent;
    wire        drain_mode;

    wire        load_push;
    wire        load_pop;
    wire        drain_idle;

    bank_allocator #(
        .SKID_DEPTH    (SKID_DEPTH),
        .FORWARD_DEPTH (FORWARD_DEPTH)
    ) u_allocator (
        .clock               (core_clk),
        .reset               (reset),
        .cw_rx_valid         (ring_cw_rx_valid),
        .ccw_rx_valid        (ring_ccw_rx_valid),
        .cw_rx_credit        (ring_cw_rx_credit),
        .ccw_rx_credit       (ring_ccw_rx_credit),
        .cw_source_load      (cw_source_load),
        .cw_source_from_load (cw_source_from_load),
        .cw_source_select    (cw_source_select),
        .cw_source_expect    (cw_source_expect),
        .ccw_source_load     (ccw_source_load),
        .ccw_source_select   (ccw_source_select),
        .ccw_source_expect   (ccw_source_expect),
        .cw_header_error     (cw_header_error),
        .ccw_header_error    (ccw_header_error),
        .bank_command_valid  (bank_command_valid),
        .bank_command_write  (bank_command_write),
        .bank_command_port   (bank_command_port),
        .bank_command_row    (bank_command_row),
        .cw_return_valid     (cw_return_valid),
        .cw_return_tag       (cw_return_tag),
        .ccw_return_valid    (ccw_return_valid),
        .ccw_return_tag      (ccw_return_tag),
        .cw_sent             (cw_sent),
        .ccw_sent            (ccw_sent),
        .drain_mode          (drain_mode),
        .load_push           (load_push),
        .load_pop            (load_pop),
        .drain_idle          (drain_idle),
        .command_load        (command_load),
        .command_start       (command_start),
        .command_drain       (command_drain),
        .ring_size           (ring_size),
        .tile_index          (tile_index),
        .shard_flits         (shard_flits),
        .base                (base),
        .load_complete       (load_complete),
        .run_complete        (run_complete),
        .drain_complete      (drain_complete),
        .run_header_error    (run_header_error)
    );

    //--------------------------------------------------------------------------
    // Receive ports
    //--------------------------------------------------------------------------

    wire [255:0] load_data;
    wire [255:0] write_cw_data;
    wire [255:0] write_ccw_data;

    ring_receive #(
        .SKID_DEPTH (SKID_DEPTH)
    ) u_cw_receive (
        .clock            (core_clk),
        .reset            (reset),
        .test_enable      (scan_enable),
        .rx_valid         (ring_cw_rx_valid),
        .rx_header        (ring_cw_rx_header),
        .rx_data          (ring_cw_rx_data),
        .source_load      (cw_source_load),
        .source_from_load (cw_source_from_load),
        .source_select    (cw_source_select),
        .source_expect    (cw_source_expect),
        .load_data        (load_data),
        .write_data       (write_cw_data),
        .header_error     (cw_header_error)
    );

    // Loads enter on the clockwise write bus only
    ring_receive #(
        .SKID_DEPTH (SKID_DEPTH)
    ) u_ccw_receive (
        .clock            (core_clk),
        .reset            (reset),
        .test_enable      (scan_enable),
        .rx_valid         (ring_ccw_rx_valid),
        .rx_header        (ring_ccw_rx_header),
        .rx_data          (ring_ccw_rx_data),
        .source_load      (ccw_source_load),
        .source_from_load (1'b0),
        .source_select    (ccw_source_select),
        .source_expect    (ccw_source_expect),
        .load_data        (256'd0),
        .write_data       (write_ccw_data),
        .header_error     (ccw_header_error)
    );

    //--------------------------------------------------------------------------
    // Banks and return buses
    //--------------------------------------------------------------------------

    wire [8*256-1:0] bank_return_cw;
    wire [8*256-1:0] bank_return_ccw;

    genvar number;
    generate
        for (number = 0; number < 8; number = number + 1) begin : bank
            memory_bank u_bank (
                .clock           (core_clk),
                .reset           (reset),
                .test_enable     (scan_enable),
                .command_valid   (bank_command_valid[number]),
                .command_write   (bank_command_write[number]),
                .command_port    (bank_command_port[number]),
                .command_row     (bank_command_row[8*number +: 8]),
                .write_cw_data   (write_cw_data),
                .write_ccw_data  (write_ccw_data),
                .return_cw_data  (bank_return_cw[256*number +: 256]),
                .return_ccw_data (bank_return_ccw[256*number +: 256])
            );
        end
    endgenerate

    // Every bank drives zero unless it returns a read for that port
    reg [255:0] return_cw_data;
    reg [255:0] return_ccw_data;
    integer     index;

    always @(*) begin
        return_cw_data  = 256'd0;
        return_ccw_data = 256'd0;
        for (index = 0; index < 8; index = index + 1) begin
            return_cw_data  = return_cw_data | bank_return_cw[256*index +: 256];
            return_ccw_data = return_ccw_data | bank_return_ccw[256*index +: 256];
        end
    end

    //--------------------------------------------------------------------------
    // Forward ports
    //--------------------------------------------------------------------------

    wire         drain_ready;
    wire         drain_load;
    wire [255:0] drain_data;
    wire         drain_last;

    ring_forward #(
        .FORWARD_DEPTH (FORWARD_DEPTH),
        .DIRECTION     (0)
    ) u_cw_forward (
        .clock        (core_clk),
        .reset        (reset),
        .test_enable  (scan_enable),
        .return_valid (cw_return_valid),
        .return_tag   (cw_return_tag),
        .return_data  (return_cw_data),
        .tx_valid     (ring_cw_tx_valid),
        .tx_header    (ring_cw_tx_header),
        .tx_data      (ring_cw_tx_data),
        .tx_credit    (ring_cw_tx_credit),
        .drain_mode   (drain_mode),
        .drain_ready  (drain_ready),
        .sent         (cw_sent),
        .drain_load   (drain_load),
        .drain_data   (drain_data),
        .drain_last   (drain_last)
    );

    // The drain leaves through the clockwise port alone, so the drain outputs
    // of this instance are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    ring_forward #(
        .FORWARD_DEPTH (FORWARD_DEPTH),
        .DIRECTION     (1)
    ) u_ccw_forward (
        .clock        (core_clk),
        .reset        (reset),
        .test_enable  (scan_enable),
        .return_valid (ccw_return_valid),
        .return_tag   (ccw_return_tag),
        .return_data  (return_ccw_data),
        .tx_valid     (ring_ccw_tx_valid),
        .tx_header    (ring_ccw_tx_header),
        .tx_data      (ring_ccw_tx_data),
        .tx_credit    (ring_ccw_tx_credit),
        .drain_mode   (1'b0),
        .drain_ready  (1'b0),
        .sent         (ccw_sent),
        .drain_load   (),
        .drain_data   (),
        .drain_last   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    //--------------------------------------------------------------------------
    // Tile stream
    //--------------------------------------------------------------------------

    tile_stream u_tile_stream (
        .clock          (core_clk),
        .reset          (reset),
        .test_enable    (scan_enable),
        .tile_in_valid  (tile_in_valid),
        .tile_in_data   (tile_in_data),
        .tile_in_ready  (tile_in_ready),
        .tile_out_valid (tile_out_valid),
        .tile_out_data  (tile_out_data),
        .tile_out_last  (tile_out_last),
        .tile_out_ready (tile_out_ready),
        .load_begin     (command_load),
        .shard_flits    (shard_flits),
        .load_push      (load_push),
        .load_pop       (load_pop),
        .load_data      (load_data),
        .drain_load     (drain_load),
        .drain_data     (drain_data),
        .drain_last     (drain_last),
        .drain_ready    (drain_ready),
        .drain_idle     (drain_idle)
    );

endmodule
