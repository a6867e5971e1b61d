// ============================================================================
// tb_link_path.sv
// Bit-level testbench of the link path
// ============================================================================

`timescale 1ps/1ps

// The test geometry by default; other geometries check the transmitter
// index rule and the cube mapping with other N_tx and N_r.
module tb_link_path #(
    parameter int NTX = 2,
    parameter int ND  = 8,
    parameter int NR  = 8
);

    // ---------------------------------------------------------------------------
    // Geometry and stimulus sizes
    // ---------------------------------------------------------------------------

    localparam int NC        = NTX * ND;
    localparam int WPP       = NR + 2;
    localparam int FRAMES    = 24;
    localparam int WORDS     = NC * NR / 2;
    localparam int FRAME_GAP = 80;

    localparam logic [31:0] IDLE = 32'h5A5A5A5A;

    localparam int BIT_PS     = 2083;
    localparam int EDGE_PS    = 1041;
    localparam int PROC_HALF  = 4444;

    // packet modifications
    localparam int MOD_NONE      = 0;
    localparam int MOD_CRC       = 1;
    localparam int MOD_SYNC      = 2;
    localparam int MOD_FRAME_ALL = 3;
    localparam int MOD_FRAME_ONE = 4;
    localparam int MOD_LONG      = 5;
    localparam int MOD_GLITCH    = 6;
    localparam int MOD_SYNC_1    = 7;
    localparam int MOD_SYNC_2    = 8;
    localparam int MOD_SYNC_3    = 9;
    localparam int MOD_IDLE_1    = 10;

    // ---------------------------------------------------------------------------
    // Device under test
    // ---------------------------------------------------------------------------

    logic         link_clk = 1'b0;
    logic         link_frame = 1'b0;
    logic [3:0]   link_data = 4'd0;
    logic         proc_clk = 1'b0;
    logic         proc_rst;
    logic         link_soft_reset = 1'b0;
    logic         ctrl_rst = 1'b1;
    logic         link_sclk, link_rst, link_alive;
    logic         fill_start, pass_start;
    logic         pass_done = 1'b0;
    logic [15:0]  cell_count = 16'd0, sat_count = 16'd0;
    logic [12:0]  cube_raddr = 13'd0, cube_waddr = 13'd0;
    logic [255:0] cube_rdata;
    logic [7:0]   cube_we = 8'd0;
    logic [255:0] cube_wdata = 256'd0;
    logic         desc_valid;
    logic         desc_ready = 1'b1;
    logic [63:0]  desc_data;
    logic         out_busy = 1'b0;
    logic [31:0]  sched_status, frames_passed, frames_dropped, last_drop, pass_cycles;
    logic [31:0]  sat_count_last, cell_count_last, link_restarts, status_lost, link_gap;
    logic [31:0]  number_restarts;
    logic         frame_output_toggle, frame_dropped_toggle, link_restart_toggle;
    logic [31:0]  link_status, packets_ok, crc_errors, length_errors, header_errors, fifo_overflows;

    rdp_link_path dut (
        .link_clk         (link_clk),
        .link_frame       (link_frame),
        .link_data        (link_data),
        .proc_clk         (proc_clk),
        .proc_rst         (proc_rst),
        .link_soft_reset  (link_soft_reset),
        .ctrl_rst_link    (ctrl_rst),
        .link_sclk        (link_sclk),
        .link_rst         (link_rst),
        .link_alive       (link_alive),
        .geom_ntx         (2'(NTX)),
        .geom_nd          (7'(ND)),
        .geom_nr          (8'(NR)),
        .geom_nc          (8'(NC)),
        .fill_start       (fill_start),
        .pass_start       (pass_start),
        .pass_done        (pass_done),
        .cell_count       (cell_count),
        .sat_count        (sat_count),
        .cube_raddr       (cube_raddr),
        .cube_rdata       (cube_rdata),
        .cube_waddr       (cube_waddr),
        .cube_we          (cube_we),
        .cube_wdata       (cube_wdata),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_data        (desc_data),
        .out_busy         (out_busy),
        .sched_status     (sched_status),
        .frames_passed    (frames_passed),
        .frames_dropped   (frames_dropped),
        .last_drop        (last_drop),
        .pass_cycles      (pass_cycles),
        .sat_count_last   (sat_count_last),
        .cell_count_last  (cell_count_last),
        .link_restarts    (link_restarts),
        .status_lost      (status_lost),
        .link_gap         (link_gap),
        .number_restarts  (number_restarts),
        .frame_output_toggle  (frame_output_toggle),
        .frame_dropped_toggle (frame_dropped_toggle),
        .link_restart_toggle  (link_restart_toggle),
        .link_status      (link_status),
        .packets_ok       (packets_ok),
        .crc_errors       (crc_errors),
        .length_errors    (length_errors),
        .header_errors    (header_errors),
        .fifo_overflows   (fifo_overflows)
    );

    // ---------------------------------------------------------------------------
    // Error reporting
    // ---------------------------------------------------------------------------

    string test_name;
    int    errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t ps: %s", $time, message);
    endtask

    // ---------------------------------------------------------------------------
    // Link restart event
    // ---------------------------------------------------------------------------

    // Read 100 ps after each proc edge. The toggle flips in the edge that
    // raises restart_begin outside a proc reset, and in the first edge after
    // a proc reset that the ctrl reset took no part in.
    logic toggle_last   = 1'b0;
    logic begin_last    = 1'b1;
    logic proc_rst_last = 1'b1;
    logic just_released = 1'b0;
    logic ctrl_part     = 1'b1;

    always @(posedge proc_clk) begin
        logic flipped, expected;
        #100;
        flipped  = link_restart_toggle !== toggle_last;
        expected = (!proc_rst && dut.restart_begin && !begin_last) || (just_released && !ctrl_part);
        if (flipped != expected)
            fail($sformatf("link restart toggle flipped %0d, expected %0d", flipped, expected));
        just_released = proc_rst_last && !proc_rst;
        if (ctrl_rst)
            ctrl_part = 1'b1;
        else if (!proc_rst && !just_released)
            ctrl_part = 1'b0;
        toggle_last   = link_restart_toggle;
        begin_last    = dut.restart_begin;
        proc_rst_last = proc_rst;
    end

    // ---------------------------------------------------------------------------
    // Packet words from the model
    // ---------------------------------------------------------------------------

    logic [31:0] packets [0:FRAMES*NC*4*WPP-1];

    function automatic logic [31:0] packet_word(input int index, input int chirp, input int pair, input int word);
        return packets[((index * NC + chirp) * 4 + pair) * WPP + word];
    endfunction

    function automatic logic [11:0] frame_number(input int index);
        return 12'((4090 + index) % 4096);
    endfunction

    // cube content after FILL of frame index, at address k of every lane
    function automatic logic [255:0] cube_expect(input int index, input int k);
        logic [255:0] value;
        int           n;
        for (int lane = 0; lane < 8; lane++) begin
            n = 2 * k + lane / 4;
            value[32*lane +: 32] = packet_word(index, n / NR, lane % 4, 1 + n % NR);
        end
        return value;
    endfunction

    function automatic logic [255:0] writeback_pattern(input int index, input int k);
        logic [255:0] value;
        for (int lane = 0; lane < 8; lane++)
            value[32*lane +: 32] = {8'hB0 + 8'(lane), 8'(k), 4'd0, frame_number(index)};
        return value;
    endfunction

    // ---------------------------------------------------------------------------
    // Link stream
    // ---------------------------------------------------------------------------

    logic [127:0] stream [0:32767];
    logic         stream_glitch [0:32767];
    int           stream_head = 0;
    int           stream_tail = 0;
    logic         link_stop = 1'b0;
    logic         pair2_stuck = 1'b0;

    task automatic put_idle(input int count);
        for (int i = 0; i < count; i++) begin
            stream[stream_tail]        = {4{IDLE}};
            stream_glitch[stream_tail] = 1'b0;
            stream_tail++;
        end
    endtask

    task automatic put_packet(input int index, input int chirp, input int modification);
        logic [31:0] words [4];
        for (int w = 0; w < WPP; w++) begin
            for (int pair = 0; pair < 4; pair++)
                words[pair] = packet_word(index, chirp, pair, w);
            case (modification)
                MOD_CRC:       if (w == 4) words[1] = words[1] ^ 32'h00000001;
                MOD_SYNC:      if (w == 0) words[0] = words[0] ^ 32'h01000000;
                MOD_SYNC_1:    if (w == 0) words[1] = words[1] ^ 32'h01000000;
                MOD_SYNC_2:    if (w == 0) words[2] = words[2] ^ 32'h80000000;
                MOD_SYNC_3:    if (w == 0) words[3] = words[3] ^ 32'h10000000;
                MOD_FRAME_ALL: if (w == 0) for (int pair = 0; pair < 4; pair++) words[pair] = words[pair] ^ 32'h00000555;
                MOD_FRAME_ONE: if (w == 0) words[0] = words[0] ^ 32'h00000555;
                default: ;
            endcase
            stream[stream_tail]        = {words[3], words[2], words[1], words[0]};
            stream_glitch[stream_tail] = modification == MOD_GLITCH && w == 5;
            stream_tail++;
        end
        if (modification == MOD_LONG) begin
            stream[stream_tail]        = {4{32'h12345678}};
            stream_glitch[stream_tail] = 1'b0;
            stream_tail++;
        end
        put_idle(1);
        if (modification == MOD_IDLE_1)
            stream[stream_tail - 1] = {IDLE, IDLE, IDLE ^ 32'h00010000, IDLE};
    endtask

    // chirps first..last of frame index, chirp skip left out, chirp bad modified
    task automatic put_frame(input int index, input int first, input int last,
                             input int skip, input int bad, input int modification);
        for (int chirp = first; chirp <= last; chirp++)
            if (chirp != skip)
                put_packet(index, chirp, chirp == bad ? modification : MOD_NONE);
    endtask

    task automatic put_good_frame(input int index);
        put_frame(index, 0, NC - 1, -1, -1, MOD_NONE);
    endtask

    // Centre-aligned DDR: one clock edge in the middle of every bit. A stop
    // request holds the clock low at a bit boundary.
    initial begin : driver
        logic [127:0] current;
        logic         glitch;
        forever begin
            if (stream_head < stream_tail) begin
                current = stream[stream_head];
                glitch  = stream_glitch[stream_head];
                stream_head++;
            end else begin
                current = {4{IDLE}};
                glitch  = 1'b0;
            end
            for (int b = 31; b >= 0; b--) begin
                if (link_stop && !link_clk)
                    wait (!link_stop);
                link_data  = {current[96+b], current[64+b] & !pair2_stuck, current[32+b], current[b]};
                link_frame = (b >= 16) ^ glitch;
                #(EDGE_PS) link_clk = ~link_clk;
                #(BIT_PS - EDGE_PS);
            end
        end
    end

    task automatic wait_stream(input int mark);
        while (stream_head < mark)
            #(BIT_PS * 32);
    endtask

    // ---------------------------------------------------------------------------
    // Proc clock and resets
    // ---------------------------------------------------------------------------

    always #(PROC_HALF) proc_clk = ~proc_clk;

    logic proc_rst_request = 1'b0;
    logic proc_rst_meta;

    always @(posedge proc_clk or posedge ctrl_rst or posedge proc_rst_request) begin
        if (ctrl_rst || proc_rst_request) begin
            proc_rst_meta <= 1'b1;
            proc_rst      <= 1'b1;
        end else begin
            proc_rst_meta <= 1'b0;
            proc_rst      <= proc_rst_meta;
        end
    end

    task automatic cycles(input int count);
        repeat (count) @(posedge proc_clk);
    endtask

    task automatic wait_us(input int us);
        #(us * 1000000);
    endtask

    // ---------------------------------------------------------------------------
    // Output side: descriptor handshake and buffer ownership
    // ---------------------------------------------------------------------------

    logic [63:0] got [0:63];
    int          got_count = 0;
    int          ready_wait = 0;
    int          busy_start = 0;
    int          busy_left = 0;
    int          busy_cycles = 60;
    logic        ready_block = 1'b0;
    int          lost_expected = 0;

    always @(posedge proc_clk) begin
        if (desc_valid && desc_ready) begin
            if (got_count < 64)
                got[got_count] = desc_data;
            got_count++;
            desc_ready <= 1'b0;
            ready_wait = 12;
            if (desc_data[63:60] == 4'd1)
                busy_start = 3;
        end else if (ready_block) begin
            desc_ready <= 1'b0;
        end else if (ready_wait > 0) begin
            ready_wait--;
            if (ready_wait == 0)
                desc_ready <= 1'b1;
        end else begin
            desc_ready <= 1'b1;
        end

        if (busy_start > 0) begin
            busy_start--;
            if (busy_start == 0) begin
                out_busy  <= 1'b1;
                busy_left = busy_cycles;
            end
        end else if (busy_left > 0) begin
            busy_left--;
            if (busy_left == 0)
                out_busy <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------------
    // Engine stand-in
    // ---------------------------------------------------------------------------

    int           pass_plan [0:15];
    int           pass_plan_count = 0;
    int           passes_seen = 0;
    int           pass_delay = 4 * WORDS + 100 > 400 ? 4 * WORDS + 100 : 400;
    logic         rogue_writes = 1'b1;
    logic         engine_active = 1'b0;
    int           engine_timer;
    int           engine_frame;
    logic [255:0] expect_pipe [0:4];
    logic         expect_valid [0:4];
    int           expect_time [0:4];
    int           cube_checks = 0;
    int           passes_done = 0;

    always @(posedge proc_clk or posedge proc_rst) begin
        if (proc_rst) begin
            engine_active = 1'b0;
            pass_done  <= 1'b0;
            cube_we    <= '0;
            cube_raddr <= '0;
            cube_waddr <= '0;
            for (int i = 0; i < 5; i++)
                expect_valid[i] = 1'b0;
        end else begin
            if (expect_valid[4]) begin
                cube_checks++;
                if (cube_rdata !== expect_pipe[4])
                    fail($sformatf("cube read of pass %0d at step %0d: got %h expected %h",
                                   passes_seen, expect_time[4], cube_rdata, expect_pipe[4]));
            end
            for (int i = 4; i > 0; i--) begin
                expect_pipe[i]  = expect_pipe[i-1];
                expect_valid[i] = expect_valid[i-1];
                expect_time[i]  = expect_time[i-1];
            end
            expect_time[0]  = engine_timer;
            expect_valid[0] = 1'b0;

            pass_done <= 1'b0;
            cube_we   <= '0;

            if (pass_start) begin
                if (engine_active)
                    fail("pass_start during a pass");
                if (passes_seen >= pass_plan_count) begin
                    fail("unplanned pass");
                    engine_frame = 0;
                end else begin
                    engine_frame = pass_plan[passes_seen];
                end
                passes_seen++;
                engine_active = 1'b1;
                engine_timer  = 0;
                cube_checks   = 0;
            end else if (engine_active) begin
                engine_timer++;
                if (engine_timer <= WORDS) begin
                    // read phase, every address of every lane
                    cube_raddr      <= 13'(engine_timer - 1);
                    expect_pipe[0]  = cube_expect(engine_frame, engine_timer - 1);
                    expect_valid[0] = 1'b1;
                end else if (engine_timer <= 4 * WORDS + 1) begin
                    // write-back: a read one cycle after the write sees the
                    // old word, a read three cycles after it the new one
                    int address;
                    address = (engine_timer - WORDS - 1) / 3;
                    case ((engine_timer - WORDS - 1) % 3)
                        0: begin
                            if (address < WORDS) begin
                                cube_waddr <= 13'(address);
                                cube_wdata <= writeback_pattern(engine_frame, address);
                                cube_we    <= 8'hFF;
                            end
                            if (address > 0) begin
                                cube_raddr      <= 13'(address - 1);
                                expect_pipe[0]  = writeback_pattern(engine_frame, address - 1);
                                expect_valid[0] = 1'b1;
                            end
                        end
                        1: begin
                            cube_raddr      <= 13'(address);
                            expect_pipe[0]  = cube_expect(engine_frame, address);
                            expect_valid[0] = 1'b1;
                        end
                        default: ;
                    endcase
                end
                if (engine_timer == pass_delay) begin
                    // every read of the pass has been compared by now
                    if (cube_checks != 3 * WORDS)
                        fail($sformatf("%0d cube reads checked in pass %0d", cube_checks, passes_seen));
                    passes_done++;
                    pass_done     <= 1'b1;
                    cell_count    <= {4'hC, frame_number(engine_frame)};
                    sat_count     <= 16'h5A5A ^ {4'd0, frame_number(engine_frame)};
                    engine_active = 1'b0;
                end
            end else if (rogue_writes) begin
                // the cube must ignore the engine outside PASS
                cube_we    <= 8'hFF;
                cube_waddr <= 13'($urandom % WORDS);
                cube_wdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                cube_raddr <= 13'($urandom % WORDS);
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Monitors
    // ---------------------------------------------------------------------------

    int fill_starts = 0;

    always @(posedge proc_clk) begin
        if (!proc_rst) begin
            if (dut.port_we != 8'd0 && sched_status[1:0] != 2'd1 && sched_status[1:0] != 2'd3)
                fail("cube write outside FILL and PASS");
            if (fill_start) begin
                fill_starts++;
                if (sched_status[1:0] != 2'd1)
                    fail("fill_start outside FILL entry");
            end
            if (pass_start && sched_status[1:0] != 2'd3)
                fail("pass_start outside PASS entry");
        end
    end

    // a realignment request starts the restart within three proc cycles
    int realign_wait = 0;

    always @(posedge proc_clk) begin
        if (dut.realign && !dut.link_hold) begin
            realign_wait++;
            if (realign_wait == 4)
                fail("realignment request not answered within 3 proc cycles");
        end else begin
            realign_wait = 0;
        end
    end

    // ---------------------------------------------------------------------------
    // Expected descriptors
    // ---------------------------------------------------------------------------

    logic [63:0] plan [0:63];
    int          plan_count = 0;

    task automatic plan_output(input int index);
        logic [11:0] number;
        number = frame_number(index);
        plan[plan_count] = {4'd1, number, 16'd0, 4'hC, number, 16'h5A5A ^ {4'd0, number}};
        plan_count++;
        pass_plan[pass_plan_count] = index;
        pass_plan_count++;
    endtask

    task automatic plan_status(input int index, input int reason);
        plan[plan_count] = {4'd3, frame_number(index), 4'(reason), 44'd0};
        plan_count++;
    endtask

    // the gap after the restart that ends every power-up, with no frame before
    task automatic plan_first_gap(input int index_after);
        plan[plan_count] = {4'd4, frame_number(index_after), 4'd1, 12'd0, 32'd0};
        plan_count++;
    endtask

    task automatic plan_gap(input int index_before, input int index_after);
        plan[plan_count] = {4'd4, frame_number(index_after), 4'd0, frame_number(index_before), 32'd0};
        plan_count++;
    endtask

    function automatic string describe(input logic [63:0] desc);
        case (desc[63:60])
            4'd1:    return $sformatf("output frame %0d cells %h sat %h", desc[59:48], desc[31:16], desc[15:0]);
            4'd3:    return $sformatf("status frame %0d reason %0d", desc[59:48], desc[47:44]);
            4'd4: begin
                if (desc[44])
                    return $sformatf("gap none -> %0d", desc[59:48]);
                return $sformatf("gap %0d -> %0d", desc[43:32], desc[59:48]);
            end
            default: return $sformatf("unknown %h", desc);
        endcase
    endfunction

    // waits for the planned descriptors, then for strays
    task automatic check_descriptors(input int timeout_us);
        int waited;
        waited = 0;
        while (got_count < plan_count && waited < timeout_us) begin
            wait_us(1);
            waited++;
        end
        wait_us(20);
        for (int i = 0; i < got_count || i < plan_count; i++) begin
            if (i >= got_count)
                fail($sformatf("descriptor %0d missing: %s", i, describe(plan[i])));
            else if (i >= plan_count)
                fail($sformatf("descriptor %0d unexpected: %s", i, describe(got[i])));
            else if (got[i] !== plan[i])
                fail($sformatf("descriptor %0d: got %s, expected %s", i, describe(got[i]), describe(plan[i])));
            else
                $display("  descriptor %0d: %s", i, describe(got[i]));
        end
        if (passes_seen != pass_plan_count)
            fail($sformatf("%0d passes, %0d planned", passes_seen, pass_plan_count));
        if (status_lost != 32'(lost_expected))
            fail($sformatf("STATUS_LOST %0d, expected %0d", status_lost, lost_expected));
    endtask

    task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
        if (value !== expected)
            fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    endtask

    // ---------------------------------------------------------------------------
    // Link bring-up
    // ---------------------------------------------------------------------------

    time fault_time = 0;

    task automatic wait_link_up();
        int waited;
        waited = 0;
        while (!(link_status[0] && !link_rst) && waited < 100) begin
            wait_us(1);
            waited++;
        end
        if (waited >= 100)
            fail("link did not come up");
        else if (fault_time != 0)
            $display("  link aligned within %0d ns of the fault", ($time - fault_time) / 1000);
        wait_us(1);
    endtask

    task automatic power_up();
        ctrl_rst = 1'b1;
        #(200000);
        ctrl_rst = 1'b0;
        wait_link_up();
    endtask

    // ---------------------------------------------------------------------------
    // Gearing faults
    // ---------------------------------------------------------------------------

    // The primitive models see every edge alike, so a runt link clock pulse
    // that only part of the gearing counts is injected as its effect. An
    // ALIGNWD pulse on CLKDIVF holds SCLK back one edge clock period against
    // every IDDRX2F, and one on a single IDDRX2F moves that pin a bit later.
    // The pin is forced back to 0 rather than released, because Verilator
    // keeps the forced value of a port tied to a constant after a release.
    task automatic slip_divider();
        @(negedge dut.u_rx.link_eclk);
        fault_time = $time;
        force dut.u_rx.u_clkdiv.ALIGNWD = 1'b1;
        repeat (2) @(negedge dut.u_rx.link_eclk);
        force dut.u_rx.u_clkdiv.ALIGNWD = 1'b0;
    endtask

    task automatic slip_pair1();
        @(negedge dut.u_rx.link_eclk);
        fault_time = $time;
        force dut.u_rx.g_gear[1].u_iddr.ALIGNWD = 1'b1;
        repeat (2) @(negedge dut.u_rx.link_eclk);
        force dut.u_rx.g_gear[1].u_iddr.ALIGNWD = 1'b0;
    endtask

    time restart_time = 0;

    // polls every 100 ns, so the time it returns is that close
    task automatic wait_restart(input int count, input int timeout_us);
        int waited;
        waited = 0;
        while (link_restarts < 32'(count) && waited < 10 * timeout_us) begin
            #(100000);
            waited++;
        end
        if (link_restarts < 32'(count))
            fail($sformatf("no link restart by itself within %0d us", timeout_us));
        else if (fault_time != 0)
            $display("  link restart %0d within %0d ns of the fault", count, ($time - fault_time) / 1000);
        restart_time = $time;
    endtask

    // the link restarts by itself and two later frames pass intact
    task automatic expect_recovery(input int timeout_us, input int index);
        wait_restart(2, timeout_us);
        wait_link_up();
        put_good_frame(index);     put_idle(FRAME_GAP);
        put_good_frame(index + 1); put_idle(FRAME_GAP);
        check_descriptors(300);
        expect_value("LINK_RESTARTS", link_restarts, 2);
    endtask

    // ---------------------------------------------------------------------------
    // Tests
    // ---------------------------------------------------------------------------

    task automatic test_power_up();
        // no link clock when the resets end, as with the sensor head off
        link_stop = 1'b1;
        ctrl_rst  = 1'b1;
        #(200000);
        ctrl_rst = 1'b0;
        wait_us(15);
        if (!link_rst)
            fail("link released without a clock");
        if (link_alive)
            fail("link_alive without a clock");
        link_stop = 1'b0;
        wait_link_up();
        put_good_frame(0); put_idle(FRAME_GAP);
        put_good_frame(1); put_idle(FRAME_GAP);
        plan_first_gap(0);
        plan_output(0);
        plan_output(1);
        check_descriptors(200);
        expect_value("LINK_RESTARTS", link_restarts, 1);
        expect_value("FRAMES_PASSED", frames_passed, 2);
    endtask

    task automatic test_good_frames();
        power_up();
        plan_first_gap(4);
        for (int i = 4; i < 8; i++) begin
            put_good_frame(i);
            put_idle(FRAME_GAP);
            plan_output(i);
        end
        check_descriptors(300);
        expect_value("PACKETS_OK", packets_ok, 4 * NC);
        expect_value("FRAMES_PASSED", frames_passed, 4);
        expect_value("FRAMES_DROPPED", frames_dropped, 0);
        expect_value("CELL_COUNT", cell_count_last, {16'd0, 4'hC, frame_number(7)});
        expect_value("SAT_COUNT", sat_count_last, {16'd0, 16'h5A5A ^ {4'd0, frame_number(7)}});
        expect_value("SCHED_STATUS", sched_status, {4'd0, frame_number(7), 16'd0});
        if (pass_cycles < pass_delay + 1 || pass_cycles > pass_delay + 4)
            fail($sformatf("PASS_CYCLES %0d", pass_cycles));
        expect_value("fill_start pulses", fill_starts, 4);
    endtask

    task automatic test_crc_length();
        power_up();
        plan_first_gap(0);
        put_frame(0, 0, NC - 1, -1, 5, MOD_CRC);  put_idle(FRAME_GAP);
        put_good_frame(1);                        put_idle(FRAME_GAP);
        put_frame(2, 0, NC - 1, -1, 9, MOD_LONG); put_idle(FRAME_GAP);
        put_good_frame(3);                        put_idle(FRAME_GAP);
        plan_status(0, 1);
        plan_output(1);
        plan_status(2, 2);
        plan_output(3);
        check_descriptors(300);
        expect_value("CRC_ERRORS", crc_errors, 1);
        expect_value("LENGTH_ERRORS", length_errors, 1);
        expect_value("HEADER_ERRORS", header_errors, 0);
        expect_value("FRAMES_DROPPED", frames_dropped, 2);
        expect_value("LAST_DROP", last_drop, {4'd0, frame_number(2), 12'd0, 4'd2});
        expect_value("LINK_RESTARTS", link_restarts, 1);
    endtask

    // a sync pattern corrupted on pair 0 hides the packet
    task automatic test_lost_header();
        power_up();
        plan_first_gap(0);
        put_frame(0, 0, NC - 1, -1, 7, MOD_SYNC); put_idle(FRAME_GAP);
        put_good_frame(1);                        put_idle(FRAME_GAP);
        put_frame(2, 0, NC - 1, -1, 0, MOD_SYNC); put_idle(FRAME_GAP);
        put_good_frame(3);                        put_idle(FRAME_GAP);
        plan_status(0, 4);
        plan_output(1);
        plan_status(2, 7);
        plan_output(3);
        check_descriptors(300);
        expect_value("PACKETS_OK", packets_ok, 4 * NC - 2);
    endtask

    task automatic test_frame_number();
        power_up();
        plan_first_gap(0);
        put_frame(0, 0, NC - 1, -1, 0, MOD_FRAME_ALL); put_idle(FRAME_GAP);
        put_good_frame(1);                             put_idle(FRAME_GAP);
        put_frame(2, 0, NC - 1, -1, 0, MOD_FRAME_ONE); put_idle(FRAME_GAP);
        put_good_frame(3);                             put_idle(FRAME_GAP);
        plan_status(0, 1);
        plan_output(1);
        plan_status(2, 3);
        plan_output(3);
        check_descriptors(300);
        expect_value("CRC_ERRORS", crc_errors, 1);
        expect_value("HEADER_ERRORS", header_errors, 1);
    endtask

    // the next good packet is chirp 0 of the following frame, so the pending
    // flag takes that number minus one
    task automatic test_pending_chirp0();
        power_up();
        plan_first_gap(0);
        put_frame(0, 0, 0, -1, 0, MOD_CRC); put_idle(FRAME_GAP);
        put_good_frame(1);                  put_idle(FRAME_GAP);
        plan_status(0, 1);
        plan_output(1);
        check_descriptors(200);
    endtask

    // with the output side stalled behind the first gap and one flag, the
    // next two flags find the queue full
    task automatic test_queue_full();
        power_up();
        plan_first_gap(0);
        ready_block = 1'b1;
        put_frame(0, 0, NC - 1, -1, 3, MOD_CRC); put_idle(FRAME_GAP);
        put_frame(1, 0, NC - 1, -1, 3, MOD_CRC); put_idle(FRAME_GAP);
        put_frame(2, 0, NC - 1, -1, 3, MOD_CRC); put_idle(FRAME_GAP);
        wait_stream(stream_tail);
        wait_us(5);
        expect_value("FRAMES_DROPPED", frames_dropped, 3);
        ready_block = 1'b0;
        put_good_frame(3); put_idle(FRAME_GAP);
        plan_status(0, 1);
        plan_output(3);
        lost_expected = 2;
        check_descriptors(200);
        expect_value("LAST_DROP", last_drop, {4'd0, frame_number(2), 12'd0, 4'd1});
    endtask

    task automatic test_missing_last();
        power_up();
        plan_first_gap(0);
        put_frame(0, 0, NC - 1, NC - 1, -1, MOD_NONE); put_idle(FRAME_GAP);
        put_good_frame(1);                             put_idle(FRAME_GAP);
        plan_status(0, 5);
        plan_output(1);
        check_descriptors(200);
    endtask

    task automatic test_overrun();
        // the pass outlasts most of the next frame
        pass_delay = 1500;
        power_up();
        plan_first_gap(0);
        put_good_frame(0); put_idle(90);
        put_good_frame(1); put_idle(FRAME_GAP);
        put_good_frame(2); put_idle(FRAME_GAP);
        plan_output(0);
        plan_status(1, 8);
        plan_output(2);
        check_descriptors(300);
        expect_value("fill_start pulses", fill_starts, 2);
    endtask

    task automatic test_clock_stop_fill();
        int mark;
        power_up();
        plan_first_gap(0);
        plan_status(0, 6);
        plan_gap(0, 0);
        plan_output(1);
        put_frame(0, 0, 6, -1, -1, MOD_NONE);
        mark = stream_tail - 5;
        put_frame(0, 7, 8, -1, -1, MOD_NONE);
        wait_stream(mark);
        link_stop = 1'b1;
        wait_us(3);
        link_stop = 1'b0;
        wait_link_up();
        put_frame(0, 9, NC - 1, -1, -1, MOD_NONE); put_idle(FRAME_GAP);
        put_good_frame(1);                         put_idle(FRAME_GAP);
        check_descriptors(200);
        expect_value("LINK_RESTARTS", link_restarts, 2);
        expect_value("LINK_GAP", link_gap, {4'd0, frame_number(0), 4'd0, frame_number(0)});
    endtask

    task automatic test_clock_stop_between();
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_gap(0, 1);
        plan_output(1);
        put_good_frame(0); put_idle(FRAME_GAP);
        wait (got_count == 2);
        link_stop = 1'b1;
        wait_us(5);
        link_stop = 1'b0;
        wait_link_up();
        put_good_frame(1); put_idle(FRAME_GAP);
        check_descriptors(200);
        expect_value("LINK_RESTARTS", link_restarts, 2);
    endtask

    task automatic test_clock_stop_pass();
        pass_delay = 2500;
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_gap(0, 1);
        plan_output(1);
        put_good_frame(0); put_idle(FRAME_GAP);
        wait (pass_start);
        wait_us(2);
        link_stop = 1'b1;
        wait_us(3);
        link_stop = 1'b0;
        wait_link_up();
        if (sched_status[1:0] != 2'd3)
            fail("pass ended before the link came back");
        wait (got_count == 2);
        put_good_frame(1); put_idle(FRAME_GAP);
        check_descriptors(200);
    endtask

    // The link comes back during a long pass and the next frame arrives
    // while it runs: the gap and the overrun wait for the map, in that order.
    task automatic test_clock_stop_held();
        pass_delay = 3500;
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_gap(0, 1);
        plan_status(1, 8);
        plan_output(2);
        put_good_frame(0); put_idle(FRAME_GAP);
        wait (pass_start);
        wait_us(1);
        link_stop = 1'b1;
        wait_us(2);
        link_stop = 1'b0;
        wait_link_up();
        if (sched_status[1:0] != 2'd3)
            fail("pass ended before the link came back");
        put_good_frame(1); put_idle(FRAME_GAP);
        wait (got_count == 4);
        put_good_frame(2); put_idle(FRAME_GAP);
        check_descriptors(200);
    endtask

    // stale entries: the pointers are far from zero when the soft reset hits
    task automatic check_fifo_cleared();
        if (dut.u_fifo.rd_ptr !== 10'd0 || dut.u_fifo.wr_ptr !== 10'd0)
            fail($sformatf("FIFO pointers after restart: read %0d write %0d",
                           dut.u_fifo.rd_ptr, dut.u_fifo.wr_ptr));
    endtask

    task automatic test_soft_reset_fill();
        int mark;
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_output(1);
        plan_status(2, 6);
        plan_gap(2, 2);
        plan_output(3);
        put_good_frame(0); put_idle(FRAME_GAP);
        put_good_frame(1); put_idle(FRAME_GAP);
        put_frame(2, 0, 4, -1, -1, MOD_NONE);
        mark = stream_tail + 4;
        put_frame(2, 5, 9, -1, -1, MOD_NONE);
        wait_stream(mark);
        @(posedge proc_clk) link_soft_reset <= 1'b1;
        wait_us(2);
        @(posedge proc_clk) link_soft_reset <= 1'b0;
        wait (!link_rst);
        check_fifo_cleared();
        wait_link_up();
        put_frame(2, 10, NC - 1, -1, -1, MOD_NONE); put_idle(FRAME_GAP);
        put_good_frame(3);                          put_idle(FRAME_GAP);
        check_descriptors(300);
        expect_value("LINK_RESTARTS", link_restarts, 2);
    endtask

    task automatic test_soft_reset_between();
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_output(1);
        plan_gap(1, 2);
        plan_output(2);
        put_good_frame(0); put_idle(FRAME_GAP);
        put_good_frame(1); put_idle(FRAME_GAP);
        wait (got_count == 3);
        @(posedge proc_clk) link_soft_reset <= 1'b1;
        wait_us(2);
        @(posedge proc_clk) link_soft_reset <= 1'b0;
        wait (!link_rst);
        check_fifo_cleared();
        wait_link_up();
        put_good_frame(2); put_idle(FRAME_GAP);
        check_descriptors(300);
        expect_value("LINK_RESTARTS", link_restarts, 2);
    endtask

    task automatic test_output_busy();
        busy_cycles = 2500;
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_status(1, 9);
        plan_output(2);
        put_good_frame(0); put_idle(FRAME_GAP);
        put_good_frame(1); put_idle(FRAME_GAP);
        wait (got_count == 3);
        busy_cycles = 60;
        wait (!out_busy);
        put_good_frame(2); put_idle(FRAME_GAP);
        check_descriptors(200);
    endtask

    // A proc reset is flagged with the next good packet's number, if that
    // frame is newer than the last one reported before the reset.
    task automatic test_proc_reset_fill();
        int mark;
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_gap(0, 1);
        plan_status(1, 10);
        plan_output(2);
        put_good_frame(0); put_idle(FRAME_GAP);
        put_frame(1, 0, 7, -1, -1, MOD_NONE);
        mark = stream_tail;
        put_frame(1, 8, 9, -1, -1, MOD_NONE);
        wait_stream(mark);
        proc_rst_request = 1'b1;
        wait_us(1);
        proc_rst_request = 1'b0;
        wait_link_up();
        put_frame(1, 10, NC - 1, -1, -1, MOD_NONE); put_idle(FRAME_GAP);
        put_good_frame(2);                          put_idle(FRAME_GAP);
        check_descriptors(200);
        expect_value("LINK_RESTARTS", link_restarts, 1);
        expect_value("SCHED_STATUS", sched_status, {4'd0, frame_number(2), 16'd0});
    endtask

    task automatic test_proc_reset_pass();
        pass_delay = 2000;
        power_up();
        plan_first_gap(0);
        // the aborted pass of frame 1 has no output descriptor
        plan_output(0);
        plan_gap(0, 1);
        plan_status(1, 10);
        plan_output(2);
        pass_plan[1]    = 1;
        pass_plan[2]    = 2;
        pass_plan_count = 3;
        put_good_frame(0); put_idle(FRAME_GAP + 20);
        wait (got_count == 2);
        put_good_frame(1); put_idle(FRAME_GAP);
        wait (pass_start);
        wait_us(2);
        proc_rst_request = 1'b1;
        wait_us(1);
        proc_rst_request = 1'b0;
        wait_link_up();
        put_good_frame(2); put_idle(FRAME_GAP);
        check_descriptors(200);
        expect_value("completed passes", passes_done, 2);
    endtask

    // between frames nothing is lost, so nothing is flagged
    task automatic test_proc_reset_idle();
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_gap(0, 1);
        plan_output(1);
        put_good_frame(0); put_idle(FRAME_GAP);
        wait (got_count == 2);
        proc_rst_request = 1'b1;
        wait_us(1);
        proc_rst_request = 1'b0;
        wait_link_up();
        put_good_frame(1); put_idle(FRAME_GAP);
        check_descriptors(200);
        expect_value("FRAMES_DROPPED", frames_dropped, 0);
    endtask

    // the frame pair is inverted for one word inside chirp 5: the packet
    // ends as a length error when word alignment is lost
    task automatic test_frame_glitch();
        power_up();
        plan_first_gap(0);
        plan_status(0, 2);
        plan_output(1);
        put_frame(0, 0, NC - 1, -1, 5, MOD_GLITCH); put_idle(FRAME_GAP);
        put_good_frame(1);                          put_idle(FRAME_GAP);
        check_descriptors(200);
        expect_value("LENGTH_ERRORS", length_errors, 1);
    endtask

    // good packets of the next frame arrive in FILL: both frames are flagged
    task automatic test_frame_jump();
        power_up();
        plan_first_gap(0);
        plan_status(0, 11);
        plan_status(1, 7);
        plan_output(2);
        put_frame(0, 0, 7, -1, -1, MOD_NONE);
        put_frame(1, 8, NC - 1, -1, -1, MOD_NONE); put_idle(FRAME_GAP);
        put_good_frame(2);                         put_idle(FRAME_GAP);
        check_descriptors(200);
        expect_value("FRAMES_DROPPED", frames_dropped, 2);
    endtask

    // a wrong sync pattern on pairs 1 to 3 is a header error like any other
    task automatic test_sync_pair();
        power_up();
        plan_first_gap(0);
        put_frame(0, 0, NC - 1, -1, 7, MOD_SYNC_1);      put_idle(FRAME_GAP);
        put_good_frame(1);                               put_idle(FRAME_GAP);
        put_frame(2, 0, NC - 1, -1, 0, MOD_SYNC_3);      put_idle(FRAME_GAP);
        put_good_frame(3);                               put_idle(FRAME_GAP);
        put_frame(4, 0, NC - 1, -1, NC - 1, MOD_SYNC_2); put_idle(FRAME_GAP);
        put_good_frame(5);                               put_idle(FRAME_GAP);
        plan_status(0, 3);
        plan_output(1);
        plan_status(2, 3);
        plan_output(3);
        plan_status(4, 3);
        plan_output(5);
        check_descriptors(400);
        expect_value("HEADER_ERRORS", header_errors, 3);
        expect_value("PACKETS_OK", packets_ok, 6 * NC - 3);
        expect_value("LINK_RESTARTS", link_restarts, 1);
    endtask

    // The idle word after chirp 3 is wrong on pair 1 only. Chirp 3 ends with
    // a length error and chirp 4, framed by pair 0, is still received. With
    // forward-size packets the words without a whole idle word come within
    // the idle rule's bound.
    task automatic test_idle_pair();
        power_up();
        plan_first_gap(0);
        plan_status(0, 2);
        plan_output(1);
        put_frame(0, 0, NC - 1, -1, 3, MOD_IDLE_1); put_idle(FRAME_GAP);
        put_good_frame(1);                          put_idle(FRAME_GAP);
        check_descriptors(500);
        expect_value("PACKETS_OK", packets_ok, 2 * NC - 1);
        expect_value("LENGTH_ERRORS", length_errors, 1);
        expect_value("LINK_RESTARTS", link_restarts, 1);
    endtask

    // three header errors in a row are tolerated, the fourth restarts the link
    task automatic test_header_streak();
        power_up();
        plan_first_gap(0);
        plan_status(0, 3);
        plan_output(1);
        plan_status(2, 3);
        plan_gap(2, 3);
        plan_output(3);
        plan_output(4);
        for (int chirp = 0; chirp < NC; chirp++)
            put_packet(0, chirp, chirp >= 2 && chirp <= 4 ? MOD_SYNC_1 : MOD_NONE);
        put_idle(FRAME_GAP);
        put_good_frame(1); put_idle(FRAME_GAP);
        wait (got_count == 3);
        expect_value("LINK_RESTARTS", link_restarts, 1);
        expect_value("HEADER_ERRORS", header_errors, 3);
        for (int chirp = 0; chirp <= 5; chirp++)
            put_packet(2, chirp, chirp >= 2 ? MOD_SYNC_1 : MOD_NONE);
        put_idle(FRAME_GAP);
        expect_recovery(20, 3);
    endtask

    // The divider slips while the gearing starts at power-up. The words are
    // garbled from the first one on, and a later frame must arrive intact.
    task automatic test_glitch_startup();
        ctrl_rst = 1'b1;
        #(200000);
        ctrl_rst = 1'b0;
        @(negedge dut.eclk_stop);
        #(30000);
        if (!link_rst)
            fail("link released before the gearing start-up ended");
        slip_divider();
        #(200000);
        if (dut.u_rx.g_gear[0].u_iddr.transfer_clash !== 1'b1)
            fail("divider slip left the gearing in step");
        plan_first_gap(1);
        plan_output(1);
        plan_output(2);
        put_good_frame(0); put_idle(FRAME_GAP);
        expect_recovery(100, 1);
    endtask

    // the divider slips between frames after a clean start-up
    task automatic test_slip_divider();
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_gap(0, 2);
        plan_output(2);
        plan_output(3);
        put_good_frame(0); put_idle(FRAME_GAP);
        wait (got_count == 2);
        slip_divider();
        put_good_frame(1); put_idle(FRAME_GAP);
        expect_recovery(100, 2);
    endtask

    // Pair 1 slips by one bit between frames. Its headers fail from then on
    // and the header rule restarts the link well before the idle rule would.
    task automatic test_slip_pair();
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_gap(0, 1);
        plan_status(1, 3);
        plan_output(2);
        plan_output(3);
        put_good_frame(0); put_idle(FRAME_GAP);
        wait (got_count == 2);
        slip_pair1();
        put_frame(1, 0, 5, -1, -1, MOD_NONE); put_idle(FRAME_GAP);
        expect_recovery(100, 2);
        if (restart_time - fault_time > 64'd10_000_000)
            fail($sformatf("restart %0d ns after the slip", (restart_time - fault_time) / 1000));
    endtask

    // Pair 2 is held low between frames, so no idle word is whole. The link
    // restarts again and again, and the first run after the fault is cleared
    // holds.
    task automatic test_stuck_pair();
        power_up();
        plan_first_gap(0);
        plan_output(0);
        plan_gap(0, 1);
        plan_output(1);
        plan_output(2);
        put_good_frame(0); put_idle(FRAME_GAP);
        wait (got_count == 2);
        pair2_stuck = 1'b1;
        wait_restart(4, 200);
        pair2_stuck = 1'b0;
        wait_link_up();
        put_good_frame(1); put_idle(FRAME_GAP);
        put_good_frame(2); put_idle(FRAME_GAP);
        check_descriptors(300);
        expect_value("LINK_RESTARTS", link_restarts, 4);
    endtask

    // ---------------------------------------------------------------------------
    // Run
    // ---------------------------------------------------------------------------

    initial begin
        string packets_file;
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "good_frames";
        if (!$value$plusargs("PACKETS=%s", packets_file))
            packets_file = "packets.hex";
        $readmemh(packets_file, packets);
        if (packets[FRAMES*NC*4*WPP-1] === 32'hx)
            fail("packet file incomplete");

        if      (test_name == "power_up")           test_power_up();
        else if (test_name == "good_frames")        test_good_frames();
        else if (test_name == "crc_length")         test_crc_length();
        else if (test_name == "lost_header")        test_lost_header();
        else if (test_name == "frame_number")       test_frame_number();
        else if (test_name == "pending_chirp0")     test_pending_chirp0();
        else if (test_name == "queue_full")         test_queue_full();
        else if (test_name == "missing_last")       test_missing_last();
        else if (test_name == "overrun")            test_overrun();
        else if (test_name == "clock_stop_fill")    test_clock_stop_fill();
        else if (test_name == "clock_stop_between") test_clock_stop_between();
        else if (test_name == "clock_stop_pass")    test_clock_stop_pass();
        else if (test_name == "clock_stop_held")    test_clock_stop_held();
        else if (test_name == "soft_reset_fill")    test_soft_reset_fill();
        else if (test_name == "soft_reset_between") test_soft_reset_between();
        else if (test_name == "output_busy")        test_output_busy();
        else if (test_name == "proc_reset_fill")    test_proc_reset_fill();
        else if (test_name == "proc_reset_pass")    test_proc_reset_pass();
        else if (test_name == "proc_reset_idle")    test_proc_reset_idle();
        else if (test_name == "frame_jump")         test_frame_jump();
        else if (test_name == "frame_glitch")       test_frame_glitch();
        else if (test_name == "sync_pair")          test_sync_pair();
        else if (test_name == "header_streak")      test_header_streak();
        else if (test_name == "idle_pair")          test_idle_pair();
        else if (test_name == "glitch_startup")     test_glitch_startup();
        else if (test_name == "slip_divider")       test_slip_divider();
        else if (test_name == "slip_pair")          test_slip_pair();
        else if (test_name == "stuck_pair")         test_stuck_pair();
        else                                        fail($sformatf("unknown test %s", test_name));

        if (errors == 0)
            $display("RESULT PASS %s", test_name);
        else
            $display("RESULT FAIL %s (%0d errors)", test_name, errors);
        $finish;
    end

    initial begin
        #(64'd1_500_000_000);
        fail("time limit");
        $display("RESULT FAIL %s (%0d errors)", test_name, errors);
        $finish;
    end

endmodule
