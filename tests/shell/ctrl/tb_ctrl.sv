// ============================================================================
// tb_ctrl.sv
// Control block testbench with stand-in domains
// ============================================================================

`timescale 1ns / 1ps

module tb_ctrl;

    // ---------------------------------------------------------------------------
    // Status bytes
    // ---------------------------------------------------------------------------

    localparam logic [7:0] ST_OK      = 8'hA0;
    localparam logic [7:0] ST_ERROR   = 8'hA1;
    localparam logic [7:0] ST_RESET   = 8'hA3;
    localparam logic [7:0] ST_NOCLOCK = 8'hA5;
    localparam logic [7:0] ST_NOCLK_R = 8'hA7;
    localparam logic [7:0] ST_TIMEOUT = 8'hA9;
    localparam logic [7:0] ST_ENGINE  = 8'hB1;

    localparam int PROC   = 0;
    localparam int LINK   = 1;
    localparam int ETH_TX = 2;
    localparam int ETH_RX = 3;

    // ---------------------------------------------------------------------------
    // Results
    // ---------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string name);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL  %0t  %s", $time, name);
        end
    endtask

    // ---------------------------------------------------------------------------
    // Clocks
    // ---------------------------------------------------------------------------

    real ctrl_half = 10.0;
    real proc_half = 1000.0 / 112.5 / 2.0;
    real link_half = 1000.0 / 120.0 / 2.0;
    real tx_half   = 4.0;
    real rx_half   = 4.0002;

    bit  proc_run = 1'b1;
    bit  link_run = 1'b1;
    bit  tx_run   = 1'b1;
    bit  rx_run   = 1'b1;

    logic ctrl_clk  = 1'b0;
    logic proc_clk  = 1'b0;
    logic link_sclk = 1'b0;
    logic tx_clk    = 1'b0;
    logic rx_clk    = 1'b0;

    // Stopped clocks rest low. The time each one last started feeds the
    // watchdog monitor.
    realtime proc_started = 0.0;
    realtime link_started = 0.0;
    realtime rx_started   = 0.0;

    bit  ctrl_run = 1'b1;

    initial forever begin #(ctrl_half); ctrl_clk = ctrl_run ? !ctrl_clk : 1'b0; end
    initial begin #1.3; forever begin #(tx_half); tx_clk = tx_run ? !tx_clk : 1'b0; end end
    initial begin #2.7; forever begin #(proc_half); proc_clk = proc_run ? !proc_clk : 1'b0; end end
    initial begin #0.9; forever begin #(link_half); link_sclk = link_run ? !link_sclk : 1'b0; end end
    initial begin #3.1; forever begin #(rx_half); rx_clk = rx_run ? !rx_clk : 1'b0; end end

    task automatic stop_clock(input int domain);
        case (domain)
            PROC:    proc_run = 1'b0;
            LINK:    link_run = 1'b0;
            ETH_TX:  tx_run   = 1'b0;
            default: rx_run   = 1'b0;
        endcase
    endtask

    task automatic start_clock(input int domain);
        case (domain)
            PROC:    begin proc_run = 1'b1; proc_started = $realtime; end
            LINK:    begin link_run = 1'b1; link_started = $realtime; end
            ETH_TX:  tx_run = 1'b1;
            default: begin rx_run   = 1'b1; rx_started   = $realtime; end
        endcase
    endtask

    // ---------------------------------------------------------------------------
    // Resets and stand-in domain state
    // ---------------------------------------------------------------------------

    logic       rst_n        = 1'b0;
    logic       pll_a_locked = 1'b0;
    logic       pll_b_locked = 1'b0;
    logic [3:0] force_reset  = 4'd0;

    logic ctrl_rst, proc_rst, cfg_rst, tx_rst, rx_rst, link_rst;
    logic link_soft_reset, ctrl_rst_link;
    logic [3:0] soft_reset;
    logic rx_clock_present;

    rdp_resets u_resets (
        .rst_n            (rst_n),
        .pll_a_locked     (pll_a_locked),
        .pll_b_locked     (pll_b_locked),
        .ctrl_clk         (ctrl_clk),
        .proc_clk         (proc_clk),
        .tx_clk           (tx_clk),
        .rx_clk           (rx_clk),
        .soft_reset       (soft_reset | {force_reset[3:2], 1'b0, force_reset[0]}),
        .rx_clock_present (rx_clock_present),
        .ctrl_rst         (ctrl_rst),
        .proc_rst         (proc_rst),
        .cfg_rst          (cfg_rst),
        .tx_rst           (tx_rst),
        .rx_rst           (rx_rst),
        .link_soft_reset  (link_soft_reset),
        .ctrl_rst_link    (ctrl_rst_link)
    );

    // The link stand-in resets like the link path: from the ctrl reset, the
    // proc reset and the proc-side soft reset level.
    rdp_reset_sync u_link_reset (
        .clk  (link_sclk),
        .arst (ctrl_rst_link || proc_rst || link_soft_reset || force_reset[1]),
        .rst  (link_rst)
    );

    logic [31:0] proc_regs [11];
    logic [31:0] link_regs [6];
    logic [31:0] tx_regs   [4];
    logic [31:0] rx_regs   [4];
    logic        frame_output_toggle  = 1'b0;
    logic        frame_dropped_toggle = 1'b0;
    logic        link_restart_toggle  = 1'b0;
    logic        arp_dropped_toggle   = 1'b0;

    initial begin
        for (int i = 0; i < 11; i++) proc_regs[i] = 32'h1100_0000 + i * 32'h0001_0203;
        for (int i = 0; i < 6; i++)  link_regs[i] = 32'h2200_0000 + i * 32'h0003_0405;
        for (int i = 0; i < 4; i++)  tx_regs[i]   = 32'h3300_0000 + i * 32'h0005_0607;
        for (int i = 0; i < 4; i++)  rx_regs[i]   = 32'h4400_0000 + i * 32'h0007_0809;
        link_regs[0][0] = 1'b0;
        tx_regs[0][0]   = 1'b0;
    end

    function automatic logic [31:0] expected_remote(input logic [15:0] addr);
        case (addr[11:8])
            4'h1: expected_remote = addr[7:0] == 8'h00 ? 32'h0102_20C0 : proc_regs[addr[3:0] - 1];
            4'h2: expected_remote = link_regs[addr[2:0]];
            4'h3: expected_remote = tx_regs[addr[1:0]];
            default: expected_remote = rx_regs[addr[1:0]];
        endcase
    endfunction

    // ---------------------------------------------------------------------------
    // Engine stand-in
    // ---------------------------------------------------------------------------

    // Mode 0 answers exactly two cycles after the strobe, mode 1 never
    // answers, mode 2 holds the answer until engine_release is raised.
    logic [9:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_write, reg_read;
    logic        reg_done  = 1'b0;
    logic [31:0] reg_rdata = 32'd0;
    logic        reg_error = 1'b0;

    logic [31:0] engine_ram [1024];
    int          engine_mode           = 0;
    bit          engine_refuse_window  = 1'b0;
    bit          engine_release        = 1'b0;
    int          engine_strobes        = 0;
    int          engine_protocol_error = 0;
    logic        stage_valid  = 1'b0;
    logic [31:0] stage_rdata  = 32'd0;
    logic        stage_error  = 1'b0;
    logic        held_valid   = 1'b0;
    logic [31:0] held_rdata   = 32'd0;
    bit          engine_busy  = 1'b0;

    initial for (int i = 0; i < 1024; i++) engine_ram[i] = 32'hE000_0000 + i;

    always @(posedge proc_clk) begin
        reg_done    <= 1'b0;
        stage_valid <= 1'b0;

        if (stage_valid) begin
            reg_done    <= 1'b1;
            reg_rdata   <= stage_rdata;
            reg_error   <= stage_error;
            engine_busy <= 1'b0;
        end

        if (held_valid && engine_release) begin
            held_valid <= 1'b0;
            reg_done   <= 1'b1;
            reg_rdata  <= held_rdata;
            reg_error  <= 1'b0;
        end

        if (reg_write && reg_read)
            engine_protocol_error++;

        if (reg_write || reg_read) begin
            engine_strobes++;
            if (engine_busy)
                engine_protocol_error++;
            if (engine_mode == 0) begin
                engine_busy <= 1'b1;
                stage_valid <= 1'b1;
                stage_error <= reg_write && engine_refuse_window && reg_addr >= 10'h100;
                stage_rdata <= reg_read ? engine_ram[reg_addr] : 32'd0;
                if (reg_write && !(engine_refuse_window && reg_addr >= 10'h100) && reg_addr != 10'h000)
                    engine_ram[reg_addr] <= reg_wdata;
            end else if (engine_mode == 2) begin
                held_valid <= 1'b1;
                held_rdata <= 32'hDEAD_0000 | 32'(reg_addr);
            end
        end
    end

    // Strobes are single-cycle pulses
    logic reg_write_last = 1'b0, reg_read_last = 1'b0;

    always @(posedge proc_clk) begin
        reg_write_last <= reg_write;
        reg_read_last  <= reg_read;
        if ((reg_write && reg_write_last) || (reg_read && reg_read_last))
            engine_protocol_error++;
    end

    // ---------------------------------------------------------------------------
    // Device under test
    // ---------------------------------------------------------------------------

    logic        spi_sck  = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        spi_miso, spi_miso_oe;
    logic        irq_n;
    logic        eth_mdc, eth_mdio_out, eth_mdio_oe, eth_rst_n;
    wire         mdio_pin;
    logic [1:0]  led;
    logic [47:0] dev_mac, host_mac;
    logic [31:0] dev_ip, host_ip;
    logic [15:0] src_port, dst_port;

    rdp_ctrl #(.LED_HOLD_LOG2(10)) dut (
        .clk              (ctrl_clk),
        .rst              (ctrl_rst),
        .spi_sck          (spi_sck),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso),
        .spi_miso_oe      (spi_miso_oe),
        .irq_n            (irq_n),
        .eth_mdc          (eth_mdc),
        .eth_mdio_out     (eth_mdio_out),
        .eth_mdio_oe      (eth_mdio_oe),
        .eth_mdio_in      (mdio_pin),
        .eth_rst_n        (eth_rst_n),
        .led              (led),
        .pll_a_locked     (pll_a_locked),
        .pll_b_locked     (pll_b_locked),
        .soft_reset       (soft_reset),
        .rx_clock_present (rx_clock_present),
        .dev_mac          (dev_mac),
        .host_mac         (host_mac),
        .dev_ip           (dev_ip),
        .host_ip          (host_ip),
        .src_port         (src_port),
        .dst_port         (dst_port),
        .proc_clk         (proc_clk),
        .proc_rst         (proc_rst),
        .geom_variant     (2'd1),
        .geom_ntx         (2'd2),
        .geom_nd          (7'd32),
        .geom_nr          (8'd192),
        .sched_status     (proc_regs[0]),
        .frames_passed    (proc_regs[1]),
        .frames_dropped   (proc_regs[2]),
        .last_drop        (proc_regs[3]),
        .pass_cycles      (proc_regs[4]),
        .sat_count_last   (proc_regs[5]),
        .cell_count_last  (proc_regs[6]),
        .link_restarts    (proc_regs[7]),
        .status_lost      (proc_regs[8]),
        .link_gap         (proc_regs[9]),
        .number_restarts  (proc_regs[10]),
        .frame_output_toggle  (frame_output_toggle),
        .frame_dropped_toggle (frame_dropped_toggle),
        .link_restart_toggle  (link_restart_toggle),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_done         (reg_done),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error),
        .link_sclk        (link_sclk),
        .link_rst         (link_rst),
        .link_status      (link_regs[0]),
        .packets_ok       (link_regs[1]),
        .crc_errors       (link_regs[2]),
        .length_errors    (link_regs[3]),
        .header_errors    (link_regs[4]),
        .fifo_overflows   (link_regs[5]),
        .tx_clk           (tx_clk),
        .tx_rst           (tx_rst),
        .datagrams_sent   (tx_regs[0]),
        .frames_sent      (tx_regs[1]),
        .output_dropped   (tx_regs[2]),
        .arp_replies      (tx_regs[3]),
        .rx_clk           (rx_clk),
        .rx_rst           (rx_rst),
        .rx_frames        (rx_regs[0]),
        .rx_fcs_errors    (rx_regs[1]),
        .arp_requests     (rx_regs[2]),
        .arp_dropped      (rx_regs[3]),
        .arp_dropped_toggle   (arp_dropped_toggle)
    );

    // ---------------------------------------------------------------------------
    // Probes
    // ---------------------------------------------------------------------------

    // Domain-side accesses delivered by each bridge
    int access_count [4] = '{0, 0, 0, 0};

    always @(posedge proc_clk)  if (dut.access[PROC])   access_count[PROC]++;
    always @(posedge link_sclk) if (dut.access[LINK])   access_count[LINK]++;
    always @(posedge tx_clk)    if (dut.access[ETH_TX]) access_count[ETH_TX]++;
    always @(posedge rx_clk)    if (dut.access[ETH_RX]) access_count[ETH_RX]++;

    // Cycles from the accepted request to the result, and from a bridge
    // start to its end
    // and the longest answered bridge access per domain
    int accept_cycle = 0, result_cycles = 0, ctrl_cycle = 0;
    int host_start_cycle = 0, poll_start_cycle = 0, poll_interval = 0;
    int bridge_begin = 0, bridge_cycles = 0;
    int bridged = -1;
    int longest [4] = '{0, 0, 0, 0};

    always @(posedge ctrl_clk) begin
        ctrl_cycle++;
        if (dut.accept)
            accept_cycle = ctrl_cycle;
        if (dut.u_mdio.start_host)
            host_start_cycle = ctrl_cycle;
        if (dut.u_mdio.start_poll) begin
            poll_interval    = ctrl_cycle - poll_start_cycle;
            poll_start_cycle = ctrl_cycle;
        end
        if (|dut.bridge_start) begin
            bridge_begin = ctrl_cycle;
            bridged      = dut.domain;
        end
        if (|dut.bridge_done)
            bridge_cycles = ctrl_cycle - bridge_begin;
        if (dut.result) begin
            result_cycles = ctrl_cycle - accept_cycle;
            if (bridged >= 0 && dut.result_status == 5'd0 && result_cycles > longest[bridged])
                longest[bridged] = result_cycles;
            bridged = -1;
        end
    end

    // Slack between a write's result and the status bit that reports it
    int result_at = 0;
    int write_slack = 1000;

    always @(posedge ctrl_clk) begin
        if (dut.result)
            result_at = ctrl_cycle;
        if (dut.u_spi.capture_write && dut.u_spi.have_result && ctrl_cycle - result_at < write_slack)
            write_slack = ctrl_cycle - result_at;
    end

    // Answers of the proc bridge thrown away while it waits for a newer one
    int stale_discarded = 0;

    always @(posedge ctrl_clk)
        if (dut.g_bridge[0].u_bridge.state == 2 && dut.g_bridge[0].u_bridge.answer_valid &&
            !dut.g_bridge[0].u_bridge.answer_match)
            stale_discarded++;

    // Sequence bit of the last request each bridge sent
    function automatic logic bridge_sequence(input int domain);
        case (domain)
            PROC:    return dut.g_bridge[0].u_bridge.sequence_bit;
            LINK:    return dut.g_bridge[1].u_bridge.sequence_bit;
            ETH_TX:  return dut.g_bridge[2].u_bridge.sequence_bit;
            default: return dut.g_bridge[3].u_bridge.sequence_bit;
        endcase
    endfunction

    // Cycles since ctrl saw each domain leave reset, sampled at each accept
    int released_for [4] = '{0, 0, 0, 0};
    int accept_gap = -1;
    int gap_domain = 0;

    always @(posedge ctrl_clk) begin
        for (int d = 0; d < 4; d++)
            released_for[d] = dut.in_reset[d] ? 0 : released_for[d] + 1;
        if (dut.accept)
            accept_gap = dut.in_reset[gap_domain] ? -1 : released_for[gap_domain] - 1;
    end

    // Clock watchdog: a clock that has run for 400 ns must be seen present
    int      watch_glitches = 0;
    realtime ctrl_released  = 0.0;

    always @(negedge ctrl_rst) ctrl_released = $realtime;

    always @(posedge ctrl_clk) begin
        if (!ctrl_rst && $realtime - ctrl_released > 400.0) begin
            if (proc_run && $realtime - proc_started > 400.0 && !dut.proc_clock_present)
                watch_glitches++;
            if (link_run && $realtime - link_started > 400.0 && !dut.link_clock_present)
                watch_glitches++;
            if (rx_run && $realtime - rx_started > 400.0 && !dut.rx_clock_present)
                watch_glitches++;
        end
    end

    // ---------------------------------------------------------------------------
    // PHY stand-in and MDIO monitors
    // ---------------------------------------------------------------------------

    // The planted-fault run defines SHORT_PHY_COUNTS, because the default
    // counts take most of the simulated time. Every other run checks the
    // defaults. The short reset must still outlast the checks ahead of the
    // MDIO section (2.3 ms), and the wait the accesses made in it.
`ifdef SHORT_PHY_COUNTS
    localparam int          PHY_RESET_CYCLES = 200_000;
    localparam int          PHY_WAIT_CYCLES  = 5_000;

    defparam dut.PHY_RESET_CYCLES = PHY_RESET_CYCLES;
    defparam dut.PHY_WAIT_CYCLES  = PHY_WAIT_CYCLES;
