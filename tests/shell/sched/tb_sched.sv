// ============================================================================
// tb_sched.sv
// Scheduler and output handshake block testbench
// ============================================================================

`timescale 1ps/1ps

module tb_sched;

    // ---------------------------------------------------------------------------
    // Geometry and encodings
    // ---------------------------------------------------------------------------

    localparam int NTX = 2;
    localparam int ND  = 8;
    localparam int NR  = 8;
    localparam int NC  = NTX * ND;

    localparam int PROC_HALF = 4444;
    localparam int TX_HALF   = 4000;

    localparam logic [1:0] ENTRY_HEADER = 2'd1;
    localparam logic [1:0] ENTRY_SAMPLE = 2'd2;
    localparam logic [1:0] ENTRY_END    = 2'd3;

    localparam logic [3:0] DESC_OUTPUT = 4'd1;
    localparam logic [3:0] DESC_STATUS = 4'd3;
    localparam logic [3:0] DESC_GAP    = 4'd4;

    localparam int REASON_RESTART = 12;

    // ---------------------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------------------

    logic proc_clk = 1'b0;
    logic proc_run = 1'b1;
    logic tx_clk   = 1'b0;
    logic tx_clk90 = 1'b0;
    logic eth_rxc  = 1'b0;

    always #(PROC_HALF) if (proc_run || proc_clk) proc_clk = !proc_clk;
    always #(TX_HALF)   tx_clk = !tx_clk;
    initial begin
        #(TX_HALF / 2);
        forever #(TX_HALF) tx_clk90 = !tx_clk90;
    end
    always #(TX_HALF + 3) eth_rxc = !eth_rxc;

    logic ctrl_rst = 1'b1;
    logic proc_rst = 1'b1;
    logic cfg_rst  = 1'b1;
    logic tx_rst   = 1'b1;
    logic rx_rst   = 1'b1;

    // ---------------------------------------------------------------------------
    // Scheduler
    // ---------------------------------------------------------------------------

    logic         link_run = 1'b1;
    logic         restart_begin = 1'b0;
    logic         entry_read;
    logic         entry_valid = 1'b0;
    logic [143:0] entry = '0;
    logic         fill_start, pass_start;
    logic         pass_done = 1'b0;
    logic [15:0]  cell_count = '0, sat_count = '0;
    logic         port_fill, port_read, port_engine, sample_we;
    logic [127:0] sample_data;
    logic         sched_desc_valid, sched_desc_ready, out_busy;
    logic [63:0]  sched_desc_data;
    logic [31:0]  sched_status, frames_passed, frames_dropped, last_drop, pass_cycles;
    logic [31:0]  sat_count_last, cell_count_last, status_lost, link_gap;
    logic [31:0]  number_restarts;
    logic         frame_output_toggle, frame_dropped_toggle;

    rdp_frame_sched u_sched (
        .clk              (proc_clk),
        .rst              (proc_rst),
        .cfg_rst          (cfg_rst),
        .geom_nc          (8'(NC)),
        .link_run         (link_run),
        .entry_read       (entry_read),
        .entry_valid      (entry_valid),
        .entry            (entry),
        .restart_begin    (restart_begin),
        .fill_start       (fill_start),
        .pass_start       (pass_start),
        .pass_done        (pass_done),
        .cell_count       (cell_count),
        .sat_count        (sat_count),
        .port_fill        (port_fill),
        .port_read        (port_read),
        .port_engine      (port_engine),
        .sample_we        (sample_we),
        .sample_data      (sample_data),
        .desc_valid       (sched_desc_valid),
        .desc_ready       (sched_desc_ready),
        .desc_data        (sched_desc_data),
        .out_busy         (out_busy),
        .sched_status     (sched_status),
        .frames_passed    (frames_passed),
        .frames_dropped   (frames_dropped),
        .last_drop        (last_drop),
        .pass_cycles      (pass_cycles),
        .sat_count_last   (sat_count_last),
        .cell_count_last  (cell_count_last),
        .status_lost      (status_lost),
        .link_gap         (link_gap),
        .number_restarts  (number_restarts),
        .frame_output_toggle  (frame_output_toggle),
        .frame_dropped_toggle (frame_dropped_toggle)
    );

    // ---------------------------------------------------------------------------
    // Ethernet, descriptors from the scheduler or from the testbench
    // ---------------------------------------------------------------------------

    logic         direct = 1'b0;
    logic         direct_valid = 1'b0;
    logic [63:0]  direct_data = '0;

    logic         map_we = 1'b0, cell_we = 1'b0, cvec_we = 1'b0;
    logic [12:0]  map_addr = '0;
    logic [15:0]  map_data = '0;
    logic [7:0]   cell_addr = '0;
    logic [35:0]  cell_data = '0;
    logic [9:0]   cvec_addr = '0;
    logic [127:0] cvec_data = '0;
    logic         desc_valid, desc_ready;
    logic [63:0]  desc_data;
    logic [1:0]   geom_variant = 2'd0;
    logic [1:0]   geom_ntx = 2'(NTX);
    logic [6:0]   geom_nd = 7'(ND);
    logic [7:0]   geom_nr = 8'(NR);
    logic [12:0]  geom_map_words = 13'(NR * ND);
    logic         rx_clk;
    logic [47:0]  dev_mac = 48'h0200_0000_0001, host_mac = 48'h0200_0000_0002;
    logic [31:0]  dev_ip = 32'h0A00_0002, host_ip = 32'h0A00_0001;
    logic [15:0]  src_port = 16'd50000, dst_port = 16'd50001;
    logic         eth_txc, eth_tx_ctl;
    logic [3:0]   eth_txd;
    logic         eth_rx_ctl = 1'b0;
    logic [3:0]   eth_rxd = '0;
    logic [31:0]  datagrams_sent, frames_sent, output_dropped, arp_replies;
    logic [31:0]  rx_frames, rx_fcs_errors, arp_requests, arp_dropped;
    logic         arp_dropped_toggle;

    assign desc_valid       = direct ? direct_valid : sched_desc_valid;
    assign desc_data        = direct ? direct_data : sched_desc_data;
    assign sched_desc_ready = desc_ready && !direct;

    rdp_ethernet u_eth (.*);

    // ---------------------------------------------------------------------------
    // Error reporting
    // ---------------------------------------------------------------------------

    string  test_name;
    int     errors = 0;
    longint time_limit = 64'd200_000_000;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t ps: %s", $time, message);
    endtask

    task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
        if (value !== expected)
            fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    endtask

    // ---------------------------------------------------------------------------
    // Link FIFO stand-in, one entry per read a cycle later
    // ---------------------------------------------------------------------------

    logic [143:0] fifo [$];
    int           reads = 0;

    // proc cycle count, read before the edge's update by every process
    int cycle = 0;

    always @(posedge proc_clk)
        cycle <= cycle + 1;

    // read cycles of the chirp-0 header and end of one watched frame
    logic [11:0] watch_frame = '0;
    int          watch_header_read = -1;
    int          watch_end_read = -1;

    always @(posedge proc_clk or posedge proc_rst) begin
        logic [143:0] next;
        if (proc_rst) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= 1'b0;
            if (entry_read && fifo.size() != 0) begin
                next = fifo.pop_front();
                if (next[143:142] != ENTRY_SAMPLE && next[11:0] == watch_frame && next[23:16] == 8'd0) begin
                    if (next[143:142] == ENTRY_HEADER)
                        watch_header_read = cycle;
                    else
                        watch_end_read = cycle;
                end
                entry       <= next;
                entry_valid <= 1'b1;
                reads++;
            end
        end
    end

    function automatic logic [31:0] header_word(input logic [11:0] frame, input int chirp);
        return {8'hA5, 8'(chirp), 2'(chirp % NTX), 2'd0, frame};
    endfunction

    task automatic put_header(input logic [11:0] frame, input int chirp);
        fifo.push_back({ENTRY_HEADER, 14'd0, 96'd0, header_word(frame, chirp)});
    endtask

    task automatic put_sample(input logic [11:0] frame, input int chirp, input int range);
        fifo.push_back({ENTRY_SAMPLE, 14'd0, {4{frame, 4'(chirp), 8'(range), 8'h5A}}});
    endtask

    // status 0 OK, 1 CRC, 2 length, 3 header
    task automatic put_end(input logic [11:0] frame, input int chirp, input int status);
        fifo.push_back({ENTRY_END, 2'(status), 108'd0, header_word(frame, chirp)});
    endtask

    task automatic put_packet(input logic [11:0] frame, input int chirp, input int status);
        put_header(frame, chirp);
        for (int r = 0; r < NR; r++)
            put_sample(frame, chirp, r);
        put_end(frame, chirp, status);
    endtask

    task automatic wait_cycle(input int target);
        while (cycle < target) begin
            @(posedge proc_clk);
            #100;
        end
    endtask

    // one good packet at link pace, its header read in cycle first and its
    // end in cycle last
    task automatic put_paced_packet(input logic [11:0] frame, input int chirp, input int first, input int last);
        wait_cycle(first);
        put_header(frame, chirp);
        for (int r = 0; r < NR; r++) begin
            wait_cycle(first + (r + 1) * (last - first) / (NR + 1));
            put_sample(frame, chirp, r);
        end
        wait_cycle(last);
        put_end(frame, chirp, 0);
    endtask

    task automatic put_frame(input logic [11:0] frame, input int bad_chirp, input int status);
        for (int c = 0; c < NC; c++)
            put_packet(frame, c, c == bad_chirp ? status : 0);
    endtask

    // a whole frame, drained and given time for its output
    task automatic run_frame(input logic [11:0] frame);
        put_frame(frame, -1, 0);
        drain(2000);
        wait_tx(3000);
    endtask

    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while ((fifo.size() != 0 || entry_valid) && waited < limit) begin
            @(posedge proc_clk);
            waited++;
        end
        if (waited >= limit)
            fail("FIFO not drained");
        repeat (20) @(posedge proc_clk);
    endtask

    // ---------------------------------------------------------------------------
    // Engine stand-in
    // ---------------------------------------------------------------------------

    int pass_delay = 300;
    int pass_cells = 40;
    int passes = 0;
    int samples_written = 0;
    int start_cycle = -1;
    int done_cycle = -1;

    initial begin
        forever begin
            @(posedge proc_clk);
            if (pass_start) begin
                passes++;
                start_cycle = cycle;
                repeat (pass_delay) @(posedge proc_clk);
                if (!proc_rst) begin
                    done_cycle = cycle;
                    cell_count <= 16'(pass_cells);
                    sat_count  <= 16'd0;
                    pass_done  <= 1'b1;
                    @(posedge proc_clk);
                    pass_done  <= 1'b0;
                end
            end
        end
    end

    always @(posedge proc_clk)
        if (sample_we)
            samples_written++;

    // Cube contents of each pass: every sample of one frame, in chirp and
    // range order, as the stand-in FIFO wrote them
    logic [11:0] fill_frame;
    int          fill_samples = 0;
    bit          fill_mixed = 1'b0;
    logic [11:0] passed_frame [0:63];
    int          passed_count = 0;

    always @(posedge proc_clk) begin
        if (fill_start) begin
            fill_samples = 0;
            fill_mixed   = 1'b0;
        end
        if (sample_we) begin
            if (fill_samples == 0)
                fill_frame = sample_data[127:116];
            if (sample_data[127:116] != fill_frame || sample_data[115:112] != 4'(fill_samples / NR)
                || sample_data[111:104] != 8'(fill_samples % NR))
                fill_mixed = 1'b1;
            fill_samples++;
        end
        if (pass_start && !proc_rst) begin
            if (fill_samples != NC * NR || fill_mixed)
                fail($sformatf("pass of frame %0d with %0d samples, mixed %0d", fill_frame, fill_samples,
                               fill_mixed));
            if (passed_count < 64)
                passed_frame[passed_count] = fill_frame;
            passed_count++;
        end
    end

    // Each event toggle flips in exactly the edges that set its posts. The
    // posts are read one edge later, unless the ctrl reset has cleared them.
    int   dropped_events = 0;
    logic output_before  = 1'b0;
    logic dropped_before = 1'b0;

    always @(posedge proc_clk) begin
        logic status_posted;
        status_posted = u_sched.post_restart || u_sched.post_pending || u_sched.post_flag
                     || u_sched.post_second;
        if (!cfg_rst && (frame_output_toggle != output_before) != u_sched.post_output)
            fail($sformatf("frame output toggle %b after %b with the map post at %b", frame_output_toggle,
                           output_before, u_sched.post_output));
        if (!cfg_rst && (frame_dropped_toggle != dropped_before) != status_posted)
            fail($sformatf("frame dropped toggle %b after %b with a status post at %b", frame_dropped_toggle,
                           dropped_before, status_posted));
        if (frame_dropped_toggle != dropped_before)
            dropped_events++;
        output_before  = frame_output_toggle;
        dropped_before = frame_dropped_toggle;
    end

    // ---------------------------------------------------------------------------
    // Output monitors
    // ---------------------------------------------------------------------------

    // descriptors as the framer receives them, and datagrams as they leave
    logic [63:0] taken [0:63];
    int          taken_count = 0;
    logic [11:0] sent_frame [0:63];
    int          sent_seen = 0;

    always @(posedge tx_clk) begin
        if (!tx_rst && u_eth.u_framer.desc_valid) begin
            if (taken_count < 64)
                taken[taken_count] = u_eth.u_framer.desc_data;
            taken_count++;
        end
        if (!tx_rst && u_eth.u_framer.datagram_sent) begin
            if (sent_seen < 64)
                sent_frame[sent_seen] = u_eth.u_framer.job_frame;
            sent_seen++;
        end
    end

    // The engine never starts while the framer holds a map.
    logic map_held;

    assign map_held = (u_eth.u_framer.job_active && u_eth.u_framer.job_type == DESC_OUTPUT)
                   || (u_eth.u_framer.desc_full && u_eth.u_framer.slot[63:60] == DESC_OUTPUT);

    always @(posedge proc_clk)
        if (!proc_rst && pass_start && map_held)
            fail("pass_start while the framer holds a map");

    // Map and status frame numbers increase strictly, except at the status
    // of a numbering restart, which marks the break.
    logic [11:0] last_number;
    logic        last_known = 1'b0;

    always @(posedge tx_clk) begin
        if (!tx_rst && u_eth.u_framer.desc_valid
            && (u_eth.u_framer.desc_data[63:60] == DESC_OUTPUT
                || u_eth.u_framer.desc_data[63:60] == DESC_STATUS)) begin
            if (last_known && !(u_eth.u_framer.desc_data[63:60] == DESC_STATUS
                                && u_eth.u_framer.desc_data[47:44] == 4'(REASON_RESTART))
                && (u_eth.u_framer.desc_data[59:48] == last_number
                    || 12'(u_eth.u_framer.desc_data[59:48] - last_number) >= 12'd2048))
                fail($sformatf("descriptor for frame %0d after frame %0d",
                               u_eth.u_framer.desc_data[59:48], last_number));
            last_number = u_eth.u_framer.desc_data[59:48];
            last_known  = 1'b1;
        end
    end

    function automatic string describe(input logic [63:0] desc);
        case (desc[63:60])
            4'd1:    return $sformatf("map %0d", desc[59:48]);
            4'd3:    return $sformatf("status %0d reason %0d", desc[59:48], desc[47:44]);
            4'd4:    return $sformatf("gap -> %0d", desc[59:48]);
            default: return $sformatf("unknown %h", desc);
        endcase
    endfunction

    function automatic logic [63:0] map_of(input logic [11:0] frame);
        return {DESC_OUTPUT, frame, 48'd0};
    endfunction

    function automatic logic [63:0] status_of(input logic [11:0] frame, input int reason);
        return {DESC_STATUS, frame, 4'(reason), 44'd0};
    endfunction

    function automatic logic [63:0] gap_of(input logic [11:0] after);
        return {DESC_GAP, after, 48'd0};
    endfunction

    // descriptors the framer should take, compared by type, frame and reason
    logic [63:0] plan [0:63];
    int          plan_count = 0;

    task automatic plan_add(input logic [63:0] desc);
        plan[plan_count] = desc;
        plan_count++;
    endtask

    task automatic expect_taken();
        logic [63:0] got, want;
        for (int i = 0; i < taken_count || i < plan_count; i++) begin
            got  = taken[i];
            want = plan[i];
            if (i >= taken_count)
                fail($sformatf("descriptor %0d missing: %s", i, describe(want)));
            else if (i >= plan_count)
                fail($sformatf("descriptor %0d unexpected: %s", i, describe(got)));
            else if (got[63:44] !== want[63:44])
                fail($sformatf("descriptor %0d: got %s, expected %s", i, describe(got), describe(want)));
            else
                $display("  descriptor %0d: %s", i, describe(got));
        end
    endtask

    // every map names the frame whose samples its pass read
    task automatic expect_passes();
        int maps;
        maps = 0;
        for (int i = 0; i < taken_count && i < 64; i++)
            if (taken[i][63:60] == DESC_OUTPUT) begin
                if (maps >= passed_count)
                    fail($sformatf("map %0d without a pass", taken[i][59:48]));
                else if (taken[i][59:48] != passed_frame[maps])
                    fail($sformatf("map %0d after the pass of frame %0d", taken[i][59:48], passed_frame[maps]));
                maps++;
            end
        expect_value("passes", passed_count, maps);
    endtask

    // registers after a numbering restart of the sensor head
    task automatic expect_restart_registers(input int restarts, input int dropped, input logic [11:0] drop_frame,
                                            input int drop_reason, input logic [11:0] last);
        expect_value("NUMBER_RESTARTS", number_restarts, restarts);
        expect_value("FRAMES_DROPPED", frames_dropped, dropped);
        expect_value("frame dropped events", dropped_events, dropped);
        expect_value("LAST_DROP", last_drop, {4'd0, drop_frame, 12'd0, 4'(drop_reason)});
        expect_value("SCHED_STATUS frame", 32'(sched_status[27:16]), 32'(last));
    endtask

    // ---------------------------------------------------------------------------
    // Bring-up and direct descriptors
    // ---------------------------------------------------------------------------

    task automatic power_up();
        repeat (4) @(posedge proc_clk);
        ctrl_rst = 1'b0;
        repeat (2) @(posedge proc_clk);
        #100 cfg_rst = 1'b0;
        repeat (2) @(posedge proc_clk);
        #100 proc_rst = 1'b0;
        @(posedge tx_clk);
        #100 tx_rst = 1'b0;
        rx_rst = 1'b0;
        repeat (20) @(posedge proc_clk);
    endtask

    task automatic proc_reset(input int cycles);
        @(posedge proc_clk);
        #1234 proc_rst = 1'b1;
        repeat (cycles) @(posedge proc_clk);
        #100 proc_rst = 1'b0;
    endtask

    task automatic post(input logic [63:0] data);
        direct_data  = data;
        direct_valid = 1'b1;
        while (desc_ready !== 1'b1) begin
            @(posedge proc_clk);
            #100;
        end
        @(posedge proc_clk);
        #100 direct_valid = 1'b0;
    endtask

    task automatic wait_tx(input int cycles);
        repeat (cycles) @(posedge tx_clk);
    endtask

    // asserted between edges, released just after one
    task automatic tx_reset(input int cycles);
        #1717 tx_rst = 1'b1;
        wait_tx(cycles);
        #100 tx_rst = 1'b0;
    endtask

    // no pass, and the queue, the handshake and the framer empty, for 50
    // eth_tx cycles
    task automatic wait_settled(input int limit);
        int quiet, waited;
        quiet  = 0;
        waited = 0;
        while (quiet < 50 && waited < limit) begin
            @(posedge tx_clk);
            waited++;
            if (sched_status[1:0] == 2'd3 || sched_desc_valid || out_busy || u_eth.u_framer.job_active
                || u_eth.u_framer.desc_full)
                quiet = 0;
            else
                quiet++;
        end
        if (waited >= limit)
            fail("pass or output never ended");
    endtask

    task automatic wait_pass_start(input int limit);
        int waited;
        waited = 0;
        while (!pass_start && waited < limit) begin
            @(posedge proc_clk);
            waited++;
        end
        if (waited >= limit)
            fail("no pass_start");
        #100;
    endtask

    task automatic wait_framer_data(input logic [3:0] job, input int limit);
        int waited;
        waited = 0;
        while (!(u_eth.u_framer.state == 3 && u_eth.u_framer.job_type == job && !u_eth.u_framer.is_arp)
               && waited < limit) begin
            @(posedge tx_clk);
            waited++;
        end
        if (waited >= limit)
            fail("framer never sent the job");
    endtask

    // ---------------------------------------------------------------------------
    // Tests
    // ---------------------------------------------------------------------------

    // A packet of N_r + 2 entries is read in at most N_r + 4 cycles.
    task automatic test_read_rate();
        int cycles;
        power_up();
        put_frame(12'd100, -1, 0);
        cycles = 0;
        while (fifo.size() != 0) begin
            @(posedge proc_clk);
            cycles++;
        end
        $display("  %0d entries read in %0d cycles", NC * (NR + 2), cycles);
        if (cycles > NC * (NR + 4) + 4)
            fail($sformatf("%0d cycles for %0d packets of %0d entries, at most %0d allowed",
                           cycles, NC, NR + 2, NC * (NR + 4) + 4));
        drain(1000);
        wait_tx(4000);
        expect_value("samples written", samples_written, NC * NR);
        plan_add(map_of(12'd100));
        expect_taken();
        expect_value("FRAMES_PASSED", frames_passed, 1);
    endtask

    // A frame whose number has been reported is never reported again.
    task automatic test_stale_number();
        power_up();
        put_frame(12'd200, -1, 0);
        drain(2000);
        wait_tx(4000);
        put_frame(12'd200, -1, 0);
        drain(2000);
        put_frame(12'd199, 3, 1);
        drain(2000);
        put_frame(12'd201, -1, 0);
        drain(2000);
        wait_tx(4000);
        plan_add(map_of(12'd200));
        plan_add(map_of(12'd201));
        expect_taken();
        expect_value("FRAMES_PASSED", frames_passed, 2);
        expect_value("FRAMES_DROPPED", frames_dropped, 0);
    endtask

    // A proc reset keeps the descriptors queued behind the one in flight.
    task automatic test_proc_reset_queue();
        power_up();
        tx_rst = 1'b1;
        put_frame(12'd300, 1, 1);
        put_frame(12'd301, 1, 1);
        put_frame(12'd302, 1, 1);
        drain(4000);
        expect_value("FRAMES_DROPPED", frames_dropped, 3);
        proc_reset(4);
        repeat (20) @(posedge proc_clk);
        @(posedge tx_clk);
        #100 tx_rst = 1'b0;
        wait_tx(2000);
        put_frame(12'd303, -1, 0);
        drain(2000);
        wait_tx(4000);
        plan_add(status_of(12'd301, 1));
        plan_add(status_of(12'd302, 1));
        plan_add(map_of(12'd303));
        expect_taken();
        expect_value("OUTPUT_DROPPED", output_dropped, 1);
        expect_value("STATUS_LOST", status_lost, 0);
    endtask

    // The job on the pins and the descriptor in the slot are both counted.
    task automatic test_slot_reset();
        power_up();
        direct = 1'b1;
        post(status_of(12'd400, 1));
        post(map_of(12'd401));
        wait_framer_data(DESC_STATUS, 2000);
        repeat (40)
            if (!u_eth.u_framer.desc_full)
                @(posedge tx_clk);
        if (!u_eth.u_framer.desc_full || u_eth.u_framer.state != 3)
            fail("map not waiting in the slot while the status is sent");
        tx_reset(30);
        wait_tx(60);
        expect_value("OUTPUT_DROPPED", output_dropped, 2);
        expect_value("DATAGRAMS_SENT", datagrams_sent, 0);
        expect_value("out_busy", 32'(out_busy), 0);
        post(status_of(12'd402, 2));
        wait_tx(400);
        expect_value("DATAGRAMS_SENT", datagrams_sent, 1);
        expect_value("OUTPUT_DROPPED", output_dropped, 2);
        if (sent_seen != 1 || sent_frame[0] != 12'd402)
            fail("status of frame 402 not the only datagram sent");
    endtask

    // A request eth_tx took and finished before the reset is not counted.
    task automatic test_ack_race();
        power_up();
        direct = 1'b1;
        post(status_of(12'd500, 1));
        while (!u_eth.u_framer.desc_valid)
            @(posedge tx_clk);
        proc_run = 1'b0;
        while (sent_seen == 0)
            @(posedge tx_clk);
        wait_tx(5);
        tx_reset(10);
        wait_tx(20);
        proc_run = 1'b1;
        wait_tx(60);
        expect_value("OUTPUT_DROPPED", output_dropped, 0);
        post(status_of(12'd501, 1));
        wait_tx(400);
        expect_value("OUTPUT_DROPPED", output_dropped, 0);
        expect_value("datagrams seen", sent_seen, 2);
    endtask

    // A request posted during the reset is counted once at release.
    task automatic test_pending_release();
        power_up();
        direct = 1'b1;
        tx_rst = 1'b1;
        post(status_of(12'd600, 1));
        wait_tx(20);
        #100 tx_rst = 1'b0;
        wait_tx(60);
        expect_value("OUTPUT_DROPPED", output_dropped, 1);
        expect_value("DATAGRAMS_SENT", datagrams_sent, 0);
        post(status_of(12'd601, 1));
        wait_tx(400);
        expect_value("DATAGRAMS_SENT", datagrams_sent, 1);
    endtask

    // A frame that completes while the previous map is on the pins is flagged.
    task automatic test_output_busy();
        power_up();
        pass_delay = 20;
        put_frame(12'd700, -1, 0);
        while (!map_held)
            @(posedge proc_clk);
        put_frame(12'd701, -1, 0);
        drain(4000);
        wait_tx(8000);
        plan_add(map_of(12'd700));
        plan_add(status_of(12'd701, 9));
        expect_taken();
    endtask

    // The sensor head restarts at 0 in the middle of frame 2002. Frame 0 is
    // dropped without a report, frame 1 posts the restart status for 0 and
    // is passed.
    task automatic test_restart_zero();
        power_up();
        run_frame(12'd2000);
        run_frame(12'd2001);
        for (int c = 0; c < 6; c++)
            put_packet(12'd2002, c, 0);
        run_frame(12'd0);
        expect_value("NUMBER_RESTARTS after the stale frame", number_restarts, 0);
        expect_value("SCHED_STATUS frame after the stale frame", 32'(sched_status[27:16]), 2002);

        // the restart status moves the last reported number back at once
        for (int c = 0; c < 4; c++)
            put_packet(12'd1, c, 0);
        drain(2000);
        expect_value("SCHED_STATUS in FILL of frame 1", sched_status, {4'd0, 12'd0, 14'd0, 2'd1});
        expect_value("NUMBER_RESTARTS in FILL of frame 1", number_restarts, 1);
        for (int c = 4; c < NC; c++)
            put_packet(12'd1, c, 0);
        drain(2000);
        wait_tx(3000);
        run_frame(12'd2);
        plan_add(map_of(12'd2000));
        plan_add(map_of(12'd2001));
        plan_add(status_of(12'd2002, 5));
        plan_add(status_of(12'd0, REASON_RESTART));
        plan_add(map_of(12'd1));
        plan_add(map_of(12'd2));
        expect_taken();
        expect_passes();
        expect_value("FRAMES_PASSED", frames_passed, 4);
        expect_restart_registers(1, 2, 12'd0, REASON_RESTART, 12'd2);
    endtask

    // A restart one below the last reported number reports that number
    // again, after the restart status.
    task automatic test_restart_older();
        power_up();
        run_frame(12'd2999);
        run_frame(12'd3000);
        run_frame(12'd2999);
        run_frame(12'd3000);
        run_frame(12'd3001);
        plan_add(map_of(12'd2999));
        plan_add(map_of(12'd3000));
        plan_add(status_of(12'd2999, REASON_RESTART));
        plan_add(map_of(12'd3000));
        plan_add(map_of(12'd3001));
        expect_taken();
        expect_passes();
        expect_value("FRAMES_PASSED", frames_passed, 4);
        expect_restart_registers(1, 1, 12'd2999, REASON_RESTART, 12'd3001);
    endtask

    // A single repeated frame is dropped without a report and starts no
    // new numbering. Its later packet ends are not flagged.
    task automatic test_repeat_once();
        power_up();
        run_frame(12'd100);
        run_frame(12'd101);
        run_frame(12'd101);
        run_frame(12'd102);
        run_frame(12'd103);
        plan_add(map_of(12'd100));
        plan_add(map_of(12'd101));
        plan_add(map_of(12'd102));
        plan_add(map_of(12'd103));
        expect_taken();
        expect_passes();
        expect_value("FRAMES_PASSED", frames_passed, 4);
        expect_restart_registers(0, 0, 12'd0, 0, 12'd103);
    endtask

    // Each stale frame replaces the candidate: 11 after 10 and 20 is stale
    // again, and 12 after 11 starts the new numbering.
    task automatic test_stale_apart();
        power_up();
        run_frame(12'd499);
        run_frame(12'd500);
        run_frame(12'd10);
        run_frame(12'd20);
        expect_value("NUMBER_RESTARTS after two stale frames", number_restarts, 0);
        run_frame(12'd11);
        run_frame(12'd12);
        run_frame(12'd13);
        plan_add(map_of(12'd499));
        plan_add(map_of(12'd500));
        plan_add(status_of(12'd11, REASON_RESTART));
        plan_add(map_of(12'd12));
        plan_add(map_of(12'd13));
        expect_taken();
        expect_passes();
        expect_restart_registers(1, 1, 12'd11, REASON_RESTART, 12'd13);
    endtask

    // A newer frame clears the candidate, so 301 after 300 and 601 is
    // stale, and only 302 starts the new numbering.
    task automatic test_candidate_cleared();
        power_up();
        run_frame(12'd600);
        run_frame(12'd300);
        run_frame(12'd601);
        run_frame(12'd301);
        expect_value("NUMBER_RESTARTS after the cleared candidate", number_restarts, 0);
        run_frame(12'd302);
        plan_add(map_of(12'd600));
        plan_add(map_of(12'd601));
        plan_add(status_of(12'd301, REASON_RESTART));
        plan_add(map_of(12'd302));
        expect_taken();
        expect_passes();
        expect_restart_registers(1, 1, 12'd301, REASON_RESTART, 12'd302);
    endtask

    // A link restart keeps the candidate. The gap that the restart frame's
    // chirp 0 closes follows the restart status and starts at the candidate.
    task automatic test_restart_link_gap();
        power_up();
        run_frame(12'd2999);
        run_frame(12'd3000);
        run_frame(12'd2999);
        @(posedge proc_clk);
        #100 restart_begin = 1'b1;
        @(posedge proc_clk);
        #100 restart_begin = 1'b0;
        repeat (20) @(posedge proc_clk);
        run_frame(12'd3000);
        run_frame(12'd3001);
        plan_add(map_of(12'd2999));
        plan_add(map_of(12'd3000));
        plan_add(status_of(12'd2999, REASON_RESTART));
        plan_add(gap_of(12'd3000));
        plan_add(map_of(12'd3000));
        plan_add(map_of(12'd3001));
        expect_taken();
        expect_passes();
        expect_value("gap first item", 32'(taken[3][43:32]), 2999);
        expect_value("gap first item valid", 32'(taken[3][44]), 0);
        expect_value("LINK_GAP", link_gap, {4'd0, 12'd3000, 3'd0, 1'b0, 12'd2999});
        expect_restart_registers(1, 1, 12'd2999, REASON_RESTART, 12'd3001);
    endtask

    // A proc reset clears the candidate. The reason-10 flag it holds names
    // frame 50, which is not newer than 700, and is discarded.
    task automatic test_restart_proc_reset();
        power_up();
        run_frame(12'd699);
        run_frame(12'd700);
        run_frame(12'd50);
        proc_reset(4);
        repeat (20) @(posedge proc_clk);
        run_frame(12'd51);
        expect_value("NUMBER_RESTARTS after the proc reset", number_restarts, 0);
        run_frame(12'd52);
        run_frame(12'd53);
        plan_add(map_of(12'd699));
        plan_add(map_of(12'd700));
        plan_add(status_of(12'd51, REASON_RESTART));
        plan_add(map_of(12'd52));
        plan_add(map_of(12'd53));
        expect_taken();
        expect_passes();
        expect_value("FRAMES_PASSED", frames_passed, 2);
        expect_value("NUMBER_RESTARTS", number_restarts, 1);
        expect_value("LAST_DROP", last_drop, {4'd0, 12'd51, 12'd0, 4'(REASON_RESTART)});
        expect_value("SCHED_STATUS frame", 32'(sched_status[27:16]), 32'd53);
    endtask

    // descriptors taken from index first on against the plan from plan_first
    task automatic expect_taken_since(input int first, input int plan_first, input string label);
        logic [63:0] got, want;
        for (int i = 0; first + i < taken_count || plan_first + i < plan_count; i++) begin
            got  = taken[first + i];
            want = plan[plan_first + i];
            if (first + i >= taken_count)
                fail($sformatf("%s: descriptor %0d missing: %s", label, i, describe(want)));
            else if (plan_first + i >= plan_count)
                fail($sformatf("%s: descriptor %0d unexpected: %s", label, i, describe(got)));
            else if (got[63:44] !== want[63:44])
                fail($sformatf("%s: descriptor %0d is %s, expected %s", label, i, describe(got), describe(want)));
            else
                $display("  %s: descriptor %0d: %s", label, i, describe(got));
        end
    endtask

    // statuses naming frame from index first on, and the reason of the last
    task automatic reports_of(input logic [11:0] frame, input int first, output int reports, output int reason);
        reports = 0;
        reason  = 0;
        for (int i = first; i < taken_count && i < 64; i++)
            if (taken[i][63:60] == DESC_STATUS && taken[i][59:48] == frame) begin
                reports++;
                reason = int'(taken[i][47:44]);
            end
    endtask

    // Chirp 0 of frame f + 1 is read during the pass of f up to its end,
    // which is read from 7 cycles before pass_done to 67 after it, followed
    // by a packet of another frame with a CRC error and by frame f + 2. An
    // end read before pass_done makes f + 1 an overrun, one read after it
    // a start missed. The steps keep two cycles clear of that edge, where
    // the order of the end and the pass_done event is a pipeline detail.
    localparam int PACKET_CYCLES = 76;

    task automatic test_chirp_zero_sweep();
        int          offsets [0:11] = '{-7, -3, 3, 9, 15, 22, 29, 36, 43, 50, 58, 67};
        logic [11:0] frame, late;
        int          first, plan_first, dropped, passed, start, done, lead, delay, reason, expected, reports;
        string       label;

        power_up();
        pass_delay = 120;
        pass_cells = 0;
        time_limit = 64'd400_000_000;
        for (int step = 0; step < 12; step++) begin
            frame       = 12'(1000 + 4 * step);
            late        = frame + 12'd1;
            first       = taken_count;
            plan_first  = plan_count;
            dropped     = frames_dropped;
            passed      = frames_passed;
            watch_frame = late;

            put_frame(frame, -1, 0);
            wait_pass_start(2000);
            start = start_cycle;
            done  = start + pass_delay;
            put_paced_packet(late, 0, done + offsets[step] - PACKET_CYCLES, done + offsets[step]);
            put_packet(frame + 12'd9, 1, 1);
            drain(2000);
            wait_settled(20000);
            lead  = done_cycle - watch_header_read;
            delay = watch_end_read - done_cycle;
            put_frame(frame + 12'd2, -1, 0);
            drain(2000);
            wait_settled(20000);

            label = $sformatf("step %0d, end read %0d cycles after pass_done", step, delay);
            if (lead < 3 || watch_header_read < start)
                fail($sformatf("%s: header of frame %0d read %0d cycles before pass_done, not in the pass",
                               label, late, lead));
            if (delay > -2 && delay < 3)
                fail($sformatf("%s: end too close to pass_done", label));
            expected = delay <= 0 ? 8 : 7;

            reports_of(late, first, reports, reason);
            $display("  %s: frame %0d reported %0d times, reason %0d, expected once with reason %0d", label, late,
                     reports, reason, expected);
            if (reports != 1 || reason != expected)
                fail($sformatf("%s: frame %0d reported %0d times, last with reason %0d, expected once with reason %0d",
                               label, late, reports, reason, expected));
            plan_add(map_of(frame));
            plan_add(status_of(late, expected));
            plan_add(map_of(frame + 12'd2));
            expect_taken_since(first, plan_first, label);
            expect_value({label, ": FRAMES_DROPPED step"}, frames_dropped - dropped, 1);
            expect_value({label, ": FRAMES_PASSED step"}, frames_passed - passed, 2);
            expect_value({label, ": LAST_DROP"}, last_drop, {4'd0, late, 12'd0, 4'(expected)});
        end
        expect_passes();
    endtask

    // A proc reset aborts the pass of frame f after the header of chirp 0 of
    // f + 1 was read in it. The end, read after the release, names the
    // reason-10 flag for f and is itself a start missed for f + 1. In the
    // device the link restart after the release empties the FIFO, so this
    // order is reached here only, because the stand-in keeps the end.
    task automatic test_chirp_zero_pending();
        logic [11:0] frame, late;
        int          start, release_cycle, reports, reason;

        power_up();
        pass_cells = 0;
        frame       = 12'd1500;
        late        = frame + 12'd1;
        watch_frame = late;
        run_frame(frame - 12'd1);

        put_frame(frame, -1, 0);
        wait_pass_start(2000);
        start = start_cycle;
        put_header(late, 0);
        for (int r = 0; r < NR; r++)
            put_sample(late, 0, r);
        drain(2000);
        proc_reset(4);
        release_cycle = cycle;
        repeat (20) @(posedge proc_clk);
        #100 put_end(late, 0, 0);
        put_packet(frame + 12'd9, 1, 1);
        drain(2000);

        // the stand-in's pass_done of the aborted pass falls in HUNT
        repeat (pass_delay) @(posedge proc_clk);
        wait_settled(20000);
        put_frame(frame + 12'd2, -1, 0);
        drain(2000);
        wait_settled(20000);

        if (watch_header_read < start || watch_header_read >= release_cycle - 4)
            fail($sformatf("header of frame %0d read in cycle %0d, pass from %0d, reset released in %0d", late,
                           watch_header_read, start, release_cycle));
        if (watch_end_read <= release_cycle)
            fail($sformatf("end of frame %0d read in cycle %0d, before the release in %0d", late, watch_end_read,
                           release_cycle));
        reports_of(late, 0, reports, reason);
        if (reports != 1 || reason != 7)
            fail($sformatf("frame %0d reported %0d times, last with reason %0d, expected once with reason 7", late,
                           reports, reason));
        plan_add(map_of(frame - 12'd1));
        plan_add(status_of(frame, 10));
        plan_add(status_of(late, 7));
        plan_add(map_of(frame + 12'd2));
        expect_taken();
        expect_value("FRAMES_DROPPED since the reset", frames_dropped, 2);
        expect_value("FRAMES_PASSED since the reset", frames_passed, 1);
        expect_value("LAST_DROP", last_drop, {4'd0, late, 12'd0, 4'd7});
        expect_value("SCHED_STATUS frame", 32'(sched_status[27:16]), 32'(frame + 12'd2));
    endtask

    // ---------------------------------------------------------------------------
    // Run
    // ---------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "read_rate";

        if      (test_name == "read_rate")        test_read_rate();
        else if (test_name == "stale_number")     test_stale_number();
        else if (test_name == "proc_reset_queue") test_proc_reset_queue();
        else if (test_name == "slot_reset")       test_slot_reset();
        else if (test_name == "ack_race")         test_ack_race();
        else if (test_name == "pending_release")  test_pending_release();
        else if (test_name == "output_busy")      test_output_busy();
        else if (test_name == "restart_zero")     test_restart_zero();
        else if (test_name == "restart_older")    test_restart_older();
        else if (test_name == "repeat_once")      test_repeat_once();
        else if (test_name == "stale_apart")      test_stale_apart();
        else if (test_name == "candidate_cleared") test_candidate_cleared();
        else if (test_name == "restart_proc_reset") test_restart_proc_reset();
        else if (test_name == "restart_link_gap") test_restart_link_gap();
        else if (test_name == "chirp_zero_sweep") test_chirp_zero_sweep();
        else if (test_name == "chirp_zero_pending") test_chirp_zero_pending();
        else                                      fail($sformatf("unknown test %s", test_name));

        if (errors == 0)
            $display("RESULT PASS %s", test_name);
        else
            $display("RESULT FAIL %s (%0d errors)", test_name, errors);
        $finish;
    end

    initial begin
        while ($time < time_limit)
            #(64'd1_000_000);
        fail("time limit");
        $display("RESULT FAIL %s (%0d errors)", test_name, errors);
        $finish;
    end

endmodule
