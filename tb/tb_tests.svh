//------------------------------------------------------------------------------
// tb_tests.svh  Test sequences of the all-gather testbench
//------------------------------------------------------------------------------

//------------------------------------------------------------------------------
// Helpers
//------------------------------------------------------------------------------

task automatic wait_core_cycles(input integer count);
    repeat (count) @(posedge core_clk);
endtask

task automatic wait_until_sent(input integer flits, input string what);
    integer waited;
    waited = 0;
    while (downstream_cw.index < flits && waited < 20000) begin
        @(posedge core_clk);
        waited = waited + 1;
    end
    if (downstream_cw.index < flits)
        fail($sformatf("%s: only %0d forward flits after %0d cycles", what, downstream_cw.index, waited));
endtask

task automatic wait_until_drained(input integer flits, input string what);
    integer waited;
    waited = 0;
    while (sink.index < flits && waited < 20000) begin
        @(posedge core_clk);
        waited = waited + 1;
    end
    if (sink.index < flits)
        fail($sformatf("%s: only %0d drained flits after %0d cycles", what, sink.index, waited));
endtask

// The chip-wide core reset also resets both neighbours, so the models drop
// their gather once the block's own reset has taken effect.
task automatic core_reset_abort(input integer cycles, input bit junk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    abort_gather();
    if (junk) begin
        upstream_cw.random_mode    = 1'b1;
        upstream_ccw.random_mode   = 1'b1;
        downstream_cw.random_mode  = 1'b1;
        downstream_ccw.random_mode = 1'b1;
    end
    repeat (cycles - 3) @(negedge core_clk);
    core_rst_n                 = 1'b1;
    upstream_cw.random_mode    = 1'b0;
    upstream_ccw.random_mode   = 1'b0;
    downstream_cw.random_mode  = 1'b0;
    downstream_ccw.random_mode = 1'b0;
endtask

task automatic expect_status(input [31:0] expected, input [31:0] mask, input string what);
    host.read_expect(STATUS_ADDRESS, expected, mask, what);
endtask

// A write whose value has bits above the field reads back as the field
task automatic write_field(input [7:0] address, input [31:0] value, input [31:0] field, input string what);
    host.write(address, value, 1'b0, $sformatf("%s written as %h", what, value));
    host.read_expect(address, field, 32'hffff_ffff, $sformatf("%s after %h", what, value));
endtask

task automatic sequence_word(input [31:0] value, input [1:0] code, input string what);
    pending    = 0;
    expect_run = 1'b0;
    host.write(COMMAND_ADDRESS, value, 1'b0, what);
    @(posedge hclk);
    if (done)
        fail($sformatf("%s: done still high after the command was accepted", what));
    wait_done(2000, what);
    check_completion(CODE_SEQUENCE, code, what);
    wait_ready(what);
endtask

task automatic sequence_command(input [1:0] code, input string what);
    pending    = 0;
    expect_run = 1'b0;
    command(code, 1'b0, what);
    wait_done(2000, what);
    check_completion(CODE_SEQUENCE, code, what);
    wait_ready(what);
endtask

//------------------------------------------------------------------------------
// Workload of eight tiles with 8 KB shards
//------------------------------------------------------------------------------

task automatic test_workload();
    bring_up();
    use_case("workload");
    configure();
    do_load("workload LOAD");
    start_gather(skew, "workload START");
    finish_gather(CODE_OK, "workload START");
    $display("FIGURE activity_start_ns %0d", $rtoi(start_time));
    $display("FIGURE activity_end_ns %0d", $rtoi(done_time));
    $display("FIGURE gather_cycles %0d", last_gather);
    if (last_gather > GATHER_LIMIT)
        fail($sformatf("gather took %0d core cycles, limit %0d", last_gather, GATHER_LIMIT));
    do_drain("workload DRAIN");

    // neighbours at the end of the start skew range
    do_load("workload LOAD");
    start_gather(8, "workload START, neighbours 8 cycles late");
    finish_gather(CODE_OK, "workload START, neighbours 8 cycles late");
    if (last_gather > GATHER_LIMIT)
        fail($sformatf("gather with 8 cycles of skew took %0d core cycles, limit %0d", last_gather, GATHER_LIMIT));
    do_drain("workload DRAIN");
endtask

//------------------------------------------------------------------------------
// Ring sizes, base wrap, address collisions, forward latency
//------------------------------------------------------------------------------

task automatic test_sizes();
    integer r;
    integer latency;
    integer worst;

    bring_up();
    full_gather("ring2", skew);
    full_gather("ring3", skew);
    full_gather("wrap", skew);
    full_gather("offset4", skew);

    // spaced flits, so every write and forward is uncontended
    use_case("small8");
    configure();
    do_load("small8 LOAD");
    upstream_cw.gap  = 15;
    upstream_ccw.gap = 15;
    upstream_cw.credit_log  = 0;
    upstream_ccw.credit_log = 0;
    start_gather(40, "small8 START");
    downstream_cw.start_cycle  = start_cycle;
    downstream_ccw.start_cycle = start_cycle;
    finish_gather(CODE_OK, "small8 START");

    // credit two cycles after each received flit
    for (r = 0; r < case_stream; r = r + 1) begin
        latency = upstream_cw.credit_cycle[r] - upstream_cw.sent_cycle[r];
        if (latency != 2)
            fail($sformatf("CW credit for flit %0d came %0d cycles after it, expected 2", r, latency));
        latency = upstream_ccw.credit_cycle[r] - upstream_ccw.sent_cycle[r];
        if (latency != 2)
            fail($sformatf("CCW credit for flit %0d came %0d cycles after it, expected 2", r, latency));
    end

    // forward eight cycles after each received flit
    worst = 0;
    for (r = 0; r < case_stream - case_half; r = r + 1) begin
        latency = downstream_cw.receive_cycle[case_half + r] - upstream_cw.sent_cycle[r];
        if (latency != 8)
            fail($sformatf("CW flit %0d forwarded after %0d cycles, expected 8", r, latency));
        if (latency > worst)
            worst = latency;
        latency = downstream_ccw.receive_cycle[case_half + r] - upstream_ccw.sent_cycle[r];
        if (latency != 8)
            fail($sformatf("CCW flit %0d forwarded after %0d cycles, expected 8", r, latency));
        if (latency > worst)
            worst = latency;
    end
    $display("FIGURE forward_latency_cycles %0d", worst);
    upstream_cw.gap  = 0;
    upstream_ccw.gap = 0;
    do_drain("small8 DRAIN");
endtask

//------------------------------------------------------------------------------
// Register port, responses and command rules
//------------------------------------------------------------------------------

task automatic test_registers();
    reg [31:0] value;
    reg [31:0] status;
    reg [7:0]  unmapped [0:4];
    reg [2:0]  sizes [0:4];
    integer    ring_bad [0:3];
    integer    shard_bad [0:6];
    bit        error;
    integer    waits;
    integer    i;

    bring_up();
    host.read_expect(COMMAND_ADDRESS, 32'h0, 32'hffff_ffff, "COMMAND read");
    host.read_expect(PARAMS_ADDRESS, {24'h0, 4'd8, skid_depth[3:0]}, 32'hffff_ffff, "PARAMS");

    // unmapped addresses
    unmapped[0] = 8'h20;
    unmapped[1] = 8'h24;
    unmapped[2] = 8'h3C;
    unmapped[3] = 8'h80;
    unmapped[4] = 8'hFC;
    for (i = 0; i < 5; i = i + 1) begin
        host.read(unmapped[i], value, 1'b1, $sformatf("read of unmapped %h", unmapped[i]));
        host.write(unmapped[i], 32'h1, 1'b1, $sformatf("write of unmapped %h", unmapped[i]));
    end

    // read-only registers
    host.write(ID_ADDRESS, 32'h0, 1'b1, "write of ID");
    host.write(STATUS_ADDRESS, 32'hff, 1'b1, "write of STATUS");
    host.write(PARAMS_ADDRESS, 32'h0, 1'b1, "write of PARAMS");
    host.read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID after write");
    host.read_expect(PARAMS_ADDRESS, {24'h0, 4'd8, skid_depth[3:0]}, 32'hffff_ffff, "PARAMS after write");
    expect_status(32'h0, 32'h0000_00df, "STATUS after write");

    // sizes other than a word
    sizes[0] = 3'b000;
    sizes[1] = 3'b001;
    sizes[2] = 3'b011;
    sizes[3] = 3'b100;
    sizes[4] = 3'b111;
    for (i = 0; i < 5; i = i + 1) begin
        host.transfer(1'b1, BASE_ADDRESS, sizes[i], 2'b10, 32'h55, value, error, waits, "BASE write, bad size");
        if (!error)
            host.fail($sformatf("write with size %b got OKAY", sizes[i]));
        host.transfer(1'b0, ID_ADDRESS, sizes[i], 2'b10, 32'h0, value, error, waits, "ID read, bad size");
        if (!error)
            host.fail($sformatf("read with size %b got OKAY", sizes[i]));
    end
    host.read_expect(BASE_ADDRESS, 32'h0, 32'hffff_ffff, "BASE after bad sizes");

    // misaligned addresses
    host.transfer(1'b1, BASE_ADDRESS + 8'h1, 3'b010, 2'b10, 32'h66, value, error, waits, "misaligned write");
    if (!error)
        host.fail("misaligned write to 11 got OKAY");
    host.transfer(1'b1, COMMAND_ADDRESS + 8'h2, 3'b010, 2'b10, 32'h2, value, error, waits, "misaligned COMMAND");
    if (!error)
        host.fail("misaligned write to 16 got OKAY");
    host.transfer(1'b0, RING_ADDRESS + 8'h2, 3'b010, 2'b10, 32'h0, value, error, waits, "misaligned read");
    if (!error)
        host.fail("misaligned read of 06 got OKAY");
    host.read_expect(BASE_ADDRESS, 32'h0, 32'hffff_ffff, "BASE after misaligned write");
    expect_status(32'h0, 32'h0000_00df, "STATUS after misaligned COMMAND");

    // values out of range
    ring_bad[0] = 0;
    ring_bad[1] = 1;
    ring_bad[2] = 9;
    ring_bad[3] = 15;
    for (i = 0; i < 4; i = i + 1)
        host.write(RING_ADDRESS, ring_bad[i], 1'b1, $sformatf("RING_SIZE %0d", ring_bad[i]));
    host.read_expect(RING_ADDRESS, 32'd8, 32'hffff_ffff, "RING_SIZE after bad values");
    shard_bad[0] = 0;
    shard_bad[1] = 1;
    shard_bad[2] = 3;
    shard_bad[3] = 255;
    shard_bad[4] = 257;
    shard_bad[5] = 258;
    shard_bad[6] = 511;
    for (i = 0; i < 7; i = i + 1)
        host.write(SHARD_ADDRESS, shard_bad[i], 1'b1, $sformatf("SHARD_FLITS %0d", shard_bad[i]));
    host.read_expect(SHARD_ADDRESS, 32'd256, 32'hffff_ffff, "SHARD_FLITS after bad values");

    // bits above a field are dropped, and the range check reads the field alone
    write_field(RING_ADDRESS, 32'hffff_fff3, 32'd3, "RING_SIZE");
    host.write(RING_ADDRESS, 32'h0000_0010, 1'b1, "RING_SIZE 0x10, field 0");
    host.write(RING_ADDRESS, 32'h8000_0019, 1'b1, "RING_SIZE 0x80000019, field 9");
    host.read_expect(RING_ADDRESS, 32'd3, 32'hffff_ffff, "RING_SIZE after fields out of range");
    write_field(TILE_ADDRESS, 32'd8, 32'd0, "TILE_INDEX");
    write_field(TILE_ADDRESS, 32'h8000_000d, 32'd5, "TILE_INDEX");
    write_field(SHARD_ADDRESS, 32'h0000_0208, 32'd8, "SHARD_FLITS");
    write_field(SHARD_ADDRESS, 32'hffff_fd00, 32'd256, "SHARD_FLITS");
    host.write(SHARD_ADDRESS, 32'h0000_0200, 1'b1, "SHARD_FLITS 0x200, field 0");
    host.write(SHARD_ADDRESS, 32'h0000_0403, 1'b1, "SHARD_FLITS 0x403, field odd");
    host.read_expect(SHARD_ADDRESS, 32'd256, 32'hffff_ffff, "SHARD_FLITS after fields out of range");
    write_field(BASE_ADDRESS, 32'd1024, 32'd0, "BASE");
    write_field(BASE_ADDRESS, 32'hffff_fc2a, 32'h02a, "BASE");
    for (i = 2; i <= 8; i = i + 1)
        write_config(RING_ADDRESS, i, "RING_SIZE");
    write_config(SHARD_ADDRESS, 2, "SHARD_FLITS");
    write_config(SHARD_ADDRESS, 254, "SHARD_FLITS");
    for (i = 0; i < 8; i = i + 1)
        write_config(TILE_ADDRESS, i, "TILE_INDEX");
    write_config(BASE_ADDRESS, 1023, "BASE");
    write_config(BASE_ADDRESS, 32'h155, "BASE");

    // IDLE and BUSY transfers, unselected slave, HREADY low
    host.transfer(1'b1, BASE_ADDRESS, 3'b010, 2'b00, 32'h2aa, value, error, waits, "IDLE transfer");
    if (error || waits != 0)
        host.fail("IDLE transfer not answered OKAY with zero wait states");
    host.transfer(1'b1, BASE_ADDRESS, 3'b010, 2'b01, 32'h2aa, value, error, waits, "BUSY transfer");
    if (error || waits != 0)
        host.fail("BUSY transfer not answered OKAY with zero wait states");
    host.select_value = 1'b0;
    host.transfer(1'b1, BASE_ADDRESS, 3'b010, 2'b10, 32'h2aa, value, error, waits, "unselected transfer");
    host.transfer(1'b1, COMMAND_ADDRESS, 3'b010, 2'b10, {30'h0, LOAD}, value, error, waits, "unselected COMMAND");
    host.select_value = 1'b1;
    @(negedge hclk);
    host.ready_forced = 1'b1;
    host.ready_value  = 1'b0;
    host.ahb_sel      = 1'b1;
    host.ahb_trans    = 2'b10;
    host.ahb_write    = 1'b1;
    host.ahb_addr     = BASE_ADDRESS;
    @(negedge hclk);
    host.ahb_sel      = 1'b0;
    host.ahb_trans    = 2'b00;
    host.ahb_write    = 1'b0;
    host.ahb_wdata    = 32'h2aa;
    @(negedge hclk);
    host.ready_forced = 1'b0;
    host.read_expect(BASE_ADDRESS, 32'h155, 32'hffff_ffff, "BASE after IDLE, BUSY, unselected and HREADY-low writes");
    expect_status(32'h20, 32'h0000_00ff, "STATUS after unselected COMMAND");

    // command codes and order
    command(2'd0, 1'b1, "COMMAND code 0");
    host.write(COMMAND_ADDRESS, 32'hffff_fffc, 1'b1, "COMMAND 0xfffffffc, code 0");
    sequence_command(START, "START before LOAD");
    sequence_command(DRAIN, "DRAIN before LOAD");
    sequence_word(32'h8000_0006, START, "START written as 0x80000006");
    sequence_word(32'hffff_ffff, DRAIN, "DRAIN written as 0xffffffff");
    write_config(RING_ADDRESS, 4, "RING_SIZE");
    write_config(TILE_ADDRESS, 5, "TILE_INDEX");
    command(LOAD, 1'b1, "LOAD with tile 5 on a ring of 4");
    host.write(COMMAND_ADDRESS, 32'h0000_00f1, 1'b1, "LOAD written as 0xf1 with tile 5 on a ring of 4");
    write_config(TILE_ADDRESS, 4, "TILE_INDEX");
    command(LOAD, 1'b1, "LOAD with tile 4 on a ring of 4");
    write_config(TILE_ADDRESS, 3, "TILE_INDEX");

    // rules while a LOAD is in progress
    use_case("ring3");
    configure();
    source.hold = 1'b1;
    source.arm(case_shard);
    source.open = 1'b1;
    pending     = LOAD;
    command(LOAD, 1'b0, "held LOAD");
    for (i = 0; i < 3; i = i + 1)
        expect_status(32'h01, 32'h0000_0003, $sformatf("STATUS read %0d after LOAD", i));
    host.write(RING_ADDRESS, 32'd4, 1'b1, "RING_SIZE while busy");
    host.write(TILE_ADDRESS, 32'd1, 1'b1, "TILE_INDEX while busy");
    host.write(SHARD_ADDRESS, 32'd8, 1'b1, "SHARD_FLITS while busy");
    host.write(BASE_ADDRESS, 32'd5, 1'b1, "BASE while busy");
    host.read_expect(RING_ADDRESS, case_ring, 32'hffff_ffff, "RING_SIZE after busy write");
    host.read_expect(TILE_ADDRESS, case_tile, 32'hffff_ffff, "TILE_INDEX after busy write");
    host.read_expect(SHARD_ADDRESS, case_shard, 32'hffff_ffff, "SHARD_FLITS after busy write");
    host.read_expect(BASE_ADDRESS, case_base, 32'hffff_ffff, "BASE after busy write");
    command(START, 1'b1, "START while busy");
    command(LOAD, 1'b1, "LOAD while busy");
    command(DRAIN, 1'b1, "DRAIN while busy");
    command(2'd0, 1'b1, "code 0 while busy");

    // START accepted in the first cycle after done rises
    source.hold = 1'b0;
    i = 0;
    while (!done && i < 4000) begin
        @(negedge hclk);
        i = i + 1;
    end
    source.open    = 1'b0;
    host.start_now = 1'b1;
    start_gather(skew, "START right after LOAD");
    for (i = 0; i < 3; i = i + 1)
        expect_status(32'h41, 32'h0000_00df, $sformatf("STATUS read %0d after START", i));
    finish_gather(CODE_OK, "START right after LOAD");
    do_drain("ring3 DRAIN");

    // COMMAND while the core is in reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core_cycles(24);
    expect_status(32'h2, 32'h0000_0023, "STATUS in core reset");
    command(LOAD, 1'b1, "LOAD in core reset");
    command(START, 1'b1, "START in core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready("after core reset");
    full_gather("small8", skew);
endtask

//------------------------------------------------------------------------------
// Configuration change between gathers, commands out of order
//------------------------------------------------------------------------------

task automatic test_change();
    bring_up();
    use_case("change_a");
    configure();
    do_load("change_a LOAD");
    start_gather(skew, "change_a START");
    finish_gather(CODE_OK, "change_a START");
    sequence_command(LOAD, "LOAD after the gather");
    sequence_command(START, "START after the gather");

    // LOAD and configuration during the drain
    sink.percent = 25;
    sink.arm(case_ring * case_shard);
    sink.open    = 1'b1;
    pending      = DRAIN;
    command(DRAIN, 1'b0, "change_a DRAIN");
    wait_until_drained(8, "change_a DRAIN");
    command(LOAD, 1'b1, "LOAD during the drain");
    host.write(TILE_ADDRESS, 32'd6, 1'b1, "TILE_INDEX during the drain");
    host.write(BASE_ADDRESS, 32'd100, 1'b1, "BASE during the drain");
    if (sink.index >= sink.count)
        fail("drain ended before the LOAD during the drain was tried");
    wait_done(12000, "change_a DRAIN");
    check_completion(CODE_OK, DRAIN, "change_a DRAIN");
    sink.open    = 1'b0;
    sink.percent = 100;
    wait_ready("change_a DRAIN");
    host.read_expect(TILE_ADDRESS, case_tile, 32'hffff_ffff, "TILE_INDEX after the drain");
    sequence_command(DRAIN, "DRAIN after the drain");
    sequence_command(START, "START after the drain");

    use_case("change_b");
    configure();
    do_load("change_b LOAD");
    sequence_command(DRAIN, "DRAIN after LOAD");
    sequence_command(LOAD, "LOAD after LOAD");
    start_gather(skew, "change_b START");
    finish_gather(CODE_OK, "change_b START");
    do_drain("change_b DRAIN");
endtask

//------------------------------------------------------------------------------
// Back-pressure from credits, tile_out_ready and slow inputs
//------------------------------------------------------------------------------

task automatic test_backpressure();
    downstream_cw.depth        = 3;
    downstream_ccw.depth       = 3;
    downstream_cw.extra_delay  = 6;
    downstream_ccw.extra_delay = 6;
    upstream_cw.percent        = 70;
    upstream_ccw.percent       = 70;
    source.percent             = 50;
    sink.percent               = 40;
    bring_up();
    full_gather("workload", skew);

    // one-entry receiver
    downstream_cw.depth        = 1;
    downstream_ccw.depth       = 1;
    downstream_cw.extra_delay  = 2;
    downstream_ccw.extra_delay = 2;
    core_reset_abort(6, 1'b0);
    wait_ready("reset for a one-entry receiver");
    full_gather("ring3", skew);

    // larger receiver, slow drain
    downstream_cw.depth        = 15;
    downstream_ccw.depth       = 15;
    downstream_cw.extra_delay  = 0;
    downstream_ccw.extra_delay = 0;
    upstream_cw.percent        = 100;
    upstream_ccw.percent       = 100;
    source.percent             = 30;
    sink.percent               = 10;
    core_reset_abort(6, 1'b0);
    wait_ready("reset for a deep receiver");
    full_gather("wrap", skew);
    bank_conflicts();
endtask

// A port wins a bank against another port that was granted there last. In
// each forced gather one port runs a flit a cycle while the other ports are
// held, and a second port is let in once in each bank, in the cycle in which
// the running port reaches that bank. Each win costs the running port a
// cycle, so the next meeting is one bank on after 10 cycles or after 2. The
// first eight meetings find their bank last granted 8 cycles before, the
// next eight 9 cycles before, with the lost cycle in between.
function automatic string port_name(input integer port);
    case (port)
        0:       return "CW write";
        1:       return "CW read";
        2:       return "CCW write";
        default: return "CCW read";
    endcase
endfunction

task automatic forced_conflicts(input integer running, input integer entering);
    string  what;
    integer first;
    integer running_start;
    integer request;
    integer skipped;
    integer position;
    integer m;

    what = $sformatf("%s against %s", port_name(entering), port_name(running));
    use_case("ring2");
    configure();
    do_load({what, " LOAD"});
    upstream_cw.arm(case_stream, 32'h7fff_ffff);
    upstream_ccw.arm(case_stream, 32'h7fff_ffff);
    downstream_cw.arm(case_stream, cycle);
    downstream_ccw.arm(case_stream, cycle);
    downstream_cw.hold  = running != 1;
    downstream_ccw.hold = running != 3;
    start_gather(-1, {what, " START"});

    // Both reads are granted from the cycle after START, and the first CW
    // flit is on the pins 6 cycles after its grant. A held read stops once
    // its announced credits and reservations are used.
    wait (downstream_cw.index > 0);
    first = downstream_cw.receive_cycle[0] - 7;
    if (running % 2 == 0) begin
        running_start = first + 21;
        if (running == 0)
            upstream_cw.start_cycle  = running_start - 1;
        else
            upstream_ccw.start_cycle = running_start - 1;
    end else
        running_start = first + 1;
    while (cycle < first + 20)
        @(posedge core_clk);
    skipped = entering == 1 ? downstream_cw.index : downstream_ccw.index;

    // requests of the entering port, flit by flit or credit by credit
    request = running_start + 12;
    if (request < first + 28)
        request = first + 28;
    for (m = 0; m < 16; m = m + 1) begin
        position = entering % 2 == 0 ? m : skipped + FORWARD_DEPTH + m;
        while (stream_bank(entering, position) != stream_bank(running, request - running_start - m))
            request = request + 1;
        case (entering)
            0:       upstream_cw.not_before[m]    = request - 1;
            1:       downstream_cw.release_at[m]  = request - 2;
            2:       upstream_ccw.not_before[m]   = request - 1;
            default: downstream_ccw.release_at[m] = request - 2;
        endcase
        request = request + (m < 7 ? 10 : 2);
    end
    case (entering)
        0:       upstream_cw.start_cycle  = 0;
        1:       downstream_cw.releases   = 16;
        2:       upstream_ccw.start_cycle = 0;
        default: downstream_ccw.releases  = 16;
    endcase

    // then everything runs free to the end of the gather
    while (cycle < request)
        @(posedge core_clk);
    downstream_cw.hold       = 1'b0;
    downstream_ccw.hold      = 1'b0;
    upstream_cw.start_cycle  = 0;
    upstream_ccw.start_cycle = 0;
    finish_gather(CODE_OK, {what, " START"});
    do_drain({what, " DRAIN"});
endtask

// Every port is made to win against every other port in every bank, and
// each gather is replayed against the bank grant order.
task automatic bank_conflicts();
    integer running;
    integer entering;
    integer b;
    integer seen;
    string  missing;

    source.percent             = 100;
    sink.percent               = 100;
    upstream_cw.percent        = 100;
    upstream_ccw.percent       = 100;
    downstream_cw.depth        = 6;
    downstream_ccw.depth       = 6;
    downstream_cw.extra_delay  = 0;
    downstream_ccw.extra_delay = 0;
    clear_conflicts();
    core_reset_abort(6, 1'b0);
    wait_ready("reset before forced bank conflicts");
    for (entering = 0; entering < 4; entering = entering + 1)
        for (running = 0; running < 4; running = running + 1)
            if (running != entering)
                forced_conflicts(running, entering);

    seen    = 0;
    missing = "";
    for (b = 0; b < 8; b = b + 1)
        for (entering = 0; entering < 4; entering = entering + 1)
            for (running = 0; running < 4; running = running + 1)
                if (running != entering) begin
                    if (conflict_seen[b][entering][running])
                        seen = seen + 1;
                    else if (missing.len() < 160)
                        missing = {missing, $sformatf(" bank %0d %s over %s,", b, port_name(entering),
                                                      port_name(running))};
                end
    if (seen != 96)
        fail($sformatf("forced bank conflicts: %0d of 96 wins reached, missing%s", seen, missing));
    else
        note($sformatf("forced bank conflicts: %0d, every port has won against every other in every bank",
                       conflict_count));
endtask

//------------------------------------------------------------------------------
// Core reset alone in mid-gather and mid-drain
//------------------------------------------------------------------------------

task automatic test_core_reset();
    bring_up();
    use_case("workload");
    configure();
    do_load("workload LOAD");
    start_gather(skew, "workload START");
    wait_until_sent(300, "workload START");

    // reset with junk on the receive pins and tile_in offered throughout
    source.arm(case_shard);
    fork
        core_reset_abort(12, 1'b1);
        begin
            wait_core_cycles(4);
            host.write(BASE_ADDRESS, 32'h5, 1'b1, "BASE while the START waits in core reset");
            command(LOAD, 1'b1, "LOAD while the START waits in core reset");
        end
    join
    upstream_cw.arm(case_stream, 0);
    upstream_ccw.arm(case_stream, 0);
    wait_done(2000, "START lost in core reset");
    check_completion(CODE_RESET, START, "START lost in core reset");
    wait_ready("after core reset");

    // neighbours sent from their first credit on, held until START
    do_load("LOAD after core reset");
    if (upstream_cw.index != skid_depth || upstream_ccw.index != skid_depth)
        fail($sformatf("neighbours sent %0d and %0d flits before START, expected the %0d announced credits",
                       upstream_cw.index, upstream_ccw.index, skid_depth));
    downstream_cw.arm(case_stream, cycle);
    downstream_ccw.arm(case_stream, cycle);
    start_gather(-1, "START after core reset");
    finish_gather(CODE_OK, "START after core reset");
    do_drain("DRAIN after core reset");

    // reset in the middle of a drain
    use_case("wrap");
    configure();
    do_load("wrap LOAD");
    start_gather(skew, "wrap START");
    finish_gather(CODE_OK, "wrap START");
    sink.percent = 50;
    sink.arm(case_ring * case_shard);
    sink.open    = 1'b1;
    pending      = DRAIN;
    command(DRAIN, 1'b0, "wrap DRAIN");
    wait_until_drained(100, "wrap DRAIN");
    core_reset_abort(5, 1'b0);
    wait_done(2000, "DRAIN lost in core reset");
    check_completion(CODE_RESET, DRAIN, "DRAIN lost in core reset");
    sink.percent = 100;
    wait_ready("after core reset in the drain");
    sequence_command(DRAIN, "DRAIN after core reset");
    full_gather("small8", skew);
endtask

//------------------------------------------------------------------------------
// AHB reset alone in mid-gather, first transfers after it
//------------------------------------------------------------------------------

task automatic test_host_reset();
    integer rises;
    reg [31:0] status;

    bring_up();
    use_case("workload");
    configure();
    do_load("workload LOAD");
    start_gather(skew, "workload START");
    wait_until_sent(300, "workload START");

    // a write while in reset must change nothing
    rises = done_rises;
    @(negedge hclk);
    hresetn = 1'b0;
    host.write(BASE_ADDRESS, 32'h155, 1'b0, "BASE write in AHB reset");
    @(posedge hclk);
    fork
        begin
            @(negedge hclk);
            hresetn = 1'b1;
        end
    join_none
    host.read_expect(BASE_ADDRESS, 32'h0, 32'hffff_ffff, "BASE read in the first cycle after AHB reset");
    expect_status(32'h0, 32'h0000_003f, "STATUS after AHB reset in the gather");
    if (downstream_cw.index + 100 > case_stream)
        fail("gather too far on to test commands refused after AHB reset");
    command(DRAIN, 1'b1, "DRAIN while the core still gathers");
    command(LOAD, 1'b1, "LOAD while the core still gathers");
    command(START, 1'b1, "START while the core still gathers");
    write_config(BASE_ADDRESS, 32'h2a5, "BASE after AHB reset");

    // the core finishes the gather on its own and raises no acknowledge
    wait_ready("core idle after AHB reset");
    check_gather_complete("core idle after AHB reset");
    run_window = 1'b0;
    pending    = 0;
    if (done_rises != rises)
        fail("done rose for a START that the AHB reset cleared");
    read_status(status);
    if (status[1:0] != 2'b00)
        fail($sformatf("STATUS %h after the core finished unseen, expected busy 0 done 0", status));
    do_drain("DRAIN after AHB reset");

    // AHB reset at its minimum length, write in the first cycle after
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    @(posedge hclk);
    fork
        begin
            @(negedge hclk);
            hresetn = 1'b1;
        end
    join_none
    host.write(RING_ADDRESS, 32'd3, 1'b0, "RING_SIZE write in the first cycle after AHB reset");
    host.read_expect(RING_ADDRESS, 32'd3, 32'hffff_ffff, "RING_SIZE after the first write");
    host.read_expect(BASE_ADDRESS, 32'd0, 32'hffff_ffff, "BASE after AHB reset");

    // and a read in the first cycle after
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    @(posedge hclk);
    fork
        begin
            @(negedge hclk);
            hresetn = 1'b1;
        end
    join_none
    host.read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID read in the first cycle after AHB reset");
    check_register_defaults("after AHB reset");
    wait_ready("after AHB reset");
    full_gather("wrap", skew);
endtask

//------------------------------------------------------------------------------
// Both resets at minimum length from a random state
//------------------------------------------------------------------------------

reg random_scan = 1'b0;

always @(negedge core_clk)
    if (random_scan) begin
        reg [31:0] value;
        value       = next_random();
        scan_enable = value[0];
        test_mode   = value[1];
        scan_in     = value[31:16];
    end

task automatic set_random(input bit on);
    upstream_cw.random_mode    = on;
    upstream_ccw.random_mode   = on;
    downstream_cw.random_mode  = on;
    downstream_ccw.random_mode = on;
    source.random_mode         = on;
    sink.random_mode           = on;
endtask

task automatic test_random_reset();
    string  cases [0:2];
    integer iteration;
    integer core_delay;
    integer host_delay;

    cases[0] = "small8";
    cases[1] = "ring3";
    cases[2] = "wrap";
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    for (iteration = 0; iteration < 3; iteration = iteration + 1) begin
        checks_on        = 1'b0;
        credits_on       = 1'b0;
        abort_gather();
        set_random(1'b1);
        host.random_mode = 1'b1;
        random_scan      = 1'b1;
        wait_core_cycles(300);

        core_delay = next_random() % 6;
        host_delay = next_random() % 3;
        note($sformatf("random state %0d: core reset after %0d cycles, AHB reset after %0d", iteration,
                       core_delay, host_delay));
        fork
            begin
                repeat (core_delay + 1) @(negedge core_clk);
                core_rst_n  = 1'b0;
                random_scan = 1'b0;
                scan_enable = 1'b0;
                test_mode   = 1'b0;
                scan_in     = 16'h0;
                repeat (4) @(negedge core_clk);
                core_rst_n     = 1'b1;
                credits_on     = 1'b1;
                source.enabled = 1'b1;
                sink.enabled   = 1'b1;
                set_random(1'b0);
            end
            begin
                repeat (host_delay + 1) @(negedge hclk);
                hresetn          = 1'b0;
                checks_on        = 1'b1;
                host.random_mode = 1'b0;
                host.ahb_sel     = 1'b0;
                host.ahb_trans   = 2'b00;
                repeat (2) @(negedge hclk);
                hresetn          = 1'b1;
            end
        join
        if (iteration == 0)
            read_params();
        check_register_defaults("after both resets");
        wait_ready("after both resets");
        full_gather(cases[iteration], skew);
    end
endtask

//------------------------------------------------------------------------------
// Reset in every cycle of a START crossing
//------------------------------------------------------------------------------

task automatic test_crossing();
    integer    span;
    integer    span_host;
    integer    offset;
    integer    rises;
    bit        complete;
    reg [31:0] status;

    bring_up();
    use_case("small8");
    configure();
    do_load("reference LOAD");
    start_gather(0, "reference START");
    wait_done(4000, "reference START");
    do begin
        read_status(status);
    end while (!status[5] && cycle - start_cycle < 4000);
    span = cycle - start_cycle;
    span_host = $rtoi(span * core_period / hclk_period) + 2;
    note($sformatf("START crossing spans %0d core cycles", span));
    check_completion(CODE_OK, START, "reference START");
    do_drain("reference DRAIN");

    // core reset
    for (offset = 0; offset <= span + 2; offset = offset + 1) begin
        do_load("sweep LOAD");
        start_gather(0, "sweep START");
        repeat (offset) @(negedge core_clk);
        core_reset_abort(4, 1'b0);
        wait_done(2000, $sformatf("core reset %0d cycles into START", offset));
        complete = pins_sent[0] == case_stream && pins_sent[1] == case_stream;
        read_status(status);
        if (status[1:0] != 2'b10 || status[7:6] != START ||
            !(status[4:2] == CODE_RESET || (complete && status[4:2] == CODE_OK)))
            fail($sformatf("core reset %0d cycles into START: STATUS %h (gather %s)", offset, status,
                           pick(complete, "complete", "incomplete")));
        note($sformatf("core reset %0d cycles into START: code %0d, gather %s", offset, status[4:2],
                       pick(complete, "complete", "incomplete")));
        wait_ready("core reset sweep");
    end

    // AHB reset, from the address phase of the START write on
    for (offset = -2; offset <= span_host; offset = offset + 1) begin
        configure();
        do_load("sweep LOAD");
        rises = done_rises;
        if (offset < 0) begin
            fork
                start_gather(0, "sweep START");
                begin
                    wait (host.ahb_trans == 2'b10);
                    if (offset == -1)
                        @(negedge hclk);
                    hresetn = 1'b0;
                    repeat (2) @(negedge hclk);
                    hresetn = 1'b1;
                end
            join
        end else begin
            start_gather(0, "sweep START");
            repeat (offset) @(negedge hclk);
            rises = done_rises;
            host_reset_pulse(2);
        end
        expect_status(32'h0, 32'h0000_001f, $sformatf("STATUS after AHB reset %0d cycles into START", offset));
        wait_ready("AHB reset sweep");
        note($sformatf("AHB reset %0d cycles into START: %0d flits forwarded, done %s", offset,
                       downstream_cw.index, pick(done_rises == rises, "not raised since", "raised before the reset")));
        if (downstream_cw.index == 0 && downstream_ccw.index == 0 && done_rises == rises) begin
            start_gather(-1, "START again after AHB reset");
            finish_gather(CODE_OK, "START again after AHB reset");
        end else if (downstream_cw.index == case_stream && downstream_ccw.index == case_stream) begin
            if (done_rises == rises)
                check_gather_complete($sformatf("core idle after AHB reset %0d cycles into START", offset));
            run_window = 1'b0;
            pending    = 0;
        end else
            fail($sformatf("core ready with the gather half done after AHB reset %0d cycles into START", offset));
        do_drain("sweep DRAIN");
    end

    // both resets together
    for (offset = 0; offset <= span + 2; offset = offset + 2) begin
        configure();
        do_load("sweep LOAD");
        start_gather(0, "sweep START");
        repeat (offset) @(negedge core_clk);
        fork
            core_reset_abort(4, 1'b0);
            host_reset_pulse(2);
        join
        expect_status(32'h0, 32'h0000_001f, $sformatf("STATUS after both resets %0d cycles into START", offset));
        note($sformatf("both resets %0d cycles into START: %0d flits forwarded", offset, pins_sent[0]));
        wait_ready("both resets sweep");
    end

    full_gather("small8", skew);
endtask

//------------------------------------------------------------------------------
// Neighbours that start early, START late
//------------------------------------------------------------------------------

task automatic test_early();
    bring_up();
    use_case("wrap");
    configure();
    do_load("wrap LOAD");
    start_gather(skew, "wrap START");
    finish_gather(CODE_OK, "wrap START");

    // flits of the next gather arrive during the drain
    sink.percent = 50;
    sink.arm(case_ring * case_shard);
    sink.open    = 1'b1;
    pending      = DRAIN;
    command(DRAIN, 1'b0, "wrap DRAIN");
    wait_until_drained(16, "wrap DRAIN");
    upstream_cw.arm(case_stream, cycle);
    upstream_ccw.arm(case_stream, cycle);
    wait_done(12000, "wrap DRAIN");
    check_completion(CODE_OK, DRAIN, "wrap DRAIN");
    sink.open    = 1'b0;
    sink.percent = 100;
    wait_ready("wrap DRAIN");
    if (upstream_cw.index != skid_depth || upstream_ccw.index != skid_depth)
        fail($sformatf("early neighbours sent %0d and %0d flits, expected the %0d credits they held",
                       upstream_cw.index, upstream_ccw.index, skid_depth));
    do_load("LOAD with flits waiting");
    wait_core_cycles(100);
    downstream_cw.arm(case_stream, cycle);
    downstream_ccw.arm(case_stream, cycle);
    start_gather(-1, "START with flits waiting");
    finish_gather(CODE_OK, "START with flits waiting");
    do_drain("DRAIN after flits waiting");

    // START 100 cycles after the neighbours, slow downstream credits
    do_load("LOAD before late START");
    downstream_cw.extra_delay  = 4;
    downstream_ccw.extra_delay = 4;
    arm_neighbours(cycle);
    wait_core_cycles(100);
    start_gather(-1, "late START");
    finish_gather(CODE_OK, "late START");
    downstream_cw.extra_delay  = 0;
    downstream_ccw.extra_delay = 0;
    do_drain("DRAIN after late START");
endtask

//------------------------------------------------------------------------------
// Header errors
//------------------------------------------------------------------------------

task automatic test_header();
    integer masks [0:2];
    integer m;

    masks[0] = 32'h001;
    masks[1] = 32'h100;
    masks[2] = 32'h800;
    bring_up();
    use_case("small8");
    configure();
    for (m = 0; m < 3; m = m + 1) begin
        do_load("small8 LOAD");
        if (m == 1) begin
            upstream_ccw.corrupt      = 5;
            upstream_ccw.corrupt_mask = masks[m];
        end else begin
            upstream_cw.corrupt       = m == 0 ? 0 : case_stream - 1;
            upstream_cw.corrupt_mask  = masks[m];
        end
        start_gather(skew, "corrupted START");
        finish_gather(CODE_HEADER, $sformatf("header bits %h corrupted", masks[m]));
        upstream_cw.corrupt  = -1;
        upstream_ccw.corrupt = -1;
        do_drain("DRAIN after header error");
    end

    // bits 31 to 12 are not checked
    upstream_cw.upper_junk  = 1'b1;
    upstream_ccw.upper_junk = 1'b1;
    full_gather("wrap", skew);
    upstream_cw.upper_junk  = 1'b0;
    upstream_ccw.upper_junk = 1'b0;
endtask

//------------------------------------------------------------------------------
// Core reset just before and after the core answers a command
//------------------------------------------------------------------------------

// A command that the core answers, then a core reset: the hclk side must
// report the answer that the core gave, or RESET, and never OK for a command
// that was not carried out.
task automatic reset_after_command(input [1:0] code, input integer offset, input string what);
    reg [31:0] status;
    pending    = 0;
    expect_run = 1'b0;
    host.write(COMMAND_ADDRESS, code, 1'b0, what);
    repeat (offset) @(negedge core_clk);
    core_reset_abort(5, 1'b0);
    wait_done(2000, what);
    read_status(status);
    if (status[1:0] != 2'b10 || status[7:6] != code ||
        !(status[4:2] == CODE_SEQUENCE || status[4:2] == CODE_RESET))
        fail($sformatf("%s, core reset %0d cycles after the write: STATUS %h, expected code SEQUENCE or RESET",
                       what, offset, status));
    note($sformatf("%s, core reset %0d cycles after the write: code %0d", what, offset, status[4:2]));
    wait_ready(what);
endtask

task automatic test_handshake();
    integer    offset;
    integer    span;
    reg [31:0] status;

    bring_up();
    use_case("small8");
    configure();

    // commands out of sequence, answered SEQUENCE two to four core cycles
    // after the write, so the reset falls from before the answer to about
    // nine cycles after it
    for (offset = 0; offset <= 12; offset = offset + 1) begin
        reset_after_command(DRAIN, offset, "DRAIN in phase IDLE");
        reset_after_command(START, offset, "START in phase IDLE");
        do_load("LOAD before LOAD");
        reset_after_command(LOAD, offset, "LOAD in phase LOADED");
    end

    // a gather that receives a flit with a wrong index, and the core reset
    // from 24 cycles before DONE rises up to that cycle
    upstream_cw.corrupt      = 0;
    upstream_cw.corrupt_mask = 32'h001;
    do_load("reference LOAD");
    start_gather(0, "reference corrupted START");
    wait_done(8000, "reference corrupted START");
    span = done_cycle - start_cycle;
    check_completion(CODE_HEADER, START, "reference corrupted START");
    wait_ready("reference corrupted START");
    note($sformatf("corrupted START: DONE rises %0d core cycles after the write", span));
    do_drain("reference DRAIN");
    for (offset = span - 24; offset <= span; offset = offset + 1) begin
        do_load("sweep LOAD");
        start_gather(0, "sweep corrupted START");
        while (cycle - start_cycle < offset)
            @(negedge core_clk);
        core_reset_abort(5, 1'b0);
        wait_done(2000, $sformatf("core reset %0d cycles into a corrupted START", offset));
        read_status(status);
        if (status[1:0] != 2'b10 || status[7:6] != START ||
            !(status[4:2] == CODE_HEADER || status[4:2] == CODE_RESET))
            fail($sformatf("core reset %0d cycles into a corrupted START: STATUS %h, expected code HEADER or RESET",
                           offset, status));
        note($sformatf("core reset %0d cycles into a corrupted START: code %0d", offset, status[4:2]));
        wait_ready("corrupted START sweep");
    end
    upstream_cw.corrupt = -1;

    full_gather("small8", skew);
endtask