`else
    localparam int          PHY_RESET_CYCLES = 500_000;
    localparam int          PHY_WAIT_CYCLES  = 2_500_000;
`endif

    localparam logic [4:0]  PHY_ADDRESS      = 5'd3;
    localparam logic [15:0] MDIO_COMMAND     = 16'h0006;
    localparam logic [15:0] MDIO_STATUS      = 16'h0007;
    localparam logic [15:0] PHY_CONTROL      = 16'h0008;
    localparam logic [15:0] PHY_STATUS       = 16'h0009;

    // A clause 22 target at PHY_ADDRESS with registers of its own. It takes
    // MDIO at each MDC rise, launches its own bits phy_tco after the rise and
    // forgets a frame while eth_rst_n is low.
    logic        phy_drive = 1'b0;
    logic        phy_level = 1'b1;
    logic [15:0] phy_regs [32];
    real         phy_tco   = 100.0;

    assign mdio_pin = eth_mdio_oe ? eth_mdio_out : 1'bz;
    assign mdio_pin = phy_drive && eth_rst_n ? phy_level : 1'bz;
    pullup (mdio_pin);

    initial for (int i = 0; i < 32; i++) phy_regs[i] = 16'h1000 + 16'(i);

    // Rises are numbered within a frame, which starts at the first rise after
    // MDC has been low for more than 300 ns. Frames sent back to back follow
    // every 64 rises. Frame bit b is kept in bit 63 - b. The first rise of a
    // frame comes 11 ctrl cycles after the edge at which the frame starts.
    int          rise_index   = 0;
    logic [63:0] frame_seen   = '0;
    logic [63:0] frame_driven = '0;
    logic [63:0] last_frame   = '0;
    logic [63:0] last_driven  = '0;
    int          frames_seen  = 0;
    bit          phy_reading  = 1'b0;
    realtime     mdc_rose_at  = 0.0;
    realtime     mdc_fell_at  = 0.0;
    realtime     frame_began  = 0.0;
    int          mdc_errors   = 0;

    function automatic bit differs(input realtime interval, input realtime expected);
        return interval - expected > 0.001 || interval - expected < -0.001;
    endfunction

    always @(posedge ctrl_clk)
        if (dut.u_mdio.start_host || dut.u_mdio.start_poll)
            frame_began = $realtime;

    // Low 220 ns and period 420 ns within a frame
    always @(posedge eth_mdc) begin
        if ($realtime - mdc_fell_at > 300.0)
            rise_index = 0;
        if (rise_index != 0 ? differs($realtime - mdc_fell_at, 220.0) || differs($realtime - mdc_rose_at, 420.0)
                            : differs($realtime - frame_began, 220.0) || $realtime - mdc_fell_at < 219.999)
            mdc_errors++;
        mdc_rose_at = $realtime;

        if (eth_rst_n === 1'b1) begin
            frame_seen[63 - rise_index]   = mdio_pin;
            frame_driven[63 - rise_index] = eth_mdio_oe;

            if (rise_index == 45)
                phy_reading = frame_seen[63:28] == {32'hFFFF_FFFF, 4'b0110} && frame_seen[27:23] == PHY_ADDRESS;

            // Turnaround zero, 16 data bits, then release
            if (phy_reading && rise_index >= 46) begin
                phy_level <= #(phy_tco) rise_index == 46 ? 1'b0 :
                                        rise_index == 63 ? 1'b1 : phy_regs[frame_seen[22:18]][62 - rise_index];
                phy_drive <= #(phy_tco) rise_index != 63;
            end

            if (rise_index == 63) begin
                if (frame_seen[63:28] == {32'hFFFF_FFFF, 4'b0101} && frame_seen[27:23] == PHY_ADDRESS &&
                    frame_seen[17:16] == 2'b10)
                    phy_regs[frame_seen[22:18]] = frame_seen[15:0];
                last_frame  = frame_seen;
                last_driven = frame_driven;
                frames_seen++;
                phy_reading = 1'b0;
            end
            rise_index = (rise_index + 1) % 64;
        end
    end

    // High exactly 200 ns, except where a ctrl or PHY reset cuts the frame
    always @(negedge eth_mdc) begin
        if (!ctrl_rst && eth_rst_n === 1'b1 && differs($realtime - mdc_rose_at, 200.0))
            mdc_errors++;
        mdc_fell_at = $realtime;
    end

    // A bit already launched when the PHY reset asserts ends with the reset
    always @(negedge eth_rst_n) begin
        phy_reading = 1'b0;
        rise_index  = 0;
        phy_drive <= #(phy_tco + 1.0) 1'b0;
    end

    int contention = 0;

    always @(eth_mdio_oe or phy_drive or eth_rst_n)
        if (eth_mdio_oe === 1'b1 && phy_drive && eth_rst_n === 1'b1)
            contention++;

    // The checks below look at each ctrl cycle at its falling edge, where the
    // values are those that the next rising edge takes.
    //
    // MDIO and its enable change only in the ctrl cycle in which MDC falls,
    // or where a frame starts from idle with MDC low.
    logic mdc_last = 1'b0, out_last = 1'b0, oe_last = 1'b0;
    int   mdio_change_errors = 0;

    // Cycles that eth_rst_n stays low after its causes end, and cycles of the
    // wait that follows, each recorded once it ends. The release edge of the
    // ctrl reset is kept for aiming accesses at the end of the wait and at a
    // poll.
    int reset_tail = 0, last_reset_tail = -1;
    int wait_count = 0, last_wait = -1;
    int ready_cycles = 0, accept_ready = -1;
    int release_cycle = 0;

    always @(negedge ctrl_rst) release_cycle = ctrl_cycle;

    always @(negedge ctrl_clk) begin
        if (!ctrl_rst && eth_rst_n === 1'b1 &&
            (eth_mdio_oe !== oe_last || (eth_mdio_oe === 1'b1 && eth_mdio_out !== out_last)) &&
            !(mdc_last && !eth_mdc) && !(!mdc_last && !eth_mdc && !oe_last && eth_mdio_oe))
            mdio_change_errors++;
        mdc_last = eth_mdc;
        out_last = eth_mdio_out;
        oe_last  = eth_mdio_oe;

        if (!ctrl_rst && !dut.phy_control[0] && eth_rst_n === 1'b0) begin
            reset_tail++;
        end else begin
            if (eth_rst_n === 1'b1 && reset_tail != 0)
                last_reset_tail = reset_tail;
            reset_tail = 0;
        end

        if (!ctrl_rst && eth_rst_n === 1'b1 && dut.mdio_status[28]) begin
            wait_count++;
        end else begin
            if (!ctrl_rst && !dut.mdio_status[28] && wait_count != 0)
                last_wait = wait_count;
            wait_count = 0;
        end

        ready_cycles = dut.mdio_status[28] ? 0 : ready_cycles + 1;
        if (dut.accept)
            accept_ready = ready_cycles;
    end

    // ---------------------------------------------------------------------------
    // SPI controller, mode 0
    // ---------------------------------------------------------------------------

    // The controller samples MISO at each rising SCLK edge. MISO reaches it
    // through the output pad and board, and must be stable for the
    // controller's setup time before the edge and its hold time after it.
    localparam real MISO_DELAY = 8.0;
    localparam real MISO_SETUP = 10.0;
    localparam real MISO_HOLD  = 5.0;

    real     sck_half   = 50.0;
    real     spi_phase  = 0.0;
    real     cs_gap     = 200.0;
    logic    miso_pin;
    realtime miso_changed = 0.0;
    realtime sck_rose     = 0.0;
    int      timing_violations = 0;

    assign #(MISO_DELAY) miso_pin = spi_miso;

    always @(miso_pin) begin
        miso_changed = $realtime;
        if (!spi_cs_n && $realtime - sck_rose < MISO_HOLD)
            timing_violations++;
    end

    // Frame of up to 12 bytes, byte 0 in bits 95..88
    task automatic spi_frame(input int bytes, input logic [95:0] mosi_bytes, output logic [95:0] miso_bytes);
        miso_bytes = '0;
        @(posedge ctrl_clk);
        #(spi_phase);
        spi_cs_n = 1'b0;
        for (int i = 0; i < bytes * 8; i++) begin
            spi_mosi = mosi_bytes[95 - i];
            #(sck_half);
            spi_sck  = 1'b1;
            sck_rose = $realtime;
            if ($realtime - miso_changed < MISO_SETUP)
                timing_violations++;
            miso_bytes[95 - i] = miso_pin;
            #(sck_half);
            spi_sck = 1'b0;
        end
        #(sck_half);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(cs_gap);
    endtask

    task automatic spi_read(input logic [15:0] addr, output logic [31:0] data, output logic [7:0] status);
        logic [95:0] response;
        spi_frame(9, {8'h80, addr, 8'h00, 32'd0, 8'h00, 24'd0}, response);
        data   = response[63:32];
        status = response[31:24];
        if (response[95:64] != 32'd0)
            check(1'b0, $sformatf("read 0x%04h: MISO before the data 0x%08h, turnaround not zero", addr,
                                  response[95:64]));
    endtask

    task automatic spi_write(input logic [15:0] addr, input logic [31:0] data, output logic [7:0] status);
        logic [95:0] response;
        spi_frame(8, {8'h00, addr, data, 8'h00, 32'd0}, response);
        status = response[39:32];
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] data, input logic [7:0] status,
                               input string name);
        logic [31:0] got;
        logic [7:0]  got_status;
        spi_read(addr, got, got_status);
        check(got == data && got_status == status,
              $sformatf("%s: read 0x%04h gave 0x%08h status 0x%02h, expected 0x%08h 0x%02h",
                        name, addr, got, got_status, data, status));
    endtask

    task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [7:0] status,
                                input string name);
        logic [7:0] got_status;
        spi_write(addr, data, got_status);
        check(got_status == status,
              $sformatf("%s: write 0x%04h status 0x%02h, expected 0x%02h", name, addr, got_status, status));
    endtask

    task automatic wait_ns(input real delay);
        #(delay);
    endtask

    // One event, a toggle flip in its domain clock
    task automatic pulse_proc(input int which);
        @(negedge proc_clk);
        case (which)
            0: frame_output_toggle  = !frame_output_toggle;
            1: frame_dropped_toggle = !frame_dropped_toggle;
            default: link_restart_toggle = !link_restart_toggle;
        endcase
    endtask

    task automatic pulse_arp();
        @(negedge rx_clk);
        arp_dropped_toggle = !arp_dropped_toggle;
    endtask

    task automatic flip_every_toggle();
        frame_output_toggle  = !frame_output_toggle;
        frame_dropped_toggle = !frame_dropped_toggle;
        link_restart_toggle  = !link_restart_toggle;
        arp_dropped_toggle   = !arp_dropped_toggle;
    endtask

    // ---------------------------------------------------------------------------
    // MDIO register helpers
    // ---------------------------------------------------------------------------

    function automatic logic [31:0] mdio_word(input bit start, input bit read, input logic [4:0] phy,
                                              input logic [4:0] register, input logic [15:0] value);
        return {start, read, 4'd0, phy, register, value};
    endfunction

    // Ctrl cycles from a call made just after a clock edge to the accept of
    // its write, measured once before the first aimed write
    int write_latency = 0;

    task automatic timed_write(input logic [15:0] addr, input logic [31:0] value, input int target,
                               output logic [7:0] got_status);
        @(posedge ctrl_clk);
        #1;
        while (ctrl_cycle < target - write_latency) begin
            @(posedge ctrl_clk);
            #1;
        end
        spi_write(addr, value, got_status);
    endtask

    task automatic wait_mdio_idle(input string name);
        logic [31:0] value;
        logic [7:0]  got;
        int          tries;
        value = 32'hFFFF_FFFF;
        tries = 0;
        while (value[31] && tries < 20) begin
            #2000;
            spi_read(MDIO_STATUS, value, got);
            tries++;
        end
        check(!value[31], $sformatf("%s: MDIO still busy after %0d reads", name, tries));
    endtask

    // The probes record a length at the clock edge after it ends
    task automatic wait_phy_release();
        last_reset_tail = -1;
        last_wait       = -1;
        wait (eth_rst_n === 1'b1);
        @(posedge ctrl_clk);
        #1;
    endtask

    task automatic wait_poll(input int count);
        int seen;
        seen = frames_seen;
        wait (frames_seen == seen + count);
        #500;
    endtask

    // ---------------------------------------------------------------------------
    // Test sequence
    // ---------------------------------------------------------------------------

    logic [31:0] data;
    logic [7:0]  status;
    int          count_before;
    int          outcome_ok, outcome_refused, hit_first_cycle;
    real         phases [8] = '{0.0, 2.5, 5.0, 7.5, 10.0, 12.5, 15.0, 17.5};

    // Register addresses of every remote domain
    logic [15:0] remote_addrs [26];

    initial begin
        for (int i = 0; i <= 11; i++) remote_addrs[i]      = 16'h0100 + 16'(i);
        for (int i = 0; i < 6; i++)   remote_addrs[12 + i] = 16'h0200 + 16'(i);
        for (int i = 0; i < 4; i++)   remote_addrs[18 + i] = 16'h0300 + 16'(i);
        for (int i = 0; i < 4; i++)   remote_addrs[22 + i] = 16'h0400 + 16'(i);
    end

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_ctrl.vcd");
            $dumpvars(0, tb_ctrl);
        end

        // -----------------------------------------------------------------------
        // Power-up
        // -----------------------------------------------------------------------

        #500;
        check(spi_miso === 1'b0 && irq_n === 1'b1 && eth_rst_n === 1'b0 && eth_mdc === 1'b0 &&
              eth_mdio_oe === 1'b0 && led === 2'b00, "outputs during ctrl reset");
        pll_b_locked = 1'b1;
        #300;
        check(ctrl_rst === 1'b1 && eth_rst_n === 1'b0, "ctrl held in reset by rst_n");
        rst_n = 1'b1;
        #200;
        check(ctrl_rst === 1'b0 && eth_rst_n === 1'b0, "ctrl reset released, PHY reset goes on");
        check(proc_rst === 1'b1, "proc held in reset until PLL A locks");
        pll_a_locked = 1'b1;
        #1500;
        check(proc_rst === 1'b0 && tx_rst === 1'b0 && rx_rst === 1'b0 && link_rst === 1'b0 && cfg_rst === 1'b0,
              "every domain out of reset");

        // -----------------------------------------------------------------------
        // ctrl registers and defaults
        // -----------------------------------------------------------------------

        expect_read(16'h0000, 32'h5244_5001, ST_OK, "ID");
        expect_read(16'h0001, 32'h0000_0000, ST_OK, "SCRATCH default");
        expect_read(16'h0002, 32'h0000_0000, ST_OK, "SOFT_RESET default");
        expect_read(16'h0003, 32'h0000_3700, ST_OK, "DOMAIN_STATUS running");
        expect_read(16'h0004, 32'h0000_0000, ST_OK, "IRQ_STATUS default");
        expect_read(16'h0005, 32'h0000_0000, ST_OK, "IRQ_ENABLE default");
        expect_read(16'h0010, 32'h0000_0200, ST_OK, "DEV_MAC_HI default");
        expect_read(16'h0011, 32'h0000_0001, ST_OK, "DEV_MAC_LO default");
        expect_read(16'h0012, 32'h0000_FFFF, ST_OK, "HOST_MAC_HI default");
        expect_read(16'h0013, 32'hFFFF_FFFF, ST_OK, "HOST_MAC_LO default");
        expect_read(16'h0014, 32'h0A00_0002, ST_OK, "DEV_IP default");
        expect_read(16'h0015, 32'h0A00_0001, ST_OK, "HOST_IP default");
        expect_read(16'h0016, 32'hC350_C350, ST_OK, "UDP_PORTS default");
        check(dev_mac == 48'h0200_0000_0001 && host_mac == 48'hFFFF_FFFF_FFFF && dev_ip == 32'h0A00_0002 &&
              host_ip == 32'h0A00_0001 && src_port == 16'd50000 && dst_port == 16'd50000,
              "network configuration outputs at default");

        expect_write(16'h0001, 32'h1234_5678, ST_OK, "SCRATCH write");
        expect_read(16'h0001, 32'h1234_5678, ST_OK, "SCRATCH read back");
        expect_write(16'h0000, 32'hFFFF_FFFF, ST_OK, "ID write ignored without error");
        expect_read(16'h0000, 32'h5244_5001, ST_OK, "ID unchanged");
        expect_write(16'h0003, 32'h0000_0000, ST_OK, "DOMAIN_STATUS write ignored");
        expect_read(16'h0003, 32'h0000_3700, ST_OK, "DOMAIN_STATUS unchanged");

        // -----------------------------------------------------------------------
        // Every domain at 10 MHz and eight SCLK phases
        // -----------------------------------------------------------------------

        for (int p = 0; p < 8; p++) begin
            spi_phase = phases[p];
            expect_read(16'h0000, 32'h5244_5001, ST_OK, $sformatf("phase %0.1f ID", spi_phase));
            expect_write(16'h0001, 32'hA5A5_0000 + p, ST_OK, $sformatf("phase %0.1f SCRATCH write", spi_phase));
            expect_read(16'h0001, 32'hA5A5_0000 + p, ST_OK, $sformatf("phase %0.1f SCRATCH read", spi_phase));
            expect_read(16'h0100, expected_remote(16'h0100), ST_OK, $sformatf("phase %0.1f GEOMETRY", spi_phase));
            expect_read(16'h0105, expected_remote(16'h0105), ST_OK, $sformatf("phase %0.1f proc", spi_phase));
            expect_read(16'h0203, expected_remote(16'h0203), ST_OK, $sformatf("phase %0.1f link", spi_phase));
            expect_read(16'h0302, expected_remote(16'h0302), ST_OK, $sformatf("phase %0.1f eth_tx", spi_phase));
            expect_read(16'h0401, expected_remote(16'h0401), ST_OK, $sformatf("phase %0.1f eth_rx", spi_phase));
            expect_read(16'h0800, 32'hE000_0000, ST_OK, $sformatf("phase %0.1f engine read", spi_phase));
            expect_write(16'h0801, 32'h0010_0000 + p, ST_OK, $sformatf("phase %0.1f engine write", spi_phase));
            check(engine_ram[1] == 32'h0010_0000 + p, $sformatf("phase %0.1f engine write landed before status",
                                                                  spi_phase));
            expect_read(16'h0801, 32'h0010_0000 + p, ST_OK, $sformatf("phase %0.1f engine read back", spi_phase));
        end
        spi_phase = 0.0;

        // Every remote register, then again after the stand-ins change
        for (int i = 0; i < 26; i++)
            expect_read(remote_addrs[i], expected_remote(remote_addrs[i]), ST_OK,
                        $sformatf("register 0x%04h", remote_addrs[i]));
        @(negedge proc_clk) proc_regs[4] = 32'h0000_1A77;
        @(negedge link_sclk) link_regs[2] = 32'h0000_0C4C;
        @(negedge tx_clk) tx_regs[3] = 32'h0000_0A4A;
        @(negedge rx_clk) rx_regs[1] = 32'h0000_0FC5;
        expect_read(16'h0105, 32'h0000_1A77, ST_OK, "proc register fresh value");
        expect_read(16'h0202, 32'h0000_0C4C, ST_OK, "link register fresh value");
        expect_read(16'h0303, 32'h0000_0A4A, ST_OK, "eth_tx register fresh value");
        expect_read(16'h0401, 32'h0000_0FC5, ST_OK, "eth_rx register fresh value");

        // Remote read-only registers ignore writes
        count_before = access_count[PROC];
        expect_write(16'h0102, 32'hFFFF_FFFF, ST_OK, "proc read-only write");
        check(access_count[PROC] == count_before + 1, "proc read-only write reaches the domain");
        expect_read(16'h0102, expected_remote(16'h0102), ST_OK, "proc read-only unchanged");

        // SCLK slightly below 10 MHz, so the phase drifts through the frame
        sck_half = 50.35;
        for (int i = 0; i < 26; i++)
            expect_read(remote_addrs[i], expected_remote(remote_addrs[i]), ST_OK,
                        $sformatf("drifting SCLK 0x%04h", remote_addrs[i]));
        sck_half = 50.0;

        // Back-to-back frames with 100 ns of select high, and a slow SCLK
        cs_gap = 100.0;
        for (int i = 0; i < 6; i++)
            expect_read(remote_addrs[4 * i], expected_remote(remote_addrs[4 * i]), ST_OK,
                        $sformatf("back-to-back 0x%04h", remote_addrs[4 * i]));
        cs_gap   = 200.0;
        sck_half = 500.0;
        expect_read(16'h0203, expected_remote(16'h0203), ST_OK, "1 MHz link read");
        expect_write(16'h0802, 32'h0000_0802, ST_OK, "1 MHz engine write");
        expect_read(16'h0802, 32'h0000_0802, ST_OK, "1 MHz engine read");
        sck_half = 50.0;

        check(timing_violations == 0, $sformatf("MISO setup and hold at the controller, %0d violations",
                                                timing_violations));

        // -----------------------------------------------------------------------
        // Unused addresses and bad commands
        // -----------------------------------------------------------------------

        count_before = access_count[PROC] + access_count[LINK] + access_count[ETH_TX] + access_count[ETH_RX];
        expect_read(16'h000A, 32'd0, ST_ERROR, "unused 0x000A");
        expect_read(16'h000F, 32'd0, ST_ERROR, "unused 0x000F");
        expect_read(16'h0017, 32'd0, ST_ERROR, "unused 0x0017");
        expect_read(16'h010C, 32'd0, ST_ERROR, "unused 0x010C");
        expect_read(16'h0206, 32'd0, ST_ERROR, "unused 0x0206");
        expect_read(16'h0304, 32'd0, ST_ERROR, "unused 0x0304");
        expect_read(16'h0404, 32'd0, ST_ERROR, "unused 0x0404");
        expect_read(16'h0500, 32'd0, ST_ERROR, "unused 0x0500");
        expect_read(16'h0C00, 32'd0, ST_ERROR, "unused 0x0C00");
        expect_read(16'h1000, 32'd0, ST_ERROR, "unused 0x1000");
        expect_read(16'hF800, 32'd0, ST_ERROR, "unused 0xF800");
        expect_write(16'h0107, 32'd1, ST_OK, "write to proc read-only");
        count_before++;
        expect_write(16'h000A, 32'd1, ST_ERROR, "write unused 0x000A");
        expect_write(16'h1801, 32'd1, ST_ERROR, "write unused 0x1801");
        check(access_count[PROC] + access_count[LINK] + access_count[ETH_TX] + access_count[ETH_RX] ==
              count_before, "unused addresses reach no domain");
        check(engine_ram[1] == 32'h0010_0007, "write to 0x1801 did not alias the engine window");

        begin
            logic [95:0] response;
            spi_frame(9, {8'h81, 16'h0000, 8'h00, 32'd0, 8'h00, 24'd0}, response);
            check(response[63:32] == 32'd0 && response[31:24] == ST_ERROR, "read command 0x81 refused");
            spi_frame(8, {8'h40, 16'h0001, 32'hFFFF_FFFF, 8'h00, 32'd0}, response);
            check(response[39:32] == ST_ERROR, "write command 0x40 refused");
        end
        expect_read(16'h0001, 32'hA5A5_0007, ST_OK, "bad write command had no effect");

        // A frame abandoned before its data is complete writes nothing
        begin
            logic [95:0] response;
            spi_frame(6, {8'h00, 16'h0001, 24'hFFFFFF, 8'h00, 40'd0}, response);
        end
        expect_read(16'h0001, 32'hA5A5_0007, ST_OK, "abandoned write had no effect");

        // -----------------------------------------------------------------------
        // Network registers only while both Ethernet domains are in soft reset
        // -----------------------------------------------------------------------

        expect_write(16'h0014, 32'h0A00_0063, ST_ERROR, "DEV_IP write refused while Ethernet runs");
        expect_read(16'h0014, 32'h0A00_0002, ST_OK, "DEV_IP unchanged");
        expect_write(16'h0002, 32'h0000_0004, ST_OK, "SOFT_RESET eth_tx only");
        expect_write(16'h0011, 32'h1111_1111, ST_ERROR, "DEV_MAC_LO refused with eth_rx running");
        expect_write(16'h0002, 32'h0000_0008, ST_OK, "SOFT_RESET eth_rx only");
        expect_write(16'h0016, 32'h1111_1111, ST_ERROR, "UDP_PORTS refused with eth_tx running");
        check(dev_mac == 48'h0200_0000_0001 && src_port == 16'd50000, "network outputs unchanged");
        expect_write(16'h0002, 32'h0000_000C, ST_OK, "SOFT_RESET both Ethernet domains");
        #300;
        expect_read(16'h0003, 32'h0000_370C, ST_OK, "DOMAIN_STATUS both Ethernet domains in reset");
        expect_write(16'h0010, 32'hFFFF_0A0B, ST_OK, "DEV_MAC_HI write");
        expect_write(16'h0011, 32'h0C0D_0E0F, ST_OK, "DEV_MAC_LO write");
        expect_write(16'h0012, 32'h0000_1A1B, ST_OK, "HOST_MAC_HI write");
        expect_write(16'h0013, 32'h1C1D_1E1F, ST_OK, "HOST_MAC_LO write");
        expect_write(16'h0014, 32'hC0A8_0102, ST_OK, "DEV_IP write");
        expect_write(16'h0015, 32'hC0A8_0101, ST_OK, "HOST_IP write");
        expect_write(16'h0016, 32'h1388_1389, ST_OK, "UDP_PORTS write");
        expect_read(16'h0010, 32'h0000_0A0B, ST_OK, "DEV_MAC_HI keeps 16 bits");
        expect_read(16'h0013, 32'h1C1D_1E1F, ST_OK, "HOST_MAC_LO read back");
        check(dev_mac == 48'h0A0B_0C0D_0E0F && host_mac == 48'h1A1B_1C1D_1E1F && dev_ip == 32'hC0A8_0102 &&
              host_ip == 32'hC0A8_0101 && src_port == 16'h1388 && dst_port == 16'h1389,
              "network configuration outputs follow the registers");
        expect_write(16'h0002, 32'h0000_0000, ST_OK, "SOFT_RESET cleared");
        expect_write(16'h0015, 32'h0, ST_ERROR, "HOST_IP refused again");
        check(host_ip == 32'hC0A8_0101, "HOST_IP output unchanged after refusal");

        // -----------------------------------------------------------------------
        // Refusal while a domain is in reset
        // -----------------------------------------------------------------------

        for (int d = 0; d < 4; d++) begin
            logic [15:0] addr;
            addr = d == PROC ? 16'h0103 : d == LINK ? 16'h0201 : d == ETH_TX ? 16'h0301 : 16'h0402;
            expect_write(16'h0002, 32'(1 << d), ST_OK, $sformatf("SOFT_RESET bit %0d", d));
            #300;
            expect_read(16'h0003, d == PROC ? 32'h0000_3703 : 32'h0000_3700 | 32'(1 << d), ST_OK,
                        $sformatf("DOMAIN_STATUS reset bit %0d", d));
            count_before = access_count[d];
            expect_read(addr, 32'd0, ST_RESET, $sformatf("domain %0d read refused in reset", d));
            check(result_cycles <= 2, $sformatf("domain %0d refusal at once, %0d cycles", d, result_cycles));
            expect_write(addr, 32'd5, ST_RESET, $sformatf("domain %0d write refused in reset", d));
            check(access_count[d] == count_before, $sformatf("domain %0d untouched while in reset", d));
            if (d == PROC) begin
                count_before = engine_strobes;
                expect_write(16'h0801, 32'h0BAD_0BAD, ST_RESET, "engine window write refused in reset");
                expect_read(16'h0800, 32'd0, ST_RESET, "engine window read refused in reset");
                check(engine_strobes == count_before && engine_ram[1] == 32'h0010_0007,
                      "engine untouched while proc in reset");
            end
            expect_write(16'h0002, 32'h0, ST_OK, $sformatf("SOFT_RESET bit %0d cleared", d));
            #300;
            expect_read(addr, expected_remote(addr), ST_OK, $sformatf("domain %0d after its reset", d));
        end

        // PLL A lock loss resets proc
        pll_a_locked = 1'b0;
        #300;
        expect_read(16'h0003, 32'h0000_2703, ST_OK, "DOMAIN_STATUS PLL A unlocked, link follows proc");
        expect_read(16'h0101, 32'd0, ST_RESET, "proc refused while PLL A unlocked");
        pll_a_locked = 1'b1;
        #300;
        expect_read(16'h0101, expected_remote(16'h0101), ST_OK, "proc after PLL A relock");

        // -----------------------------------------------------------------------
        // Refusal while a clock is stopped
        // -----------------------------------------------------------------------

        stop_clock(PROC);
        #1000;
        expect_read(16'h0003, 32'h0000_3500, ST_OK, "DOMAIN_STATUS proc clock absent");
        count_before = engine_strobes;
        expect_read(16'h0104, 32'd0, ST_NOCLOCK, "proc read without clock");
        check(result_cycles <= 2, "proc no-clock refusal at once");
        expect_write(16'h0802, 32'h0BAD_0BAD, ST_NOCLOCK, "engine write without clock");
        start_clock(PROC);
        #1000;
        check(engine_strobes == count_before, "engine write without clock never delivered");
        expect_read(16'h0104, expected_remote(16'h0104), ST_OK, "proc after clock returns");

        stop_clock(LINK);
        #1000;
        expect_read(16'h0003, 32'h0000_3600, ST_OK, "DOMAIN_STATUS link clock absent");
        count_before = access_count[LINK];
        expect_read(16'h0204, 32'd0, ST_NOCLOCK, "link read without clock");
        start_clock(LINK);
        #1000;
        check(access_count[LINK] == count_before, "link read without clock never delivered");
        expect_read(16'h0204, expected_remote(16'h0204), ST_OK, "link after clock returns");

        // The eth_rx watchdog also holds eth_rx in reset
        stop_clock(ETH_RX);
        #1000;
        check(rx_rst === 1'b1, "eth_rx reset while eth_rxc is absent");
        expect_read(16'h0003, 32'h0000_3308, ST_OK, "DOMAIN_STATUS eth_rx clock absent");
        count_before = access_count[ETH_RX];
        expect_read(16'h0403, 32'd0, ST_NOCLK_R, "eth_rx read without clock");
        start_clock(ETH_RX);
        #1000;
        check(rx_rst === 1'b0 && access_count[ETH_RX] == count_before, "eth_rx released, read never delivered");
        expect_read(16'h0403, expected_remote(16'h0403), ST_OK, "eth_rx after clock returns");

        // RGMII at 100 Mb/s gives a 25 MHz eth_rxc, still seen as present
        rx_half = 20.0;
        rx_started = $realtime;
        #2000;
        expect_read(16'h0400, expected_remote(16'h0400), ST_OK, "eth_rx read with a 25 MHz clock");
        rx_half = 4.0002;
        rx_started = $realtime;

        // -----------------------------------------------------------------------
        // Time-out
        // -----------------------------------------------------------------------

        engine_mode = 1;
        expect_read(16'h0803, 32'd0, ST_TIMEOUT, "engine read without answer times out");
        check(bridge_cycles >= 32 && bridge_cycles <= 33, $sformatf("time-out after %0d cycles", bridge_cycles));
        expect_write(16'h0803, 32'h0BAD_0BAD, ST_TIMEOUT, "engine write without answer times out");
        sck_half = 500.0;
        expect_write(16'h0803, 32'h0BAD_0BAD, ST_TIMEOUT, "engine write without answer at 1 MHz");
        check(bridge_cycles >= 32 && bridge_cycles <= 33, $sformatf("1 MHz time-out after %0d cycles",
                                                                      bridge_cycles));
        sck_half = 50.0;
        engine_mode = 0;
        expect_read(16'h0803, 32'hE000_0003, ST_OK, "engine answers again after time-outs");
        check(engine_protocol_error == 0, "engine window strobes are single pulses, one at a time");

        // -----------------------------------------------------------------------
        // Late answers are discarded by the sequence bit
        // -----------------------------------------------------------------------

        // The held engine answer is released while the next proc access waits
        // for its own answer.
        engine_mode    = 2;
        engine_release = 1'b0;
        expect_read(16'h0810, 32'd0, ST_TIMEOUT, "held engine answer times out");
        engine_mode = 0;
        count_before = stale_discarded;
        fork
            expect_read(16'h0103, expected_remote(16'h0103), ST_OK, "access after a late answer");
            begin
                wait (dut.g_bridge[0].u_bridge.state == 2);
                engine_release = 1'b1;
                @(posedge proc_clk);
                @(posedge proc_clk);
                engine_release = 1'b0;
            end
        join
        check(stale_discarded > count_before, "late answer arrived while waiting and was discarded");
        expect_read(16'h0810, 32'hE000_0010, ST_OK, "engine window after a late answer");

        // proc clock stops with a request in flight, then returns
        fork
            expect_read(16'h0106, 32'd0, ST_TIMEOUT, "proc clock stopped with a request in flight");
            begin
                wait (dut.bridge_start[PROC]);
                #0.5;
                stop_clock(PROC);
            end
        join
        start_clock(PROC);
        #20;
        expect_read(16'h0107, expected_remote(16'h0107), ST_OK, "proc access after the clock returns");
        expect_read(16'h0106, expected_remote(16'h0106), ST_OK, "stalled register read again");

        // -----------------------------------------------------------------------
        // Engine refusal
        // -----------------------------------------------------------------------

        engine_refuse_window = 1'b1;
        expect_write(16'h0900, 32'h0001_FFFF, ST_ENGINE, "window write refused by the engine");
        check(engine_ram[10'h100] == 32'hE000_0100, "refused window write had no effect");
        expect_write(16'h0801, 32'h0000_1234, ST_OK, "threshold write accepted during refusal");
        expect_read(16'h0900, 32'hE000_0100, ST_OK, "window read accepted during refusal");
        engine_refuse_window = 1'b0;
        expect_write(16'h0900, 32'h0001_FFFF, ST_OK, "window write accepted again");
        check(engine_ram[10'h100] == 32'h0001_FFFF, "window write landed");

        // -----------------------------------------------------------------------
        // Interrupt
        // -----------------------------------------------------------------------

        pulse_proc(0);
        #200;
        expect_read(16'h0004, 32'h0000_0001, ST_OK, "IRQ_STATUS frame output");
        check(irq_n === 1'b1, "irq_n high while disabled");
        expect_write(16'h0005, 32'h0000_0001, ST_OK, "IRQ_ENABLE frame output");
        #100;
        check(irq_n === 1'b0, "irq_n low for an enabled event");
        pulse_proc(1);
        pulse_proc(2);
        pulse_arp();
        #200;
        expect_read(16'h0004, 32'h0000_000F, ST_OK, "IRQ_STATUS every source");
        expect_write(16'h0004, 32'h0000_0001, ST_OK, "IRQ_STATUS clear bit 0");
        #100;
        check(irq_n === 1'b1, "irq_n high once the enabled bit is cleared");
        expect_read(16'h0004, 32'h0000_000E, ST_OK, "IRQ_STATUS other bits kept");
        expect_write(16'h0005, 32'h0000_0008, ST_OK, "IRQ_ENABLE ARP dropped");
        #100;
        check(irq_n === 1'b0, "irq_n low for ARP dropped");
        expect_write(16'h0004, 32'h0000_0000, ST_OK, "IRQ_STATUS write of zero");
        expect_read(16'h0004, 32'h0000_000E, ST_OK, "IRQ_STATUS zero clears nothing");
        expect_write(16'h0004, 32'h0000_000E, ST_OK, "IRQ_STATUS clear all");
        #100;
        check(irq_n === 1'b1, "irq_n high after clearing");
        expect_write(16'h0005, 32'h0, ST_OK, "IRQ_ENABLE cleared");

        // -----------------------------------------------------------------------
        // LEDs
        // -----------------------------------------------------------------------

        check(led === 2'b00, "LEDs off without traffic");
        @(negedge tx_clk) tx_regs[0] = tx_regs[0] + 1;
        #200;
        check(led[1] === 1'b1, "led[1] on after a datagram");
        @(negedge link_sclk) link_regs[0][0] = 1'b1;
        #200;
        check(led[0] === 1'b0, "led[0] off while aligned without frames");
        pulse_proc(0);
        #200;
        check(led[0] === 1'b1, "led[0] on when aligned with frames passing");
        #25000;
        check(led === 2'b00, "LEDs off after the hold time");
        pulse_proc(0);
        #200;
        @(negedge link_sclk) link_regs[0][0] = 1'b0;
        #200;
        check(led[0] === 1'b0, "led[0] off when alignment is lost");
        expect_write(16'h0004, 32'h0000_000F, ST_OK, "IRQ_STATUS cleared after LED test");

        // -----------------------------------------------------------------------
        // PHY reset and wait after power-up
        // -----------------------------------------------------------------------

        // MDIO needs no other domain, so their clocks stop until the MDIO
        // checks end to keep the long waits short
        for (int d = 0; d < 4; d++)
            stop_clock(d);
        #1000;

        check(eth_rst_n === 1'b0 && eth_mdc === 1'b0 && eth_mdio_oe === 1'b0 && frames_seen == 0,
              "PHY in reset, MDC low and MDIO released");
        expect_read(MDIO_COMMAND, 32'h0000_0000, ST_OK, "MDIO_COMMAND default");
        expect_read(MDIO_STATUS, 32'h1000_0000, ST_OK, "MDIO_STATUS in PHY reset");
        expect_read(PHY_CONTROL, 32'h0001_0000, ST_OK, "PHY_CONTROL default");
        expect_read(PHY_STATUS, 32'h0000_0000, ST_OK, "PHY_STATUS default");
        expect_write(MDIO_COMMAND, mdio_word(1, 0, PHY_ADDRESS, 5'd0, 16'h1140), ST_RESET,
                     "MDIO command refused in PHY reset");
        expect_read(MDIO_COMMAND, 32'h0000_0000, ST_OK, "refused command stored nothing");
        expect_write(MDIO_COMMAND, mdio_word(0, 1, 5'd9, 5'd2, 16'hBEEF), ST_OK, "MDIO_COMMAND without start");
        expect_read(MDIO_COMMAND, 32'h4122_BEEF, ST_OK, "fields stored, bit 31 reads clear");
        expect_read(MDIO_STATUS, 32'h1000_0000, ST_OK, "no command started");

        wait_phy_release();
        check(last_reset_tail == PHY_RESET_CYCLES,
              $sformatf("PHY reset %0d ctrl cycles after the ctrl reset", last_reset_tail));
        expect_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd2, 16'h0000), ST_RESET,
                     "MDIO command refused in the PHY wait");
        expect_read(MDIO_STATUS, 32'h1000_0000, ST_OK, "MDIO_STATUS in the PHY wait");
        check(frames_seen == 0 && eth_mdc === 1'b0, "no frame in the PHY wait");

        // A command in the last cycle of the wait is refused
        @(posedge ctrl_clk);
        #1;
        count_before = ctrl_cycle;
        expect_write(16'h0001, 32'h0000_0000, ST_OK, "SCRATCH write for the access latency");
        write_latency = accept_cycle - count_before;
        timed_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd2, 16'h0000),
                    release_cycle + PHY_RESET_CYCLES + PHY_WAIT_CYCLES, status);
        check(status == ST_RESET && accept_ready == 0,
              $sformatf("command in the last cycle of the wait: status 0x%02h, %0d cycles after the wait",
                        status, accept_ready));
        check(last_wait == PHY_WAIT_CYCLES, $sformatf("PHY wait %0d ctrl cycles", last_wait));
        expect_read(MDIO_STATUS, 32'h0000_0000, ST_OK, "MDIO_STATUS after the wait");
        expect_read(MDIO_COMMAND, 32'h4122_BEEF, ST_OK, "refused command stored nothing");

        // -----------------------------------------------------------------------
        // MDIO frames
        // -----------------------------------------------------------------------

        // Write of register 0, then a command while busy
        phy_regs[0] = 16'h3100;
        expect_write(MDIO_COMMAND, mdio_word(1, 0, PHY_ADDRESS, 5'd0, 16'h1140), ST_OK, "MDIO write");
        expect_read(MDIO_STATUS, 32'h8000_0000, ST_OK, "busy during the write");
        expect_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd2, 16'h0000), ST_ERROR,
                     "command refused while busy");
        expect_write(MDIO_COMMAND, mdio_word(0, 1, PHY_ADDRESS, 5'd2, 16'h0000), ST_ERROR,
                     "write without start refused while busy");
        expect_read(MDIO_COMMAND, mdio_word(0, 0, PHY_ADDRESS, 5'd0, 16'h1140), ST_OK,
                    "refused commands changed nothing");
        wait_mdio_idle("write");
        check(phy_regs[0] == 16'h1140, $sformatf("PHY register 0 written, 0x%04h", phy_regs[0]));
        check(frames_seen == 1 && last_frame == {32'hFFFF_FFFF, 4'b0101, PHY_ADDRESS, 5'd0, 2'b10, 16'h1140} &&
              last_driven == '1, $sformatf("write frame 0x%016h, driven 0x%016h", last_frame, last_driven));
        expect_read(MDIO_STATUS, 32'h0000_0000, ST_OK, "MDIO_STATUS after the write");

        // Read with an answer
        phy_regs[2] = 16'h0141;
        expect_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd2, 16'h0000), ST_OK, "MDIO read");
        wait_mdio_idle("read");
        expect_read(MDIO_STATUS, 32'h4000_0141, ST_OK, "read answered");
        check(last_frame == {32'hFFFF_FFFF, 4'b0110, PHY_ADDRESS, 5'd2, 2'b10, 16'h0141} &&
              last_driven == {{46{1'b1}}, 18'd0},
              $sformatf("read frame 0x%016h, driven 0x%016h", last_frame, last_driven));

        // Read that no PHY answers: the line stays high through the turnaround
        expect_write(MDIO_COMMAND, mdio_word(1, 1, 5'd7, 5'd2, 16'h0000), ST_OK, "MDIO read of address 7");
        wait_mdio_idle("read without answer");
        expect_read(MDIO_STATUS, 32'h6000_0141, ST_OK, "no answer, read data kept");
        check(last_frame[17:0] == 18'h3FFFF && last_driven == {{46{1'b1}}, 18'd0}, "frame of the unanswered read");

        // The input register takes MDIO 400 ns after the MDC rise that
        // launched the bit
        phy_regs[3] = 16'hA5C3;
        phy_tco = 399.0;
        expect_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd3, 16'h0000), ST_OK, "read, PHY at 399 ns");
        wait_mdio_idle("read at 399 ns");
        expect_read(MDIO_STATUS, 32'h4000_A5C3, ST_OK, "bits launched 399 ns after the rise are taken");
        phy_tco = 401.0;
        phy_regs[3] = 16'h5A3C;
        expect_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd3, 16'h0000), ST_OK, "read, PHY at 401 ns");
        wait_mdio_idle("read at 401 ns");
        expect_read(MDIO_STATUS, 32'h6000_A5C3, ST_OK, "bits launched 401 ns after the rise come too late");
        phy_tco = 0.0;
        expect_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd3, 16'h0000), ST_OK, "read, PHY at 0 ns");
        wait_mdio_idle("read at 0 ns");
        expect_read(MDIO_STATUS, 32'h4000_5A3C, ST_OK, "bits launched at the rise are held long enough");
        phy_tco = 100.0;

        // -----------------------------------------------------------------------
        // Poll and link change interrupt
        // -----------------------------------------------------------------------

        // The first answered poll after the ctrl reset compares with zero
        phy_regs[1] = 16'h796D;
        expect_write(16'h0005, 32'h0000_0010, ST_OK, "IRQ_ENABLE link change");
        expect_write(PHY_CONTROL, 32'h0001_0302, ST_OK, "poll of register 1 at address 3");
        expect_read(PHY_CONTROL, 32'h0001_0302, ST_OK, "PHY_CONTROL read back");
        count_before = frames_seen;
        wait_poll(1);
        expect_read(PHY_STATUS, 32'h0001_796D, ST_OK, "first poll");
        expect_read(16'h0004, 32'h0000_0010, ST_OK, "link up sets IRQ_STATUS bit 4");
        check(irq_n === 1'b0, "irq_n low for the link change");
        check(last_frame == {32'hFFFF_FFFF, 4'b0110, PHY_ADDRESS, 5'd1, 2'b10, 16'h796D} &&
              last_driven == {{46{1'b1}}, 18'd0}, "poll frame");
        expect_write(16'h0004, 32'h0000_0010, ST_OK, "IRQ_STATUS clear bit 4");
        #100;
        check(irq_n === 1'b1, "irq_n high once bit 4 is cleared");

        wait_poll(1);
        check(poll_interval == 65536, $sformatf("poll interval %0d ctrl cycles", poll_interval));
        expect_read(PHY_STATUS, 32'h0002_796D, ST_OK, "second poll, same link");
        expect_read(16'h0004, 32'h0000_0000, ST_OK, "no interrupt without a change");

        phy_regs[1] = 16'h7969;
        wait_poll(1);
        expect_read(PHY_STATUS, 32'h0003_7969, ST_OK, "poll of a link down");
        expect_read(16'h0004, 32'h0000_0010, ST_OK, "link down sets IRQ_STATUS bit 4");
        expect_write(16'h0004, 32'h0000_0010, ST_OK, "IRQ_STATUS clear bit 4 again");

        // Poll that no PHY answers updates neither PHY_STATUS nor the interrupt
        phy_regs[1] = 16'h796D;
        expect_write(PHY_CONTROL, 32'h0001_0902, ST_OK, "poll of address 9");
        wait_poll(1);
        expect_read(MDIO_STATUS, 32'h4800_5A3C, ST_OK, "poll without answer");
        expect_read(PHY_STATUS, 32'h0003_7969, ST_OK, "PHY_STATUS kept");
        expect_read(16'h0004, 32'h0000_0000, ST_OK, "no interrupt from an unanswered poll");
        expect_write(PHY_CONTROL, 32'h0001_0302, ST_OK, "poll of address 3 again");
        wait_poll(1);
        expect_read(MDIO_STATUS, 32'h4000_5A3C, ST_OK, "poll answered again");
        expect_read(PHY_STATUS, 32'h0004_796D, ST_OK, "link up again");
        expect_write(16'h0004, 32'h0000_0010, ST_OK, "IRQ_STATUS bit 4 cleared");

        // A command accepted in the cycle in which a poll starts waits for
        // that whole frame, and one accepted a cycle earlier goes first
        count_before = release_cycle + 65536 * ((ctrl_cycle - release_cycle) / 65536 + 2) + 1;
        timed_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd2, 16'h0000), count_before, status);
        check(status == ST_OK && accept_cycle == count_before && poll_start_cycle == count_before,
              $sformatf("command in the poll's first cycle: accept %0d, poll %0d", accept_cycle - count_before,
                        poll_start_cycle - count_before));
        wait_mdio_idle("command behind a poll");
        check(host_start_cycle - count_before == 1344, $sformatf("command waited %0d ctrl cycles behind the poll",
                                                                 host_start_cycle - count_before));
        $display("note  command behind a poll waited %0d ctrl cycles, %0.2f us", host_start_cycle - count_before,
                 (host_start_cycle - count_before) * 0.02);
        expect_read(MDIO_STATUS, 32'h4000_0141, ST_OK, "command behind a poll answered");

        count_before = release_cycle + 65536 * ((ctrl_cycle - release_cycle) / 65536 + 2);
        timed_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd3, 16'h0000), count_before, status);
        check(status == ST_OK && accept_cycle == count_before, "command in the cycle before a poll");
        wait_mdio_idle("command before a poll");
        check(host_start_cycle == count_before + 1 && poll_start_cycle == count_before + 1345,
              $sformatf("command first at %0d, poll after it at %0d", host_start_cycle - count_before,
                        poll_start_cycle - count_before));
        expect_read(MDIO_STATUS, 32'h4000_5A3C, ST_OK, "command before a poll answered");
        wait_poll(1);
        spi_read(PHY_STATUS, data, status);
        check(status == ST_OK && data[15:0] == 16'h796D && data[31:16] > 16'd4,
              $sformatf("polls go on after the commands, PHY_STATUS 0x%08h", data));
        expect_write(PHY_CONTROL, 32'h0001_0000, ST_OK, "poll disabled");

        // -----------------------------------------------------------------------
        // ctrl reset in the middle of a write frame
        // -----------------------------------------------------------------------

        expect_write(MDIO_COMMAND, mdio_word(1, 0, PHY_ADDRESS, 5'd0, 16'h1940), ST_OK, "write cut by a ctrl reset");
        wait (rise_index == 49);
        #30;
        rst_n = 1'b0;
        #0.1;
        check(eth_mdc === 1'b0 && eth_mdio_oe === 1'b0 && eth_rst_n === 1'b0,
              "ctrl reset: MDC low, MDIO released and PHY reset at once");
        #300;
        rst_n = 1'b1;
        #1500;
        check(phy_regs[0] == 16'h1140, "cut write did not reach the PHY stand-in");
        expect_read(MDIO_COMMAND, 32'h0000_0000, ST_OK, "MDIO_COMMAND cleared by the ctrl reset");
        expect_read(MDIO_STATUS, 32'h1000_0000, ST_OK, "MDIO_STATUS cleared by the ctrl reset");
        expect_read(PHY_CONTROL, 32'h0001_0000, ST_OK, "PHY_CONTROL cleared by the ctrl reset");
        expect_read(PHY_STATUS, 32'h0000_0000, ST_OK, "PHY_STATUS cleared by the ctrl reset");
        expect_read(16'h0005, 32'h0000_0000, ST_OK, "IRQ_ENABLE cleared by the ctrl reset");
        wait_phy_release();
        check(last_reset_tail == PHY_RESET_CYCLES,
              $sformatf("PHY reset %0d ctrl cycles after a 300 ns ctrl reset", last_reset_tail));

        // A command in the first cycle after the wait is accepted
        timed_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd2, 16'h0000),
                    release_cycle + PHY_RESET_CYCLES + PHY_WAIT_CYCLES + 1, status);
        check(status == ST_OK && accept_ready == 1,
              $sformatf("command in the first cycle after the wait: status 0x%02h, %0d cycles after the wait",
                        status, accept_ready));
        check(host_start_cycle == accept_cycle + 1, "that command starts in the next cycle");
        wait_mdio_idle("command in the first cycle");
        expect_read(MDIO_STATUS, 32'h4000_0141, ST_OK, "command in the first cycle answered");

        // -----------------------------------------------------------------------
        // PHY held in reset by PHY_CONTROL bit 0
        // -----------------------------------------------------------------------

        // Held in the middle of a read, which ends at once without an answer
        count_before = frames_seen;
        expect_write(MDIO_COMMAND, mdio_word(1, 1, PHY_ADDRESS, 5'd2, 16'h0000), ST_OK, "read cut by a PHY reset");
        expect_write(PHY_CONTROL, 32'h0001_0001, ST_OK, "PHY_CONTROL hold");
        @(posedge ctrl_clk);
        #1;
        check(eth_rst_n === 1'b0 && eth_mdc === 1'b0 && eth_mdio_oe === 1'b0 && frames_seen == count_before,
              "hold: PHY reset, frame abandoned");
        expect_read(MDIO_STATUS, 32'h7000_0141, ST_OK, "held: not busy, no answer, in reset");
        expect_write(MDIO_COMMAND, mdio_word(1, 0, PHY_ADDRESS, 5'd0, 16'h0000), ST_RESET,
                     "command refused while held");
        #100_000;
        check(eth_rst_n === 1'b0 && frames_seen == count_before, "PHY held in reset");
        expect_write(PHY_CONTROL, 32'h0001_0000, ST_OK, "PHY_CONTROL hold released");
        wait_phy_release();
        check(last_reset_tail == PHY_RESET_CYCLES,
              $sformatf("PHY reset %0d ctrl cycles after the hold", last_reset_tail));
        expect_write(MDIO_COMMAND, mdio_word(1, 0, PHY_ADDRESS, 5'd0, 16'h0000), ST_RESET,
                     "command refused in the wait after the hold");

        check(mdc_errors == 0, $sformatf("MDC high and low times and period, %0d errors", mdc_errors));
        check(mdio_change_errors == 0, $sformatf("MDIO changes only where MDC falls, %0d errors",
                                                 mdio_change_errors));
        check(contention == 0, $sformatf("PHY and station never drive MDIO together, %0d times", contention));

        for (int d = 0; d < 4; d++)
            start_clock(d);
        #2000;
        expect_read(16'h0003, 32'h0000_3700, ST_OK, "DOMAIN_STATUS with the clocks back");

        // -----------------------------------------------------------------------
        // Access in the first cycle after each domain reset ends
        // -----------------------------------------------------------------------

        for (int d = 0; d < 4; d++) begin
            logic [15:0] addr;
            addr = d == PROC ? 16'h0108 : d == LINK ? 16'h0205 : d == ETH_TX ? 16'h0300 : 16'h0400;
            outcome_ok      = 0;
            outcome_refused = 0;
            hit_first_cycle = 0;
            gap_domain      = d;
            for (int k = 0; k < 56; k++) begin
                force_reset[d] = 1'b1;
                #400;
                fork
                    begin
                        spi_read(addr, data, status);
                    end
                    begin
                        // Request at about 23.5 SCLK periods plus the input
                        // synchronizer. The release sweeps 4 ns steps around it.
                        #(20.0 + 2350.0 + 50.0 - 150.0 + 4.0 * k);
                        force_reset[d] = 1'b0;
                    end
                join
                if (status == ST_OK && data == expected_remote(addr))
                    outcome_ok++;
                else if (status == ST_RESET && data == 32'd0)
                    outcome_refused++;
                else
                    check(1'b0, $sformatf("domain %0d release sweep %0d: 0x%08h status 0x%02h", d, k,
                                          data, status));
                if (status == ST_OK && accept_gap == 0)
                    hit_first_cycle++;
            end
            check(outcome_ok > 0 && outcome_refused > 0 && hit_first_cycle > 0,
                  $sformatf("domain %0d release sweep: %0d served, %0d refused, %0d in the first cycle",
                            d, outcome_ok, outcome_refused, hit_first_cycle));
            expect_read(addr, expected_remote(addr), ST_OK, $sformatf("domain %0d after release sweep", d));
        end

        // An engine write in the first cycles after proc leaves reset either
        // lands and reports success or is refused and has no effect
        outcome_ok      = 0;
        outcome_refused = 0;
        gap_domain      = PROC;
        for (int k = 0; k < 56; k++) begin
            force_reset[PROC] = 1'b1;
            #400;
            fork
                spi_write(16'h0820, 32'hC0DE_0000 + k, status);
                begin
                    #(20.0 + 5550.0 + 50.0 - 150.0 + 4.0 * k);
                    force_reset[PROC] = 1'b0;
                end
            join
            if (status == ST_OK && engine_ram[10'h020] == 32'hC0DE_0000 + k)
                outcome_ok++;
            else if (status == ST_RESET && engine_ram[10'h020] != 32'hC0DE_0000 + k)
                outcome_refused++;
            else
                check(1'b0, $sformatf("engine write release sweep %0d: status 0x%02h, ram 0x%08h", k, status,
                                      engine_ram[10'h020]));
        end
        check(outcome_ok > 0 && outcome_refused > 0,
              $sformatf("engine write release sweep: %0d landed, %0d refused", outcome_ok, outcome_refused));

        // -----------------------------------------------------------------------
        // Domain reset while a read is in flight
        // -----------------------------------------------------------------------

        // The reset asserts 0 to 150 ns after the ctrl edge that starts the
        // bridge, in 3 ns steps, each step with both sequence bits. A read
        // already sent returns the register's value with 0xA0 or zero data
        // with 0xA9.
        for (int d = 0; d < 4; d++) begin
            logic [15:0] addr;
            logic        sequence_sent;
            int          served, timed_out, wrong;
            int          per_sequence [2];
            string       wrong_points;
            addr = d == PROC ? 16'h0105 : d == LINK ? 16'h0204 : d == ETH_TX ? 16'h0301 : 16'h0403;
            served       = 0;
            timed_out    = 0;
            wrong        = 0;
            per_sequence = '{0, 0};
            wrong_points = "";
            for (int k = 0; k <= 50; k++) begin
                for (int i = 0; i < 2; i++) begin
                    fork
                        spi_read(addr, data, status);
                        begin
                            @(negedge spi_cs_n);
                            wait (dut.bridge_start[d] || spi_cs_n);
                            if (!spi_cs_n) begin
                                @(posedge ctrl_clk);
                                #(3.0 * k);
                                force_reset[d] = 1'b1;
                            end
                        end
                    join
                    sequence_sent = bridge_sequence(d);
                    per_sequence[sequence_sent]++;
                    if (status == ST_OK && data == expected_remote(addr)) begin
                        served++;
                    end else if (status == ST_TIMEOUT && data == 32'd0) begin
                        timed_out++;
                    end else begin
                        wrong++;
                        wrong_points = {wrong_points, $sformatf(" %0d/%0d", 3 * k, sequence_sent)};
                    end
                    check((status == ST_OK && data == expected_remote(addr)) ||
                          (status == ST_TIMEOUT && data == 32'd0),
                          $sformatf("domain %0d reset %0d ns into a read, sequence %0d: 0x%08h status 0x%02h",
                                    d, 3 * k, sequence_sent, data, status));
                    force_reset[d] = 1'b0;
                    #400;
                end
            end
            $display("note  domain %0d reset during a read: %0d served, %0d timed out, %0d wrong (ns/sequence:%s)",
                     d, served, timed_out, wrong, wrong_points);
            check(served > 0 && timed_out > 0 && per_sequence[0] == per_sequence[1],
                  $sformatf("domain %0d sweep spans the read: %0d served, %0d timed out, sequences %0d and %0d",
                            d, served, timed_out, per_sequence[0], per_sequence[1]));
            expect_read(addr, expected_remote(addr), ST_OK, $sformatf("domain %0d after reset sweep", d));
        end

        // A frame that starts around the end of the ctrl reset is either served
        // or ignored with MISO low throughout. The last releases fall inside
        // the frame, which must then be ignored.
        outcome_ok      = 0;
        outcome_refused = 0;
        for (int k = 0; k < 36; k++) begin
            logic [95:0] response;
            rst_n = 1'b0;
            #300;
            fork
                begin
                    #200;
                    spi_frame(9, {8'h80, 16'h0000, 8'h00, 32'd0, 8'h00, 24'd0}, response);
                end
                begin
                    #(k < 30 ? 8.0 * k : 300.0 + 450.0 * (k - 30));
                    rst_n = 1'b1;
                end
            join
            if (k >= 30)
                check(response == 96'd0, $sformatf("frame with ctrl reset released at bit %0d ignored",
                                                   (100 + 450 * (k - 30)) / 100));
            if (response[63:24] == {32'h5244_5001, ST_OK} && response[95:64] == 32'd0)
                outcome_ok++;
            else if (response == 96'd0)
                outcome_refused++;
            else
                check(1'b0, $sformatf("ctrl release sweep %0d: MISO 0x%024h", k, response));
        end
        check(outcome_ok > 0 && outcome_refused > 0,
              $sformatf("ctrl release sweep: %0d served, %0d ignored", outcome_ok, outcome_refused));
        expect_read(16'h0001, 32'h0000_0000, ST_OK, "ctrl reset restored SCRATCH");
        expect_read(16'h0004, 32'h0000_0000, ST_OK, "no interrupt status from a ctrl reset");
        #1500;
        expect_read(16'h0003, 32'h0000_3700, ST_OK, "DOMAIN_STATUS after ctrl reset");

        // PLL B lock loss resets ctrl as well
        expect_write(16'h0001, 32'h0000_0042, ST_OK, "SCRATCH before PLL B loss");
        pll_b_locked = 1'b0;
        #100;
        check(ctrl_rst === 1'b1 && proc_rst === 1'b1 && tx_rst === 1'b1 && rx_rst === 1'b1 && link_rst === 1'b1 &&
              spi_miso === 1'b0 && eth_rst_n === 1'b0, "PLL B loss resets every domain");
        pll_b_locked = 1'b1;
        #1500;
        expect_read(16'h0001, 32'h0000_0000, ST_OK, "SCRATCH default after PLL B loss");

        // -----------------------------------------------------------------------
        // Event toggles across ctrl resets
        // -----------------------------------------------------------------------

        // Toggles left at 1 by earlier events are no event after a ctrl reset
        if (!frame_output_toggle)
            pulse_proc(0);
        if (!frame_dropped_toggle)
            pulse_proc(1);
        if (!link_restart_toggle)
            pulse_proc(2);
        if (!arp_dropped_toggle)
            pulse_arp();
        #200;
        expect_write(16'h0004, 32'h0000_000F, ST_OK, "IRQ_STATUS cleared with every toggle at 1");
        pll_b_locked = 1'b0;
        #400;
        pll_b_locked = 1'b1;
        #1500;
        expect_read(16'h0004, 32'h0000_0000, ST_OK, "no interrupt status after PLL B loss, toggles at 1");

        // Toggles that change while the ctrl clock is stopped in a PLL B loss.
        // The clock returns with the lock, so the synchronizers are stale
        // when the reset ends two edges later.
        pll_b_locked = 1'b0;
        #100;
        ctrl_run = 1'b0;
        #300;
        flip_every_toggle();
        #300;
        ctrl_run     = 1'b1;
        pll_b_locked = 1'b1;
        #1500;
        expect_read(16'h0004, 32'h0000_0000, ST_OK, "no interrupt status from toggles moved while stopped");

        // Changes while the reset is held with the clock running, and just
        // before the first ctrl edge after its end, are in ctrl's copy
        rst_n = 1'b0;
        #200;
        flip_every_toggle();
        #200;
        rst_n = 1'b1;
        @(negedge ctrl_rst);
        #(2.0 * ctrl_half - 1.0);
        flip_every_toggle();
        #1500;
        expect_read(16'h0004, 32'h0000_0000, ST_OK, "no interrupt status from toggles moved in the reset");

        // A change just after the first ctrl edge after the reset is an event
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
        @(negedge ctrl_rst);
        @(posedge ctrl_clk);
        #1;
        flip_every_toggle();
        #400;
        expect_read(16'h0004, 32'h0000_000F, ST_OK, "every event just after the first edge after the reset");
        expect_write(16'h0004, 32'h0000_000F, ST_OK, "IRQ_STATUS cleared after the toggle tests");

        // -----------------------------------------------------------------------
        // Summary
        // -----------------------------------------------------------------------

        check(watch_glitches == 0, $sformatf("running clocks always seen present, %0d misses", watch_glitches));
        check(timing_violations == 0, $sformatf("MISO timing at the controller, %0d violations",
                                                timing_violations));
        check(engine_protocol_error == 0, "engine window protocol");

        $display("note  longest answered access in ctrl cycles: proc %0d, link %0d, eth_tx %0d, eth_rx %0d",
                 longest[PROC], longest[LINK], longest[ETH_TX], longest[ETH_RX]);
        $display("note  least slack between a write result and its status bit: %0d ctrl cycles", write_slack);
        $display("note  PHY reset %0d and wait %0d ctrl cycles", PHY_RESET_CYCLES, PHY_WAIT_CYCLES);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #400_000_000;
        $display("FAIL  simulation time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
