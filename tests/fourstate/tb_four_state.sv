// ============================================================================
// tb_four_state.sv
// Unknown outputs after the board reset, under Icarus
// ============================================================================

`timescale 1ns/1ps

module tb_four_state;

    // ---------------------------------------------------------------------------
    // Pins
    // ---------------------------------------------------------------------------

    logic       clk_ref    = 1'b0;
    logic       rst_n;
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

    rdp_top #(.PHY_RESET_CYCLES(400), .PHY_WAIT_CYCLES(600)) dut (.*);

    // ---------------------------------------------------------------------------
    // Checks
    // ---------------------------------------------------------------------------

    integer checks_passed = 0;
    integer checks_failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            checks_passed++;
        end else begin
            checks_failed++;
            if (checks_failed <= 20)
                $display("[%0t] FAIL %s", $time, what);
        end
    endfunction

    // Settings read by the link driver
    real link_phase_ps = 0.0;

    `include "tb_link.svh"
    `include "tb_spi.svh"

    // ---------------------------------------------------------------------------
    // Clocks
    // ---------------------------------------------------------------------------

    always #20 clk_ref = ~clk_ref;

    // The reset pin is undriven at power-up and then held low, so that the
    // asynchronous resets see an edge
    initial #1 rst_n = 1'b0;

    // RGMII receive clock from the PHY, idle line
    always #4 eth_rxc = ~eth_rxc;

    // ---------------------------------------------------------------------------
    // Output ports from the end of the board reset
    // ---------------------------------------------------------------------------

    localparam real MISO_LAG_NS = 60.0;

    real    select_fell      = 0.0;
    bit     frame_from_reset = 1'b0;
    bit     armed = 1'b0;
    integer unknown_samples = 0;
    integer port_changes = 0;
    string  reported[$];

    task automatic port_check(input string name, input logic [3:0] value, input bit z_allowed);
        if (!armed)
            return;
        if ($isunknown(value) && !(z_allowed && value === 4'bzzzz)) begin
            unknown_samples++;
            foreach (reported[i])
                if (reported[i] == name)
                    return;
            reported.push_back(name);
            check(1'b0, $sformatf("%s is %b after the board reset", name, value));
        end
    endtask

    // MISO may be released while the target is not selected, in the ctrl
    // reset, up to three ctrl cycles after the select falls, and through a
    // frame that a ctrl reset met (interface description, section 5.2),
    // never unknown. MDIO is driven only during management frames, and the
    // case starts none (interface description, section 4.5).
    logic select_last = 1'b1;

    // The fall of the select is taken here rather than in a process of its
    // own, which could run after a check in the same time step

    function automatic bit miso_may_release();
        if (spi_cs_n === 1'b0 && select_last !== 1'b0) begin
            select_fell      = $realtime;
            frame_from_reset = 1'b0;
        end
        select_last = spi_cs_n;
        if (spi_cs_n === 1'b0 && dut.ctrl_rst !== 1'b0)
            frame_from_reset = 1'b1;
        return spi_cs_n === 1'b1 || frame_from_reset || $realtime - select_fell <= MISO_LAG_NS;
    endfunction

    task automatic check_ports();
        port_changes++;
        port_check("led",        {2'b00, led},        1'b0);
        port_check("eth_txc",    {3'b000, eth_txc},    1'b0);
        port_check("eth_tx_ctl", {3'b000, eth_tx_ctl}, 1'b0);
        port_check("eth_txd",    eth_txd,              1'b0);
        port_check("eth_mdc",    {3'b000, eth_mdc},    1'b0);
        port_check("eth_rst_n",  {3'b000, eth_rst_n},  1'b0);
        port_check("irq_n",      {3'b000, irq_n},      1'b0);
        port_check("eth_mdio",   {4{eth_mdio}},        1'b1);
        port_check("spi_miso",   {4{spi_miso}},        miso_may_release());
    endtask

    always @(led or eth_txc or eth_tx_ctl or eth_txd or eth_mdc or eth_mdio or eth_rst_n or spi_miso
             or irq_n or spi_cs_n)
        check_ports();

    // Values that hold still are sampled too
    always @(posedge clk_ref)
        check_ports();

    always @(posedge rst_n) begin
        if (!armed) begin
            armed = 1'b1;
            $display("[%0t] board reset ends, outputs checked from here", $time);
            #0 check_ports();
        end
    end

    // Deliberate faults on MISO while the target is not selected: unknown
    // must be caught, high impedance must not
    string mutation = "";

    initial begin
        if ($value$plusargs("mutate=%s", mutation)) begin
            $display("testbench mutation %s", mutation);
            wait (armed);
            @(posedge spi_cs_n);
            #30;
            if (mutation == "miso_x")
                force spi_miso = 1'bx;
            else if (mutation == "miso_z")
                force spi_miso = 1'bz;
            else
                $fatal(1, "unknown mutation %s", mutation);
            #50;
            release spi_miso;
        end
    end

    // ---------------------------------------------------------------------------
    // Traffic counts
    // ---------------------------------------------------------------------------

    integer tx_frames = 0;
    integer passes    = 0;

    always @(posedge eth_tx_ctl)
        tx_frames++;

    // The link driver queues a pass reference for each frame, cleared here
    always @(posedge dut.proc_clk)
        if (dut.u_engine.pass_done === 1'b1) begin
            passes++;
            pass_reference.delete();
            pass_reference_frame.delete();
        end

    // ---------------------------------------------------------------------------
    // Host script, the steps that a good-frames case uses
    // ---------------------------------------------------------------------------

    string case_dir;
    real   idle_since = 0.0;
    bit    host_done  = 1'b0;

    always @(eth_tx_ctl)
        idle_since = $realtime;

    task automatic host_script();
        integer      fd, count, a, b, c, d, e, f;
        string       op, name;
        logic [31:0] data;
        logic [7:0]  status, turnaround;
        logic        level;
        bit          done;

        fd = $fopen({case_dir, "/host.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/host.txt", case_dir);
        forever begin
            count = $fscanf(fd, "%s", op);
            if (count != 1) begin
                check(1'b0, "host.txt ends without its end line");
                break;
            end
            if (op == "end") break;
            if (op == "wait_ns") begin
                count = $fscanf(fd, "%d", a);
                #(1.0 * a);
            end else if (op == "board_reset") begin
                count = $fscanf(fd, "%d", a);
                rst_n = 1'b0;
                #(1.0 * a);
                rst_n = 1'b1;
            end else if (op == "poll") begin
                count = $fscanf(fd, "%h %h %h %d", a, b, c, d);
                done = 1'b0;
                for (int i = 0; i < d && !done; i++) begin
                    spi_read(16'(a), data, status, turnaround);
                    done = status == 8'hA0 && (data & c) == (b & c);
                    if (!done) #1000;
                end
                check(done, $sformatf("poll of 0x%04x never succeeded", a));
            end else if (op == "spi_read") begin
                count = $fscanf(fd, "%h %h %h %h %h %h", a, b, c, d, e, f);
                spi_read(16'(a), data, status, turnaround);
                check(status_match(status, 8'(d), 8'(e), 8'(f)),
                      $sformatf("read 0x%04x: status 0x%02x", a, status));
                check((data & c) == (b & c), $sformatf("read 0x%04x: data 0x%08x", a, data));
            end else if (op == "spi_write") begin
                count = $fscanf(fd, "%h %h %h %h %h", a, b, c, d, e);
                spi_write(16'(a), b, status);
                check(status_match(status, 8'(c), 8'(d), 8'(e)),
                      $sformatf("write 0x%04x: status 0x%02x", a, status));
            end else if (op == "go") begin
                count = $fscanf(fd, "%d", a);
                go_flag[a] = 1'b1;
            end else if (op == "pin") begin
                count = $fscanf(fd, "%s %d", name, a);
                if (name == "irq_n")
                    level = irq_n;
                else if (name == "eth_rst_n")
                    level = eth_rst_n;
                else if (name == "eth_mdc")
                    level = eth_mdc;
                else
                    $fatal(1, "host.txt: no pin %s", name);
                check(level === 1'(a), $sformatf("pin %s is %b, expected %0d", name, level, a));
            end else if (op == "wait_pass") begin
                count = $fscanf(fd, "%d", a);
                while (passes < a) #100;
            end else if (op == "pass_cycles") begin
                count = $fscanf(fd, "%d", a);
                spi_read(16'h0105, data, status, turnaround);
                check(status == 8'hA0 && data != 0, $sformatf("PASS_CYCLES 0x%08x status 0x%02x",
                                                             data, status));
            end else if (op == "wait_idle") begin
                count = $fscanf(fd, "%d", a);
                while (eth_tx_ctl !== 1'b0 || $realtime - idle_since < a) #1000;
            end else begin
                $fatal(1, "host.txt: step %s is not supported here", op);
            end
        end
        $fclose(fd);
        host_done = 1'b1;
    endtask

    // ---------------------------------------------------------------------------
    // Stream files
    // ---------------------------------------------------------------------------

    // The link driver's own loader ends its loops with break, which this
    // simulator does not leave cleanly, so the files are read here
    task automatic read_stream(input string dir);
        integer      fd, count, value, a, b, index, number, last, passes_flag;
        string       token;
        logic [31:0] w0, w1, w2, w3;

        fd = $fopen({dir, "/link.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/link.txt", dir);
        token = "";
        while (token != "E") begin
            count = $fscanf(fd, "%s", token);
            if (count != 1) $fatal(1, "link.txt ends without its end line");
            if (token == "I" || token == "H") begin
                count = $fscanf(fd, "%d", value);
                stream_kind.push_back(token == "I" ? 0 : 2);
                stream_arg.push_back(value);
                stream_words.push_back('0);
            end else if (token == "W") begin
                count = $fscanf(fd, "%h %h %h %h", w0, w1, w2, w3);
                if (count != 4) $fatal(1, "link.txt: bad word line");
                stream_kind.push_back(1);
                stream_arg.push_back(0);
                stream_words.push_back({w3, w2, w1, w0});
            end else if (token != "E") begin
                $fatal(1, "link.txt: line kind %s is not supported here", token);
            end
        end
        $fclose(fd);

        fd = $fopen({dir, "/events.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/events.txt", dir);
        count = $fscanf(fd, "%d %s", value, token);
        if (count != 2 || token != "end") $fatal(1, "events.txt: link events are not supported here");
        $fclose(fd);

        fd = $fopen({dir, "/frames.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/frames.txt", dir);
        token = "";
        while (token != "E") begin
            count = $fscanf(fd, "%s", token);
            if (count != 1) $fatal(1, "frames.txt ends without its end line");
            if (token != "E") begin
                count = $fscanf(fd, "%d %d %d %d", index, number, last, passes_flag);
                frame_number.push_back(number);
                frame_last_sample.push_back(last);
                frame_passes.push_back(passes_flag != 0);
            end
        end
        $fclose(fd);
    endtask

    // ---------------------------------------------------------------------------
    // Run
    // ---------------------------------------------------------------------------

    real timeout_ns = 1.0e6;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            $fatal(1, "usage: +case=DIR");
        link_ppm_start = 0.0;
        link_ppm_end   = 0.0;
        stream_total   = 0;
        foreach (go_flag[i]) go_flag[i] = 1'b0;
        read_stream(case_dir);

        fork
            link_driver();
            host_script();
            begin
                #(timeout_ns);
                check(1'b0, "time-out");
                host_done = 1'b1;
            end
        join_none

        while (!host_done) #1000;
        check(armed, "the board reset never ended");
        check(tx_frames >= 3, $sformatf("%0d transmit frames, expected at least 3", tx_frames));
        check(passes >= 3, $sformatf("%0d passes, expected at least 3", passes));
        check(unknown_samples == 0, $sformatf("%0d unknown output samples", unknown_samples));
        $display("[%0t] %0d transmit frames, %0d passes, %0d SPI frames, %0d port samples", $time,
                 tx_frames, passes, spi_frames, port_changes);
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed != 0)
            $fatal(1, "four-state run failed");
        $finish;
    end

endmodule
