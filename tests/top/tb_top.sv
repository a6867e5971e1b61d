// ============================================================================
// tb_top.sv
// Self-checking top-level testbench against the model
// ============================================================================

`timescale 1ns/1ps

module tb_top;

    // ---------------------------------------------------------------------------
    // Pins
    // ---------------------------------------------------------------------------

    logic       clk_ref    = 1'b0;
    logic       rst_n      = 1'b0;
    wire  [1:0] led;
    logic       link_clk   = 1'b0;
    logic       link_frame = 1'b0;
    logic [3:0] link_data  = 4'd0;
    wire        eth_txc;
    wire        eth_tx_ctl;
    wire  [3:0] eth_txd;
    logic       eth_rxc    = 1'b0;
    logic       eth_rx_ctl = 1'b0;
    logic [3:0] eth_rxd    = 4'd0;
    wire        eth_mdc;
    wire        eth_mdio;
    wire        eth_rst_n;
    logic       spi_sck    = 1'b0;
    logic       spi_cs_n   = 1'b1;
    logic       spi_mosi   = 1'b0;
    wire        spi_miso;
    wire        irq_n;

    // The PHY reset and wait are shortened to 8 and 12 us unless the build
    // keeps rdp_top's own counts, and the board pull-up holds MDIO high
    // while it is released
`ifdef RDP_PHY_DEFAULTS
    `define RDP_PHY_COUNTS
`else
    `define RDP_PHY_COUNTS #(.PHY_RESET_CYCLES(400), .PHY_WAIT_CYCLES(600))
`endif

    pullup (eth_mdio);

    rdp_top `RDP_PHY_COUNTS dut (
        .clk_ref    (clk_ref),
        .rst_n      (rst_n),
        .led        (led),
        .link_clk   (link_clk),
        .link_frame (link_frame),
        .link_data  (link_data),
        .eth_txc    (eth_txc),
        .eth_tx_ctl (eth_tx_ctl),
        .eth_txd    (eth_txd),
        .eth_rxc    (eth_rxc),
        .eth_rx_ctl (eth_rx_ctl),
        .eth_rxd    (eth_rxd),
        .eth_mdc    (eth_mdc),
        .eth_mdio   (eth_mdio),
        .eth_rst_n  (eth_rst_n),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .irq_n      (irq_n)
    );

    // ---------------------------------------------------------------------------
    // Checks and report
    // ---------------------------------------------------------------------------

    int  checks_passed = 0;
    int  checks_failed = 0;
    bit  finished      = 1'b0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            checks_passed++;
        end else begin
            checks_failed++;
            if (checks_failed <= 40)
                $display("[%0t] FAIL %s", $time, what);
            else if (checks_failed == 41)
                $display("[%0t] FAIL further failures are counted, not shown", $time);
        end
    endfunction

    // ---------------------------------------------------------------------------
    // Case settings
    // ---------------------------------------------------------------------------

    string case_dir;
    string mutation = "";
    int    case_variant   = -1;
    real   link_phase_ps  = 0.0;
    real   rxc_ppm        = 0.0;
    real   rxc_ppm_end    = 0.0;
    real   ref_ppm        = 0.0;
    real   timeout_ns     = 1.0e6;
    real   pass_limit_ns  = 80000.0;
    real   proc_period_ps = 8888.889;
    real   settle_ns      = 30000.0;
    real   proc_start_ns  = 0.0;

    `include "tb_link.svh"
    `include "tb_spi.svh"
    `include "tb_rgmii.svh"

    task automatic load_case(input string dir);
        int    fd, count;
        string key;
        real   value;
        fd = $fopen({dir, "/case.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/case.txt", dir);
        link_ppm_start = 0.0;
        link_ppm_end   = 0.0;
        forever begin
            count = $fscanf(fd, "%s", key);
            if (count != 1 || key == "end") break;
            count = $fscanf(fd, "%f", value);
            if (count != 1) $fatal(1, "case.txt: no value for %s", key);
            case (key)
                "variant":        case_variant   = int'(value);
                "link_ppm":       link_ppm_start = value;
                "link_ppm_end":   link_ppm_end   = value;
                "rxc_ppm":        rxc_ppm        = value;
                "rxc_ppm_end":    rxc_ppm_end    = value;
                "ref_ppm":        ref_ppm        = value;
                "link_phase_ps":  link_phase_ps  = value;
                "timeout_ns":     timeout_ns     = value;
                "pass_limit_ns":  pass_limit_ns  = value;
                "proc_period_ps": proc_period_ps = value;
                "settle_ns":      settle_ns      = value;
                "stream_words":   stream_total   = int'(value);
                "proc_start_ns":  proc_start_ns  = value;
                default:          $fatal(1, "case.txt: unknown key %s", key);
            endcase
        end
        $fclose(fd);
    endtask

    // ---------------------------------------------------------------------------
    // Reference clock
    // ---------------------------------------------------------------------------

    // Edges on an absolute grid, so that an offset finer than the time
    // precision is kept on average
    real ref_edge = 0.0;

    always begin
        ref_edge = ref_edge + 20.0 / (1.0 + ref_ppm * 1.0e-6);
        #(ref_edge - $realtime);
        clk_ref = ~clk_ref;
    end

    // PLL A output held low at first, as from a PLL that starts after PLL B
    initial begin
        #1;
        if (proc_start_ns > 0.0) begin
            force dut.proc_clk = 1'b0;
            #(proc_start_ns - 1.0);
            release dut.proc_clk;
            $display("[%0t] proc clock starts", $time);
        end
    end

    // ---------------------------------------------------------------------------
    // Pass time
    // ---------------------------------------------------------------------------

    int  pass_count = 0;
    real pass_time_ns[1:64];
    real pass_last_end = 0.0;

    // Latest transmit or pass activity, for waits until the output is idle
    function automatic real last_activity();
        real latest;
        latest = tx_last_end;
        if (tx_frame_start > latest) latest = tx_frame_start;
        if (pass_last_end > latest) latest = pass_last_end;
        return latest;
    endfunction

    always @(posedge dut.proc_clk) begin
        if (dut.u_engine.pass_done) begin
            real elapsed;
            pass_count++;
            pass_last_end = $realtime;
            if (pass_reference.size() == 0) begin
                check(1'b0, $sformatf("pass %0d ended without a frame expected to pass", pass_count));
            end else begin
                elapsed = $realtime - pass_reference[0];
                if (pass_count <= 64)
                    pass_time_ns[pass_count] = elapsed;
                $display("[%0t] pass %0d (frame %0d) ended %0.3f us after its last sample word",
                         $time, pass_count, pass_reference_frame[0], elapsed / 1000.0);
                check(elapsed <= pass_limit_ns,
                      $sformatf("pass of frame %0d took %0.3f us, limit %0.1f us",
                                pass_reference_frame[0], elapsed / 1000.0, pass_limit_ns / 1000.0));
                pass_reference.delete();
                pass_reference_frame.delete();
            end
        end
    end

    // ---------------------------------------------------------------------------
    // MISO release
    // ---------------------------------------------------------------------------

    // Lag of the MISO enable behind spi_cs_n and behind the ctrl reset, in
    // ctrl cycles, and the level allowed while ctrl is in reset with the
    // select low (0 low, 1 released, 2 either)
    parameter int MISO_BOUND_CYCLES = 3;
    parameter int MISO_RESET_LEVEL  = 2;

    localparam real CTRL_PERIOD_NS = 20.0;

    real select_changed = 0.0;
    real reset_changed  = 0.0;
    int  select_edges   = 0;
    int  reset_edges    = 0;
    bit  miso_failing   = 1'b0;
    int  miso_samples[0:2];

    // A frame that a ctrl reset meets stays released until the select rises
    // (interface description, section 5.2); one whose select fell within the
    // bound after the release may be served or not
    bit  frame_from_reset = 1'b0;
    bit  frame_unsettled  = 1'b0;

    always @(posedge spi_cs_n or negedge spi_cs_n) begin
        select_changed   = $realtime;
        select_edges     = 0;
        miso_failing     = 1'b0;
        frame_from_reset = !spi_cs_n && dut.ctrl_rst !== 1'b0;
        frame_unsettled  = !spi_cs_n && !frame_from_reset && !settled(reset_edges, reset_changed);
    end

    always @(posedge dut.ctrl_rst or negedge dut.ctrl_rst) begin
        reset_changed = $realtime;
        reset_edges   = 0;
        miso_failing  = 1'b0;
        if (dut.ctrl_rst === 1'b1 && spi_cs_n === 1'b0)
            frame_from_reset = 1'b1;
    end

    // An edge in the same time step as the change is not counted, because
    // the synchronizer may or may not have taken the new level at it
    always @(posedge dut.ctrl_clk) begin
        if ($realtime > select_changed) select_edges++;
        if ($realtime > reset_changed) reset_edges++;
    end

    // The time limit covers a ctrl clock that is not running yet
    function automatic bit settled(input int edges, input real changed);
        return edges >= MISO_BOUND_CYCLES
               || $realtime - changed > (MISO_BOUND_CYCLES + 1) * CTRL_PERIOD_NS;
    endfunction

    // The high-impedance state survives only in an expression on the net
    // itself in a 2-state simulator, so it is decoded here. Without a
    // tristate driver on the net a low pin would also compare equal to z,
    // hence the testbench's own driver, which is always released. A planted
    // fault replaces the level.
    assign spi_miso = 1'bz;

    wire   miso_released = spi_miso === 1'bz;
    string miso_fault    = "";

    function automatic string miso_level();
        if (miso_fault != "") return miso_fault;
        if (miso_released) return "z";
        if (spi_miso === 1'b0) return "0";
        if (spi_miso === 1'b1) return "1";
        return "x";
    endfunction

    function automatic void miso_fail(input string level, input string what);
        if (!miso_failing)
            check(1'b0, $sformatf("spi_miso is %s %s", level, what));
        miso_failing = 1'b1;
    endfunction

    // Sampled away from the ctrl edges at which MISO changes; in reset it
    // is static, so the reference clock also samples it before PLL B locks
    task automatic miso_check();
        bit    in_reset;
        string level, state;
        if (finished || !settled(select_edges, select_changed)) return;
        in_reset = dut.ctrl_rst !== 1'b0;
        level    = miso_level();
        state    = in_reset ? "in the ctrl reset" : "out of reset";
        if (spi_cs_n === 1'b1) begin
            miso_samples[0]++;
            if (level != "z")
                miso_fail(level, $sformatf("%s while spi_cs_n has been high for %0.1f ns", state,
                                    $realtime - select_changed));
        end else if (!settled(reset_edges, reset_changed)) begin
            return;
        end else if (in_reset) begin
            miso_samples[2]++;
            if (!(level == "0" && MISO_RESET_LEVEL != 1) && !(level == "z" && MISO_RESET_LEVEL != 0))
                miso_fail(level, "in the ctrl reset with spi_cs_n low");
        end else if (frame_from_reset) begin
            miso_samples[0]++;
            if (level != "z")
                miso_fail(level, "in a frame whose select fell in the ctrl reset");
        end else if (!frame_unsettled) begin
            miso_samples[1]++;
            if (level != "0" && level != "1")
                miso_fail(level, $sformatf("while spi_cs_n has been low for %0.1f ns",
                                    $realtime - select_changed));
        end
    endtask

    always @(negedge dut.ctrl_clk) miso_check();
    always @(negedge clk_ref) if (dut.ctrl_rst === 1'b1) miso_check();

    // Deliberate faults: MISO driven in the board reset, and released in
    // the middle of the first access after it
    initial begin
        #1;
        if (mutation == "miso_driven") begin
            #200 miso_fault = "0";
            #400 miso_fault = "";
        end
        if (mutation == "miso_float") begin
            wait (rst_n && dut.ctrl_rst === 1'b0);
            @(negedge spi_cs_n);
            #600 miso_fault = "z";
            #200 miso_fault = "";
        end
    end

    // ---------------------------------------------------------------------------
    // Cube port in the proc reset
    // ---------------------------------------------------------------------------

    // Set if a write registered before the proc reset reaches the cube in
    // the first reset cycle
    parameter bit RESET_WRITE_COMPLETES = 1'b0;

    int proc_reset_cycles = 0;

    // Deliberate fault: a write seen in the second cycle of every proc reset
    always @(posedge dut.proc_clk) begin
        logic [7:0] write_enable;
        if (dut.proc_rst) begin
            proc_reset_cycles++;
            write_enable = dut.u_link.port_we;
            if (mutation == "reset_write" && proc_reset_cycles == 2)
                write_enable = 8'hFF;
            if (write_enable != 0 && !(RESET_WRITE_COMPLETES && proc_reset_cycles == 1))
                check(1'b0, $sformatf("cube write enable 0x%02x in proc reset cycle %0d",
                                      write_enable, proc_reset_cycles));
        end else begin
            proc_reset_cycles = 0;
        end
    end

    // ---------------------------------------------------------------------------
    // Domain reset probes
    // ---------------------------------------------------------------------------

    function automatic bit domain_in_reset(input int domain);
        case (domain)
            0:       return dut.ctrl_rst;
            1:       return dut.proc_rst;
            2:       return dut.link_rst;
            3:       return dut.tx_rst;
            default: return dut.rx_rst;
        endcase
    endfunction

    real trigger_time [0:4];
    real release_delay[0:4];

    function automatic real domain_trigger(input int domain);
        if (domain == 2) return link_resume_time;
        if (domain == 4) return rxc_resume_time;
        return trigger_time[domain];
    endfunction

    // ---------------------------------------------------------------------------
    // eth_tx resets and proc stalls at a chosen instant
    // ---------------------------------------------------------------------------

    // The SOFT_RESET register is written from here, so the reset asserts at a
    // chosen instant instead of at the end of an SPI write. Its release is
    // synchronized in the domain as usual. The ctrl reset takes rst_n.
    string domain_name[0:4] = '{"ctrl", "proc", "link", "eth_tx", "eth_rx"};
    bit    reset_asserted = 1'b0;

    task automatic domain_reset(input int domain, input int hold_ns);
        $display("[%0t] %s reset set for %0d ns", $time, domain_name[domain], hold_ns);
        if (domain == 0)
            rst_n = 1'b0;
        else
            dut.u_ctrl.soft_reset[domain - 1] = 1'b1;

        // The release time is known from the start, so an access can be
        // aimed at it while the reset is held
        trigger_time[domain] = $realtime + hold_ns;
        reset_asserted = 1'b1;
        #(1.0 * hold_ns);
        if (domain == 0)
            rst_n = 1'b1;
        else
            dut.u_ctrl.soft_reset[domain - 1] = 1'b0;
    endtask

    int tx_reset_arm_ps  = -1;
    int tx_reset_hold_ns = 0;

    task automatic set_tx_reset(input int hold_ns);
        domain_reset(3, hold_ns);
    endtask

    // A proc clock held low after the next descriptor request stands for a
    // proc side that sees the acknowledge arbitrarily late
    int proc_stall_ns = 0;

    always @(posedge dut.proc_clk) begin
        if (proc_stall_ns > 0 && dut.desc_valid && dut.desc_ready) begin
            int stall_ns;
            stall_ns = proc_stall_ns;
            proc_stall_ns = 0;
            #1;
            $display("[%0t] proc clock held for %0d ns", $time, stall_ns);
            force dut.proc_clk = 1'b0;
            #(1.0 * stall_ns);
            release dut.proc_clk;
        end
    end

    // An armed reset follows the next descriptor request by the given delay
    always @(posedge dut.proc_clk) begin
        if (tx_reset_arm_ps >= 0 && dut.desc_valid && dut.desc_ready) begin
            int delay_ps;
            delay_ps = tx_reset_arm_ps;
            tx_reset_arm_ps = -1;
            $display("[%0t] descriptor request, eth_tx reset in %0d ps", $time, delay_ps);
            #(delay_ps / 1000.0);
            set_tx_reset(tx_reset_hold_ns);
        end
    end

    // ---------------------------------------------------------------------------
    // Engine window strobe spacing
    // ---------------------------------------------------------------------------

    // The profile RAM's one read port serves host reads and the pass, which
    // takes the cycles between window read strobes. Each window access is one
    // bridge handshake, whose request the proc side must see fall and rise
    // again through its synchronizer, so any two strobes, read or write, are
    // at least six proc cycles apart at every clock ratio.
    localparam int WINDOW_SPACING_CYCLES = 6;

    longint window_cycle     = 0;
    longint window_last      = -1;
    longint window_closest   = -1;
    string  window_last_kind = "";
    int     window_strobes   = 0;

    always @(posedge dut.proc_clk) begin
        bit     read, write;
        string  kind, unit;
        longint distance;
        window_cycle++;
        read  = dut.u_engine.reg_read;
        write = dut.u_engine.reg_write;
        if (read || write) begin
            kind = read && write ? "read and write" : read ? "read" : "write";
            window_strobes++;
            if (read && write)
                check(1'b0, "engine window read and write strobes in the same proc cycle");
            if (window_last >= 0) begin
                distance = window_cycle - window_last;
                if (window_closest < 0 || distance < window_closest)
                    window_closest = distance;
                unit = distance == 1 ? "cycle" : "cycles";
                check(distance >= WINDOW_SPACING_CYCLES,
                      $sformatf("engine window %s strobe %0d proc %s after a %s strobe, at least %0d apart",
                                kind, distance, unit, window_last_kind, WINDOW_SPACING_CYCLES));
            end
            window_last      = window_cycle;
            window_last_kind = kind;
        end
    end

    // ---------------------------------------------------------------------------
    // FILL entries, passes and engine window writes
    // ---------------------------------------------------------------------------

    // Edge times at which the engine takes each FILL entry and COMMIT write,
    // and whether each window offset was last written during a pass
    real fill_edges[$];
    real commit_edges[$];
    bit  pass_running = 1'b0;
    bit  written_in_pass[int];

    always @(posedge dut.proc_clk) begin
        if (dut.proc_rst) begin
            pass_running = 1'b0;
        end else begin
            if (dut.fill_start) fill_edges.push_back($realtime);
            if (dut.pass_start) pass_running = 1'b1;
            if (dut.pass_done) pass_running = 1'b0;
            if (dut.reg_write) begin
                written_in_pass[int'(dut.reg_addr)] = pass_running;
                if (dut.reg_addr == 10'h004) commit_edges.push_back($realtime);
            end
        end
    end

    // Proc cycle, counted from 1 at the first edge out of reset, in which the
    // engine takes its first window write after each proc or ctrl reset
    int write_lags[$];
    int reset_age  = 0;
    bit lag_open   = 1'b0;

    always @(posedge dut.proc_clk) begin
        if (dut.proc_rst || dut.cfg_rst) begin
            reset_age = 0;
            lag_open  = 1'b1;
        end else begin
            reset_age++;
            if (dut.reg_write && lag_open) begin
                write_lags.push_back(reset_age);
                lag_open = 1'b0;
                $display("[%0t] first engine write after a reset, offset 0x%03x, in proc cycle %0d after it",
                         $time, dut.reg_addr, reset_age);
            end
        end
    end

    // A reset armed on an event (COMMIT write, FILL entry, pass start, frame
    // output) asserts the given number of proc cycles and picoseconds after
    // the edge that takes the event. A frame output event is a change of the
    // toggle that feeds IRQ_STATUS bit 0.
    bit armed_busy = 1'b0;

    task automatic armed_reset(input int domain, input string event_name, input int cycles,
                               input int delay_ps, input int hold_ns);
        armed_busy = 1'b1;
        case (event_name)
            "commit": do @(posedge dut.proc_clk); while (!(dut.reg_write && dut.reg_addr == 10'h004));
            "fill":   do @(posedge dut.proc_clk); while (!dut.fill_start);
            "pass":   do @(posedge dut.proc_clk); while (!dut.pass_start);
            "output": @(dut.frame_output_toggle);
            "now":    ;
            default:  $fatal(1, "host.txt: no reset event %s", event_name);
        endcase
        $display("[%0t] %s event, %s reset in %0d proc cycles and %0d ps", $time, event_name,
                 domain_name[domain], cycles, delay_ps);
        repeat (cycles) @(posedge dut.proc_clk);
        if (delay_ps > 0)
            #(delay_ps / 1000.0);
        domain_reset(domain, hold_ns);
        armed_busy = 1'b0;
    endtask

    // Commit aimed at a FILL entry. The commit edge depends only on the
    // request time modulo 80 ns, the common period of the ctrl and proc
    // clocks, so each attempt is kept as a sample and a later request is
    // placed whole periods from the sample with the goal's phase. Only 4 of
    // the 9 proc edges of a period can take a commit, so some FILL entries
    // are missed by a cycle.
    localparam real COMMON_PERIOD_NS = 80.0;

    real fill_delay_ns = 200.0;
    real request_sample[$];
    real commit_sample[$];
    int  fill_offsets[$];

    // Without a sample of the goal's phase the request is placed one
    // measured delay ahead of the goal, which yields a new sample
    function automatic real aimed_request(input real goal);
        real delay, request, error;
        int  periods;
        delay = 130.0;
        foreach (request_sample[i]) begin
            periods = int'((goal - commit_sample[i]) / COMMON_PERIOD_NS);
            error   = goal - (commit_sample[i] + periods * COMMON_PERIOD_NS);
            request = request_sample[i] + periods * COMMON_PERIOD_NS;
            if (error < 1.0 && error > -1.0)
                return request;
            delay = commit_sample[i] - request_sample[i];
        end
        return goal - delay;
    endfunction

    task automatic finish_at_fill(input int word, input int cycles);
        real word_start, goal, request, fill_edge, commit_edge, period_ns, limit;
        int  fills, commits, offset, counted;
        logic [7:0] status;
        period_ns = proc_period_ps / 1000.0;

        // A held stream does not count its words, so the prediction starts
        // from the next word that is counted
        counted = link_word;
        while (link_word == counted) #1;
        fills   = fill_edges.size();
        commits = commit_edges.size();
        check(link_word >= 0 && link_word < word - 8,
              $sformatf("aim at FILL entry: link at word %0d, header at word %0d", link_word, word));
        word_start = link_word_start + (word - link_word) * 32.0 * link_bit_ns(word);
        goal       = word_start + fill_delay_ns + cycles * period_ns;
        request    = aimed_request(goal);
        if (request - SPI_HALF_NS > $realtime)
            #(request - SPI_HALF_NS - $realtime);
        request = $realtime + SPI_HALF_NS;
        spi_end();
        status = spi_in[71 - 56 -: 8];
        expect_status("commit aimed at a FILL entry", status, 'hA0, 'hFF, 0);

        limit = $realtime + 20000.0;
        while ((fill_edges.size() == fills || commit_edges.size() == commits) && $realtime < limit) #10;
        if (fill_edges.size() == fills || commit_edges.size() == commits) begin
            check(1'b0, "aim at FILL entry: no FILL entry or no commit seen");
            return;
        end
        fill_edge   = fill_edges[fills];
        commit_edge = commit_edges[commits];
        offset      = int'((commit_edge - fill_edge) / period_ns);
        fill_offsets.push_back(offset);
        fill_delay_ns = fill_edge - word_start;
        request_sample.push_back(request);
        commit_sample.push_back(commit_edge);
        $display("[%0t] commit %0d proc cycles from the FILL entry (aimed at %0d), header to FILL %0.1f ns, request to commit %0.1f ns",
                 $time, offset, cycles, fill_delay_ns, commit_edge - request);
    endtask

    task automatic fill_offset_range(input int low, input int high);
        bit ok;
        ok = fill_offsets.size() != 0 && fill_offsets[$] >= low && fill_offsets[$] <= high;
        check(ok, $sformatf("commit %0d proc cycles from the FILL entry, expected %0d to %0d",
                            fill_offsets.size() != 0 ? fill_offsets[$] : 9999, low, high));
    endtask

    task automatic fill_race_check(input int min_hits);
        int    hits;
        string offsets;
        hits    = 0;
        offsets = "";
        foreach (fill_offsets[i]) begin
            if (fill_offsets[i] == 0) hits++;
            offsets = {offsets, $sformatf(" %0d", fill_offsets[i])};
        end
        check(hits >= min_hits, $sformatf("%0d commits in the cycle of a FILL entry, %0d needed; offsets%s",
                                          hits, min_hits, offsets));
    endtask

    // ---------------------------------------------------------------------------
    // Geometry readers
    // ---------------------------------------------------------------------------

    // Geometry of the case's variant, {VARIANT, N_tx, N_d, N_r, N_c, N_r N_d}
    function automatic logic [39:0] geometry_expected();
        int ntx, nd, nr;
        ntx = (case_variant == 2) ? 3 : 2;
        nd  = (case_variant == 2) ? 64 : (case_variant == 1) ? 32 : 8;
        nr  = (case_variant == 2) ? 64 : (case_variant == 1) ? 192 : 8;
        return {2'(case_variant), 2'(ntx), 7'(nd), 8'(nr), 8'(ntx * nd), 13'(nr * nd)};
    endfunction

    function automatic logic [39:0] geometry_seen();
        return {dut.geom_variant, dut.geom_ntx, dut.geom_nd, dut.geom_nr, dut.geom_nc, dut.geom_map_words};
    endfunction

    // Cycles out of reset and failures seen, per reading domain (proc, link, eth_tx)
    int  geometry_cycles[0:2];
    bit  geometry_failed[0:2];
    string geometry_domain[0:2] = '{"proc", "link", "eth_tx"};

    task automatic geometry_check(input int domain);
        logic [39:0] seen;
        geometry_cycles[domain]++;
        seen = geometry_seen();
        if (seen !== geometry_expected() && !geometry_failed[domain]) begin
            geometry_failed[domain] = 1'b1;
            check(1'b0, $sformatf("%s is out of reset with geometry 0x%010x, expected 0x%010x",
                                  geometry_domain[domain], seen, geometry_expected()));
        end
    endtask

    always @(posedge dut.proc_clk)  if (!dut.proc_rst) geometry_check(0);
    always @(posedge dut.link_sclk) if (!dut.link_rst) geometry_check(1);
    always @(posedge dut.tx_clk)    if (!dut.tx_rst)   geometry_check(2);

    // Deliberate fault: the geometry held wrong for the first 40 us
    initial begin
        #1;
        if (mutation == "geometry") begin
            force dut.geom_nr = 8'h55;
            #40000;
            release dut.geom_nr;
        end
    end

    `include "tb_phy.svh"

    // ---------------------------------------------------------------------------
    // Host script
    // ---------------------------------------------------------------------------

    bit host_done = 1'b0;
    bit sweep_outcome[0:15][$];
    int sweep_offset [0:15][$];

    task automatic expect_status(input string what, input logic [7:0] status, input int value,
                                 input int mask, input int any);
        check(status_match(status, 8'(value), 8'(mask), 8'(any)),
              $sformatf("%s: status 0x%02x, expected 0x%02x under mask 0x%02x", what, status,
                        value, mask));
    endtask

    task automatic do_read(input int addr, input int value, input int mask, input int svalue,
                           input int smask, input int sany);
        logic [31:0] data;
        logic [7:0]  status, turnaround;
        spi_read(16'(addr), data, status, turnaround);
        expect_status($sformatf("read 0x%04x", addr), status, svalue, smask, sany);
        if (mask != 0) begin
            check((data & mask) == (value & mask),
                  $sformatf("read 0x%04x: data 0x%08x, expected 0x%08x under mask 0x%08x", addr,
                            data, value, mask));
            check(turnaround == 8'd0,
                  $sformatf("read 0x%04x: turnaround byte 0x%02x", addr, turnaround));
        end
    endtask

    task automatic do_poll(input int addr, input int value, input int mask, input int tries);
        logic [31:0] data;
        logic [7:0]  status, turnaround;
        bit          done;
        done = 1'b0;
        for (int i = 0; i < tries && !done; i++) begin
            spi_read(16'(addr), data, status, turnaround);
            done = status == 8'hA0 && (data & mask) == (value & mask);
            if (!done) #1000;
        end
        check(done, $sformatf("poll of 0x%04x for 0x%08x never succeeded, last 0x%08x status 0x%02x",
                              addr, value, data, status));
    endtask

    task automatic do_pass_cycles(input int index);
        logic [31:0] data;
        logic [7:0]  status, turnaround;
        real         cycles_ns;
        spi_read(16'h0105, data, status, turnaround);
        expect_status("read PASS_CYCLES", status, 'hA0, 'hFF, 0);
        check(pass_count == index,
              $sformatf("PASS_CYCLES read after pass %0d, expected after pass %0d", pass_count, index));
        if (pass_count == index && index >= 1 && index <= 64) begin
            cycles_ns = data * proc_period_ps / 1000.0;
            $display("[%0t] PASS_CYCLES %0d (%0.3f us), measured %0.3f us", $time, data,
                     cycles_ns / 1000.0, pass_time_ns[index] / 1000.0);
            check(data <= 9000, $sformatf("PASS_CYCLES %0d above 9,000", data));
            check(data > 0, "PASS_CYCLES is zero");
            check(cycles_ns <= pass_time_ns[index] + 20.0 && pass_time_ns[index] - cycles_ns <= 500.0,
                  $sformatf("PASS_CYCLES %0d (%0.3f us) does not agree with the measured %0.3f us",
                            data, cycles_ns / 1000.0, pass_time_ns[index] / 1000.0));
        end
    endtask

    // Write at an offset from the end of a board reset; records success
    task automatic do_reset_race(input int addr, input int value, input int offset, input int slot);
        logic [7:0] status;
        bit         success;
        rst_n = 1'b0;
        if (offset < 0) begin
            #(200.0 + offset);
            fork
                begin #(-1.0 * offset); rst_n = 1'b1; end
            join_none
            spi_write(16'(addr), value, status);
        end else begin
            #200;
            rst_n = 1'b1;
            #(1.0 * offset);
            spi_write(16'(addr), value, status);
        end
        success = status == 8'hA0;
        check(success || status == 8'h00 || status_refused(status),
              $sformatf("write at %0d ns from the board reset end: status 0x%02x", offset, status));
        sweep_outcome[slot].push_back(success);
        sweep_offset[slot].push_back(offset);
        $display("[%0t] write %0d ns after the board reset end: status 0x%02x", $time, offset, status);
    endtask

    task automatic do_race_effect(input int addr, input int slot, input int success_value,
                                  input int refused_value);
        logic [31:0] data;
        logic [7:0]  status, turnaround;
        bit          success;
        success = sweep_outcome[slot].size() != 0 && sweep_outcome[slot][$];
        spi_read(16'(addr), data, status, turnaround);
        expect_status($sformatf("read 0x%04x after the race", addr), status, 'hA0, 'hFF, 0);
        check(data == (success ? success_value : refused_value),
              $sformatf("read 0x%04x after a %s write: 0x%08x", addr,
                        success ? "successful" : "refused", data));
    endtask

    // Refusals up to the release, success after it. Near the release the
    // outcome depends on the synchronizer phase, so a refusal is allowed up
    // to a tolerance after the earliest success.
    task automatic do_sweep_check(input int slot, input int min_refused, input int tolerance);
        int  refused, earliest_success, latest_refused;
        bit  ok;
        refused          = 0;
        earliest_success = 1 << 30;
        latest_refused   = -(1 << 30);
        foreach (sweep_outcome[slot][i]) begin
            if (sweep_outcome[slot][i]) begin
                if (sweep_offset[slot][i] < earliest_success) earliest_success = sweep_offset[slot][i];
            end else begin
                refused++;
                if (sweep_offset[slot][i] > latest_refused) latest_refused = sweep_offset[slot][i];
            end
        end
        ok = refused < sweep_outcome[slot].size() && refused >= min_refused
             && latest_refused <= earliest_success + tolerance;
        check(ok, $sformatf("sweep %0d: %0d points, %0d refused (latest at %0d ns), earliest success at %0d ns",
                            slot, sweep_outcome[slot].size(), refused, latest_refused, earliest_success));
        $display("[%0t] sweep %0d: %0d refused up to %0d ns, %0d accepted from %0d ns", $time, slot,
                 refused, latest_refused, sweep_outcome[slot].size() - refused, earliest_success);
    endtask

    // A held read or write finished at an offset from the release of a
    // domain's reset. Near the release either outcome is allowed, and the
    // sweep check judges them together.
    task automatic finish_at_release(input bit write, input int domain, input int offset,
                                     input int slot, input int value, input int mask);
        real         target, lateness;
        bit          success;
        logic [31:0] data;
        logic [7:0]  status;
        string       access;
        access = write ? "write" : "read";
        target = domain_trigger(domain) + release_delay[domain] + offset;
        if (target > $realtime)
            #(target - $realtime);
        lateness = $realtime - target;
        spi_end();
        data    = spi_in[71 - 32 -: 32];
        status  = write ? spi_in[71 - 56 -: 8] : spi_in[71 - 64 -: 8];
        success = status == 8'hA0 && (write || (data & mask) == (value & mask));
        check(success || status_refused(status),
              $sformatf("%s at %0d ns from the release of domain %0d: status 0x%02x data 0x%08x",
                        access, offset, domain, status, data));
        if (lateness > 1.0) begin
            $display("[%0t] %s at %0d ns from the release of domain %0d is %0.1f ns late, left out: status 0x%02x",
                     $time, access, offset, domain, lateness, status);
        end else begin
            sweep_outcome[slot].push_back(success);
            sweep_offset[slot].push_back(offset);
            $display("[%0t] %s at %0d ns from the release of domain %0d: status 0x%02x",
                     $time, access, offset, domain, status);
        end
    endtask

    task automatic host_script();
        int    fd, count, a, b, c, d, e, f;
        string op;
        logic [31:0] data;
        logic [7:0]  status, turnaround;
        bit          known;

        fd = $fopen({case_dir, "/host.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/host.txt", case_dir);
        forever begin
            count = $fscanf(fd, "%s", op);
            if (count != 1) begin
                check(1'b0, "host.txt ends without its end line");
                break;
            end
            if (op == "end") break;
            case (op)
                "wait_ns": begin
                    count = $fscanf(fd, "%d", a);
                    #(1.0 * a);
                end
                "wait_ps": begin
                    count = $fscanf(fd, "%d", a);
                    #(a / 1000.0);
                end
                "wait_word": begin
                    count = $fscanf(fd, "%d", a);
                    while (link_word < a) #10;
                end
                "require_before": begin
                    count = $fscanf(fd, "%d", a);
                    check(link_word < a, $sformatf("host step late: link already at word %0d, needed before %0d",
                                                   link_word, a));
                end
                "wait_tx": begin
                    count = $fscanf(fd, "%d %d", a, b);
                    while (tx_started <= a) #10;
                    #(1.0 * b);
                end
                "wait_tx_end": begin
                    count = $fscanf(fd, "%d", a);
                    while (tx_ended <= a) #10;
                end
                "wait_pass": begin
                    count = $fscanf(fd, "%d", a);
                    while (pass_count < a) #10;
                end
                "wait_idle": begin
                    count = $fscanf(fd, "%d", a);
                    while (tx_in_frame || $realtime - last_activity() < a) #1000;
                end
                "go": begin
                    count = $fscanf(fd, "%d", a);
                    if (a < 0 || a > 63) $fatal(1, "host.txt: go %0d outside 0 to 63", a);
                    go_flag[a] = 1'b1;
                end
                "spi_write": begin
                    count = $fscanf(fd, "%h %h %h %h %h", a, b, c, d, e);
                    spi_write(16'(a), b, status);
                    expect_status($sformatf("write 0x%04x = 0x%08x", a, b), status, c, d, e);
                    if (a == 2) trigger_time[1] = $realtime;
                end
                "spi_read": begin
                    count = $fscanf(fd, "%h %h %h %h %h %h", a, b, c, d, e, f);
                    do_read(a, b, c, d, e, f);
                end
                "poll": begin
                    count = $fscanf(fd, "%h %h %h %d", a, b, c, d);
                    do_poll(a, b, c, d);
                end
                "rx": begin
                    count = $fscanf(fd, "%d", a);
                    rx_inject(a);
                end
                "rxc_stop": begin
                    count = $fscanf(fd, "%d", a);
                    rxc_stop_request_ns = a;
                    while (!rxc_stopped) #1;
                    $display("[%0t] eth_rxc stopped for %0d ns", $time, a);
                end
                "rxc_resume_wait": begin
                    while (rxc_stop_request_ns != 0 || rxc_stopped) #1;
                end
                "link_stop": begin
                    count = $fscanf(fd, "%d", a);
                    link_stop_request_ns = a;
                    while (!link_stopped) #1;
                end
                "link_resume_wait": begin
                    while (link_stop_request_ns != 0 || link_stopped) #1;
                end
                "arm_startup_slip": begin
                    count = $fscanf(fd, "%d", a);
                    startup_fault_delay = a;
                end
                "gearing_slip": begin
                    count = $fscanf(fd, "%d", a);
                    gearing_fault(a);
                end
                "arm_tx_reset": begin
                    count = $fscanf(fd, "%d %d", a, b);
                    tx_reset_arm_ps = a;
                    tx_reset_hold_ns = b;
                end
                "arm_proc_stall": begin
                    count = $fscanf(fd, "%d", a);
                    proc_stall_ns = a;
                end
                "tx_reset": begin
                    count = $fscanf(fd, "%d", a);
                    set_tx_reset(a);
                end
                "board_reset_phase": begin
                    count = $fscanf(fd, "%d %d", a, b);
                    @(posedge dut.tx_clk);
                    #(a / 1000.0);
                    $display("[%0t] board reset %0d ps after a tx_clk edge", $time, a);
                    rst_n = 1'b0;
                    #(1.0 * b);
                    rst_n = 1'b1;
                    trigger_time[0] = $realtime;
                end
                "board_reset": begin
                    count = $fscanf(fd, "%d", a);
                    rst_n = 1'b0;
                    #(1.0 * a);
                    rst_n = 1'b1;
                    trigger_time[0] = $realtime;
                end
                "pin": begin
                    string name;
                    logic  level;
                    count = $fscanf(fd, "%s %d", name, a);
                    case (name)
                        "irq_n":     level = irq_n;
                        "eth_rst_n": level = eth_rst_n;
                        "eth_mdc":   level = eth_mdc;
                        default:     $fatal(1, "host.txt: no pin %s", name);
                    endcase
                    check(level === 1'(a), $sformatf("pin %s is %b, expected %0d", name, level, a));
                end
                "pass_cycles": begin
                    count = $fscanf(fd, "%d", a);
                    do_pass_cycles(a);
                end
                "split_read": begin
                    count = $fscanf(fd, "%h", a);
                    spi_begin(read_bits(16'(a)), 72);
                    spi_clock_hold(23);
                end
                "finish_read": begin
                    count = $fscanf(fd, "%h %h %h %h %h", a, b, c, d, e);
                    spi_end();
                    data   = spi_in[71 - 32 -: 32];
                    status = spi_in[71 - 64 -: 8];
                    expect_status("split read", status, c, d, e);
                    if (status == 8'hA0)
                        check((data & b) == (a & b),
                              $sformatf("split read: data 0x%08x, expected 0x%08x", data, a));
                end
                "split_write": begin
                    count = $fscanf(fd, "%h %h", a, b);
                    spi_begin(write_bits(16'(a), b), 64);
                    spi_clock_hold(55);
                end
                "finish_write": begin
                    count = $fscanf(fd, "%h %h %h", a, b, c);
                    $display("[%0t] split write finished at link word %0d", $time, link_word);
                    spi_end();
                    expect_status("split write", spi_in[71 - 56 -: 8], a, b, c);
                end
                "calibrate": begin
                    count = $fscanf(fd, "%d", a);
                    while (domain_in_reset(a)) #1;
                    release_delay[a] = $realtime - domain_trigger(a);
                    $display("[%0t] domain %0d leaves reset %0.1f ns after its trigger", $time, a,
                             release_delay[a]);
                end
                "finish_read_at": begin
                    count = $fscanf(fd, "%d %d %d %h %h", a, b, c, d, e);
                    finish_at_release(1'b0, a, b, c, d, e);
                end
                "finish_write_at": begin
                    count = $fscanf(fd, "%d %d %d", a, b, c);
                    finish_at_release(1'b1, a, b, c, 0, 0);
                end
                "reset_pulse": begin
                    count = $fscanf(fd, "%d %d", a, b);
                    domain_reset(a, b);
                end
                "arm_reset": begin
                    string name;
                    count = $fscanf(fd, "%d %s %d %d %d", a, name, b, c, d);
                    reset_asserted = 1'b0;
                    armed_busy     = 1'b1;
                    fork
                        armed_reset(a, name, b, c, d);
                    join_none

                    // An immediate reset is in force before the next step
                    if (name == "now")
                        wait (reset_asserted);
                end
                "wait_armed": begin
                    while (armed_busy) #10;
                end
                "finish_at_fill": begin
                    count = $fscanf(fd, "%d %d", a, b);
                    finish_at_fill(a, b);
                end
                "fill_offset_range": begin
                    count = $fscanf(fd, "%d %d", a, b);
                    fill_offset_range(a, b);
                end
                "fill_race_check": begin
                    count = $fscanf(fd, "%d", a);
                    fill_race_check(a);
                end
                "written_in_pass": begin
                    count = $fscanf(fd, "%h %d", a, b);
                    check(written_in_pass.exists(a - 'h800) && written_in_pass[a - 'h800] == 1'(b),
                          $sformatf("write 0x%04x %s during a pass", a,
                                    b != 0 ? "was not taken" : "was taken"));
                end
                "reset_race_write": begin
                    count = $fscanf(fd, "%h %h %d %d", a, b, c, d);
                    do_reset_race(a, b, c, d);
                end
                "race_effect": begin
                    count = $fscanf(fd, "%h %d %h %h", a, b, c, d);
                    do_race_effect(a, b, c, d);
                end
                "write_lag_check": begin
                    int earliest;
                    count = $fscanf(fd, "%d", a);
                    earliest = 1 << 30;
                    foreach (write_lags[i])
                        if (write_lags[i] < earliest) earliest = write_lags[i];
                    check(earliest <= a, $sformatf("first engine writes after %0d resets, earliest in proc cycle %0d, limit %0d",
                                                   write_lags.size(), earliest, a));
                    $display("[%0t] first engine writes after %0d resets, earliest in proc cycle %0d", $time,
                             write_lags.size(), earliest);
                    write_lags.delete();
                end
                "sweep_check": begin
                    count = $fscanf(fd, "%d %d %d", a, b, c);
                    do_sweep_check(a, b, c);
                end
                default: begin
                    phy_step(op, fd, known);
                    if (!known) $fatal(1, "host.txt: unknown step %s", op);
                end
            endcase
        end
        $fclose(fd);
        host_done = 1'b1;
        $display("[%0t] host script done", $time);
    endtask

    // ---------------------------------------------------------------------------
    // Case run
    // ---------------------------------------------------------------------------

    task automatic final_report();
        if (finished) return;
        finished = 1'b1;
        for (int i = 0; i < exp_kind.size(); i++)
            if (!exp_matched[i] && (i >= exp_next || exp_kind[i] == "A"))
                check(1'b0, $sformatf("never sent: %s", frame_label(i)));
        if (pass_reference.size() != 0)
            check(1'b0, $sformatf("frame %0d was expected to pass but its pass never ended",
                                  pass_reference_frame[0]));
        check(tx_idle_bytes >= tx_resets,
              $sformatf("%0d eth_tx resets but %0d idle window bytes checked", tx_resets, tx_idle_bytes));
        check(miso_samples[0] > 0 && miso_samples[1] > 0,
              $sformatf("spi_miso checked %0d times released and %0d times selected", miso_samples[0],
                        miso_samples[1]));
        foreach (geometry_cycles[i])
            check(geometry_cycles[i] > 0, $sformatf("%s never left reset, geometry not checked",
                                                    geometry_domain[i]));
        check(window_strobes > 0, "no engine window strobe seen, their spacing went unchecked");
        $display("[%0t] %0d engine window strobes, closest two %0d proc cycles apart", $time, window_strobes,
                 window_closest);
        $display("[%0t] %0d transmit frames, %0d passes, %0d SPI frames", $time, tx_ended, pass_count,
                 spi_frames);
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed != 0)
            $fatal(1, "case %s failed", case_dir);
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            $fatal(1, "usage: +case=DIR");

        // Deliberate testbench faults, for the demonstration that each
        // pin check can fail
        if ($value$plusargs("mutate=%s", mutation))
            $display("testbench mutation %s", mutation);
        load_case(case_dir);
        if (case_variant < 0 || case_variant > 2)
            $fatal(1, "case.txt names no known variant");
        load_stream(case_dir);
        load_rx(case_dir);
        load_expected(case_dir);
        foreach (go_flag[i]) go_flag[i] = 1'b0;
        foreach (trigger_time[i]) begin
            trigger_time[i]  = 0.0;
            release_delay[i] = 0.0;
        end
        $display("case %s: variant %0d, %0d stream words, %0d expected frames", case_dir, case_variant,
                 stream_total, exp_kind.size());

        fork
            link_driver();
            rxc_driver();
            host_script();
            begin
                #(timeout_ns);
                check(1'b0, $sformatf("time-out at %0.1f us (host %s, link %s, %0d of %0d expected frames)",
                                      $realtime / 1000.0, host_done ? "done" : "running",
                                      link_done ? "done" : "running", exp_next, exp_kind.size()));
                final_report();
            end
        join_none

        while (!(host_done && link_done)) #1000;
        while (next_ordered(exp_next) < exp_kind.size() || tx_in_frame) #1000;
        #(settle_ns);
        final_report();
    end

endmodule
