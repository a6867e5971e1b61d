// ============================================================================
// rdp_ctrl.sv
// Host interface, register bank and supervision
// ============================================================================

module rdp_ctrl #(
    parameter int LED_HOLD_LOG2 = 22
) (
    input  logic         clk,
    input  logic         rst,

    // SPI target and interrupt
    input  logic         spi_sck,
    input  logic         spi_cs_n,
    input  logic         spi_mosi,
    output logic         spi_miso,
    output logic         spi_miso_oe,
    output logic         irq_n,

    // PHY management and LEDs
    output logic         eth_mdc,
    output logic         eth_mdio_oe,
    output logic         eth_rst_n,
    output logic [1:0]   led,

    // clocks and resets
    input  logic         pll_a_locked,
    input  logic         pll_b_locked,
    output logic [3:0]   soft_reset,
    output logic         rx_clock_present,

    // network configuration, static while the Ethernet domains run
    output logic [47:0]  dev_mac,
    output logic [47:0]  host_mac,
    output logic [31:0]  dev_ip,
    output logic [31:0]  host_ip,
    output logic [15:0]  src_port,
    output logic [15:0]  dst_port,

    // proc domain
    input  logic         proc_clk,
    input  logic         proc_rst,
    input  logic [1:0]   geom_variant,
    input  logic [1:0]   geom_ntx,
    input  logic [6:0]   geom_nd,
    input  logic [7:0]   geom_nr,
    input  logic [31:0]  sched_status,
    input  logic [31:0]  frames_passed,
    input  logic [31:0]  frames_dropped,
    input  logic [31:0]  last_drop,
    input  logic [31:0]  pass_cycles,
    input  logic [31:0]  sat_count_last,
    input  logic [31:0]  cell_count_last,
    input  logic [31:0]  link_restarts,
    input  logic [31:0]  status_lost,
    input  logic [31:0]  link_gap,
    input  logic [31:0]  number_restarts,
    input  logic         frame_output_toggle,
    input  logic         frame_dropped_toggle,
    input  logic         link_restart_toggle,

    // engine register window, proc domain
    output logic [9:0]   reg_addr,
    output logic [31:0]  reg_wdata,
    output logic         reg_write,
    output logic         reg_read,
    input  logic         reg_done,
    input  logic [31:0]  reg_rdata,
    input  logic         reg_error,

    // link domain
    input  logic         link_sclk,
    input  logic         link_rst,
    input  logic [31:0]  link_status,
    input  logic [31:0]  packets_ok,
    input  logic [31:0]  crc_errors,
    input  logic [31:0]  length_errors,
    input  logic [31:0]  header_errors,
    input  logic [31:0]  fifo_overflows,

    // eth_tx domain
    input  logic         tx_clk,
    input  logic         tx_rst,
    input  logic [31:0]  datagrams_sent,
    input  logic [31:0]  frames_sent,
    input  logic [31:0]  output_dropped,
    input  logic [31:0]  arp_replies,

    // eth_rx domain
    input  logic         rx_clk,
    input  logic         rx_rst,
    input  logic [31:0]  rx_frames,
    input  logic [31:0]  rx_fcs_errors,
    input  logic [31:0]  arp_requests,
    input  logic [31:0]  arp_dropped,
    input  logic         arp_dropped_toggle
);

    localparam logic [31:0] DEVICE_ID = 32'h5244_5001;

    // Domain numbering of the bridges and status bits
    localparam int PROC   = 0;
    localparam int LINK   = 1;
    localparam int ETH_TX = 2;
    localparam int ETH_RX = 3;

    // ---------------------------------------------------------------------------
    // Domain supervision
    // ---------------------------------------------------------------------------

    logic [3:0] in_reset;
    logic [1:0] pll_locked;
    logic       link_clock_present;
    logic       proc_clock_present;

    rdp_sync_bit #(.WIDTH(4), .RESET_VAL(1'b1)) u_reset_state (
        .clk (clk),
        .rst (rst),
        .d   ({rx_rst, tx_rst, link_rst, proc_rst}),
        .q   (in_reset)
    );

    rdp_sync_bit #(.WIDTH(2)) u_lock_state (
        .clk (clk),
        .rst (rst),
        .d   ({pll_b_locked, pll_a_locked}),
        .q   (pll_locked)
    );

    rdp_clock_watch u_watch_link (
        .watched_clk (link_sclk),
        .clk         (clk),
        .rst         (rst),
        .present     (link_clock_present)
    );

    rdp_clock_watch u_watch_proc (
        .watched_clk (proc_clk),
        .clk         (clk),
        .rst         (rst),
        .present     (proc_clock_present)
    );

    rdp_clock_watch u_watch_rx (
        .watched_clk (rx_clk),
        .clk         (clk),
        .rst         (rst),
        .present     (rx_clock_present)
    );

    // eth_tx runs from the PLL that clocks ctrl, so its clock is always present
    logic [3:0] clock_present;

    assign clock_present = {rx_clock_present, 1'b1, link_clock_present, proc_clock_present};

    // ---------------------------------------------------------------------------
    // Events
    // ---------------------------------------------------------------------------

    logic [3:0] event_pulse;
    logic       datagram_pulse;

    rdp_event_sync u_event_output (
        .toggle (frame_output_toggle),
        .clk    (clk),
        .rst    (rst),
        .pulse  (event_pulse[0])
    );

    rdp_event_sync u_event_dropped (
        .toggle (frame_dropped_toggle),
        .clk    (clk),
        .rst    (rst),
        .pulse  (event_pulse[1])
    );

    rdp_event_sync u_event_restart (
        .toggle (link_restart_toggle),
        .clk    (clk),
        .rst    (rst),
        .pulse  (event_pulse[2])
    );

    rdp_event_sync u_event_arp (
        .toggle (arp_dropped_toggle),
        .clk    (clk),
        .rst    (rst),
        .pulse  (event_pulse[3])
    );

    // Bit 0 of the datagram counter changes with every datagram sent
    rdp_event_sync u_event_datagram (
        .toggle (datagrams_sent[0]),
        .clk    (clk),
        .rst    (rst),
        .pulse  (datagram_pulse)
    );

    // ---------------------------------------------------------------------------
    // SPI target
    // ---------------------------------------------------------------------------

    logic        request;
    logic        accept;
    logic        request_write;
    logic        request_command_ok;
    logic [15:0] request_addr;
    logic [31:0] request_wdata;
    logic        result;
    logic [31:0] result_rdata;
    logic [4:0]  result_status;

    rdp_spi_target u_spi (
        .clk                (clk),
        .rst                (rst),
        .spi_sck            (spi_sck),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .spi_miso_oe        (spi_miso_oe),
        .request            (request),
        .accept             (accept),
        .request_write      (request_write),
        .request_command_ok (request_command_ok),
        .request_addr       (request_addr),
        .request_wdata      (request_wdata),
        .result             (result),
        .result_rdata       (result_rdata),
        .result_status      (result_status)
    );

    // ---------------------------------------------------------------------------
    // Address decode
    // ---------------------------------------------------------------------------

    logic        local_hit;
    logic        remote_hit;
    logic [1:0]  domain;
    logic [10:0] remote_addr;

    always_comb begin
        local_hit   = 1'b0;
        remote_hit  = 1'b0;
        domain      = 2'(PROC);
        remote_addr = {7'd0, request_addr[3:0]};

        if (request_addr[15:12] == 4'h0) begin
            case (request_addr[11:8])
                4'h0: local_hit = request_addr[7:0] <= 8'h05 ||
                                  (request_addr[7:0] >= 8'h10 && request_addr[7:0] <= 8'h16);
                4'h1: remote_hit = request_addr[7:0] <= 8'h0B;
                4'h2: begin
                    remote_hit = request_addr[7:0] <= 8'h05;
                    domain     = 2'(LINK);
                end
                4'h3: begin
                    remote_hit = request_addr[7:0] <= 8'h03;
                    domain     = 2'(ETH_TX);
                end
                4'h4: begin
                    remote_hit = request_addr[7:0] <= 8'h03;
                    domain     = 2'(ETH_RX);
                end
                4'h8, 4'h9, 4'hA, 4'hB: begin
                    remote_hit  = 1'b1;
                    remote_addr = {1'b1, request_addr[9:0]};
                end
                default: ;
            endcase
        end
    end

    // ---------------------------------------------------------------------------
    // Local registers
    // ---------------------------------------------------------------------------

    logic [31:0] scratch;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [15:0] dev_mac_hi;
    logic [31:0] dev_mac_lo;
    logic [15:0] host_mac_hi;
    logic [31:0] host_mac_lo;
    logic [31:0] udp_ports;
    logic [31:0] domain_status;
    logic [31:0] local_rdata;
    logic        network_locked;

    assign domain_status = {18'd0, pll_locked, 1'b0, rx_clock_present, proc_clock_present,
                            link_clock_present, 4'd0, in_reset};

    // The network registers are read by eth_tx and eth_rx without a
    // synchronizer, so they change only while both are held in soft reset.
    assign network_locked = !(soft_reset[ETH_TX] && soft_reset[ETH_RX]);

    always_comb begin
        case (request_addr[4:0])
            5'h00:   local_rdata = DEVICE_ID;
            5'h01:   local_rdata = scratch;
            5'h02:   local_rdata = {28'd0, soft_reset};
            5'h03:   local_rdata = domain_status;
            5'h04:   local_rdata = {28'd0, irq_status};
            5'h05:   local_rdata = {28'd0, irq_enable};
            5'h10:   local_rdata = {16'd0, dev_mac_hi};
            5'h11:   local_rdata = dev_mac_lo;
            5'h12:   local_rdata = {16'd0, host_mac_hi};
            5'h13:   local_rdata = host_mac_lo;
            5'h14:   local_rdata = dev_ip;
            5'h15:   local_rdata = host_ip;
            5'h16:   local_rdata = udp_ports;
            default: local_rdata = 32'd0;
        endcase
    end

    assign dev_mac  = {dev_mac_hi, dev_mac_lo};
    assign host_mac = {host_mac_hi, host_mac_lo};
    assign src_port = udp_ports[31:16];
    assign dst_port = udp_ports[15:0];

    // ---------------------------------------------------------------------------
    // Access sequencing
    // ---------------------------------------------------------------------------

    // Status bits 4..0: engine refusal, time-out, no clock, in reset, error
    logic        bank_busy;
    logic [1:0]  bank_domain;
    logic        local_write;
    logic        network_write;
    logic        refuse;
    logic [3:0]  bridge_start;
    logic [3:0]  bridge_idle;
    logic [3:0]  bridge_done;
    logic [3:0]  bridge_timeout;
    logic [3:0]  bridge_refused;
    logic [31:0] bridge_rdata [4];

    assign accept        = request && !bank_busy && &bridge_idle;
    assign local_write   = accept && request_command_ok && request_write && local_hit;
    assign network_write = request_addr[4];
    assign refuse        = in_reset[domain] || !clock_present[domain];

    always_comb begin
        bridge_start = '0;
        if (accept && request_command_ok && remote_hit && !refuse)
            bridge_start[domain] = 1'b1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bank_busy     <= 1'b0;
            bank_domain   <= '0;
            result        <= 1'b0;
            result_rdata  <= '0;
            result_status <= '0;
        end else begin
            result <= 1'b0;

            if (accept) begin
                bank_domain   <= domain;
                result_rdata  <= '0;
                result_status <= 5'b00001;

                if (!request_command_ok) begin
                    result <= 1'b1;
                end else if (local_hit) begin
                    result <= 1'b1;
                    if (!request_write)
                        result_rdata <= local_rdata;
                    if (!(request_write && network_write && network_locked))
                        result_status <= '0;
                end else if (remote_hit && refuse) begin
                    result        <= 1'b1;
                    result_status <= {2'b00, !clock_present[domain], in_reset[domain], 1'b1};
                end else if (remote_hit) begin
                    bank_busy <= 1'b1;
                end else begin
                    result <= 1'b1;
                end
            end

            if (bank_busy && bridge_done[bank_domain]) begin
                bank_busy     <= 1'b0;
                result        <= 1'b1;
                result_rdata  <= bridge_rdata[bank_domain];
                result_status <= {bridge_refused[bank_domain], bridge_timeout[bank_domain], 2'b00,
                                  bridge_refused[bank_domain] | bridge_timeout[bank_domain]};
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Local register writes
    // ---------------------------------------------------------------------------

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            scratch     <= '0;
            soft_reset  <= '0;
            irq_status  <= '0;
            irq_enable  <= '0;
            dev_mac_hi  <= 16'h0200;
            dev_mac_lo  <= 32'h0000_0001;
            host_mac_hi <= 16'hFFFF;
            host_mac_lo <= 32'hFFFF_FFFF;
            dev_ip      <= 32'h0A00_0002;
            host_ip     <= 32'h0A00_0001;
            udp_ports   <= 32'hC350_C350;
        end else begin
            irq_status <= irq_status | event_pulse;

            if (local_write) begin
                case (request_addr[4:0])
                    5'h01: scratch    <= request_wdata;
                    5'h02: soft_reset <= request_wdata[3:0];
                    5'h04: irq_status <= (irq_status & ~request_wdata[3:0]) | event_pulse;
                    5'h05: irq_enable <= request_wdata[3:0];
                    default: ;
                endcase

                if (!network_locked) begin
                    case (request_addr[4:0])
                        5'h10: dev_mac_hi  <= request_wdata[15:0];
                        5'h11: dev_mac_lo  <= request_wdata;
                        5'h12: host_mac_hi <= request_wdata[15:0];
                        5'h13: host_mac_lo <= request_wdata;
                        5'h14: dev_ip      <= request_wdata;
                        5'h15: host_ip     <= request_wdata;
                        5'h16: udp_ports   <= request_wdata;
                        default: ;
                    endcase
                end
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Bridges and domain endpoints
    // ---------------------------------------------------------------------------

    logic [3:0]  access;
    logic [3:0]  access_sequence;
    logic [3:0]  access_write;
    logic [10:0] access_addr  [4];
    logic [31:0] access_wdata [4];
    logic [3:0]  reply;
    logic [3:0]  reply_sequence;
    logic [3:0]  reply_error;
    logic [31:0] reply_rdata  [4];
    logic [3:0]  dst_clk;
    logic [3:0]  dst_rst;

    assign dst_clk = {rx_clk, tx_clk, link_sclk, proc_clk};
    assign dst_rst = {rx_rst, tx_rst, link_rst, proc_rst};

    for (genvar d = 0; d < 4; d++) begin : g_bridge
        rdp_reg_bridge u_bridge (
            .clk             (clk),
            .rst             (rst),
            .start           (bridge_start[d]),
            .write           (request_write),
            .addr            (remote_addr),
            .wdata           (request_wdata),
            .idle            (bridge_idle[d]),
            .done            (bridge_done[d]),
            .timeout         (bridge_timeout[d]),
            .refused         (bridge_refused[d]),
            .rdata           (bridge_rdata[d]),
            .dst_clk         (dst_clk[d]),
            .dst_rst         (dst_rst[d]),
            .access          (access[d]),
            .access_sequence (access_sequence[d]),
            .access_write    (access_write[d]),
            .access_addr     (access_addr[d]),
            .access_wdata    (access_wdata[d]),
            .reply           (reply[d]),
            .reply_sequence  (reply_sequence[d]),
            .reply_error     (reply_error[d]),
            .reply_rdata     (reply_rdata[d])
        );
    end

    // The engine's geometry registers are read through plain proc registers
    logic [1:0]  geom_variant_q, geom_ntx_q;
    logic [6:0]  geom_nd_q;
    logic [7:0]  geom_nr_q;
    logic [31:0] geometry;

    always_ff @(posedge proc_clk) begin
        geom_variant_q <= geom_variant;
        geom_ntx_q     <= geom_ntx;
        geom_nd_q      <= geom_nd;
        geom_nr_q      <= geom_nr;
    end

    assign geometry = {6'd0, geom_variant_q, 6'd0, geom_ntx_q, 1'b0, geom_nd_q, geom_nr_q};

    rdp_reg_endpoint #(.COUNT(12), .WINDOW(1'b1)) u_proc_page (
        .clk             (proc_clk),
        .rst             (proc_rst),
        .access          (access[PROC]),
        .access_sequence (access_sequence[PROC]),
        .access_write    (access_write[PROC]),
        .access_addr     (access_addr[PROC]),
        .access_wdata    (access_wdata[PROC]),
        .reply           (reply[PROC]),
        .reply_sequence  (reply_sequence[PROC]),
        .reply_error     (reply_error[PROC]),
        .reply_rdata     (reply_rdata[PROC]),
        .registers       ({number_restarts, link_gap, status_lost, link_restarts, cell_count_last,
                          sat_count_last, pass_cycles, last_drop, frames_dropped, frames_passed,
                          sched_status, geometry}),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_write       (reg_write),
        .reg_read        (reg_read),
        .reg_done        (reg_done),
        .reg_rdata       (reg_rdata),
        .reg_error       (reg_error)
    );

    // Pages without an engine window leave its outputs unconnected
    /* verilator lint_off UNUSEDSIGNAL */
    logic [43:0] link_window, tx_window, rx_window;
    /* verilator lint_on UNUSEDSIGNAL */

    rdp_reg_endpoint #(.COUNT(6)) u_link_page (
        .clk             (link_sclk),
        .rst             (link_rst),
        .access          (access[LINK]),
        .access_sequence (access_sequence[LINK]),
        .access_write    (access_write[LINK]),
        .access_addr     (access_addr[LINK]),
        .access_wdata    (access_wdata[LINK]),
        .reply           (reply[LINK]),
        .reply_sequence  (reply_sequence[LINK]),
        .reply_error     (reply_error[LINK]),
        .reply_rdata     (reply_rdata[LINK]),
        .registers       ({fifo_overflows, header_errors, length_errors, crc_errors, packets_ok,
                          link_status}),
        .reg_addr        (link_window[9:0]),
        .reg_wdata       (link_window[41:10]),
        .reg_write       (link_window[42]),
        .reg_read        (link_window[43]),
        .reg_done        (1'b0),
        .reg_rdata       (32'd0),
        .reg_error       (1'b0)
    );

    rdp_reg_endpoint #(.COUNT(4)) u_tx_page (
        .clk             (tx_clk),
        .rst             (tx_rst),
        .access          (access[ETH_TX]),
        .access_sequence (access_sequence[ETH_TX]),
        .access_write    (access_write[ETH_TX]),
        .access_addr     (access_addr[ETH_TX]),
        .access_wdata    (access_wdata[ETH_TX]),
        .reply           (reply[ETH_TX]),
        .reply_sequence  (reply_sequence[ETH_TX]),
        .reply_error     (reply_error[ETH_TX]),
        .reply_rdata     (reply_rdata[ETH_TX]),
        .registers       ({arp_replies, output_dropped, frames_sent, datagrams_sent}),
        .reg_addr        (tx_window[9:0]),
        .reg_wdata       (tx_window[41:10]),
        .reg_write       (tx_window[42]),
        .reg_read        (tx_window[43]),
        .reg_done        (1'b0),
        .reg_rdata       (32'd0),
        .reg_error       (1'b0)
    );

    rdp_reg_endpoint #(.COUNT(4)) u_rx_page (
        .clk             (rx_clk),
        .rst             (rx_rst),
        .access          (access[ETH_RX]),
        .access_sequence (access_sequence[ETH_RX]),
        .access_write    (access_write[ETH_RX]),
        .access_addr     (access_addr[ETH_RX]),
        .access_wdata    (access_wdata[ETH_RX]),
        .reply           (reply[ETH_RX]),
        .reply_sequence  (reply_sequence[ETH_RX]),
        .reply_error     (reply_error[ETH_RX]),
        .reply_rdata     (reply_rdata[ETH_RX]),
        .registers       ({arp_dropped, arp_requests, rx_fcs_errors, rx_frames}),
        .reg_addr        (rx_window[9:0]),
        .reg_wdata       (rx_window[41:10]),
        .reg_write       (rx_window[42]),
        .reg_read        (rx_window[43]),
        .reg_done        (1'b0),
        .reg_rdata       (32'd0),
        .reg_error       (1'b0)
    );

    // ---------------------------------------------------------------------------
    // Interrupt, PHY management and reset
    // ---------------------------------------------------------------------------

    // The management interface is not used. MDC is held low and MDIO is
    // never driven.
    assign eth_mdc     = 1'b0;
    assign eth_mdio_oe = 1'b0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            irq_n     <= 1'b1;
            eth_rst_n <= 1'b0;
        end else begin
            irq_n     <= !(|(irq_status & irq_enable));
            eth_rst_n <= 1'b1;
        end
    end

    // ---------------------------------------------------------------------------
    // Status LEDs
    // ---------------------------------------------------------------------------

    // Each LED stays lit for 64 to 65 prescaler periods after its last
    // event, 84 ms with the default prescaler at 50 MHz.
    logic                     link_aligned;
    logic [LED_HOLD_LOG2-7:0] prescaler;
    logic                     tick;
    logic [6:0]               frame_hold;
    logic [6:0]               datagram_hold;

    rdp_sync_bit u_aligned (
        .clk (clk),
        .rst (rst),
        .d   (link_status[0]),
        .q   (link_aligned)
    );

    assign tick = &prescaler;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            prescaler     <= '0;
            frame_hold    <= '0;
            datagram_hold <= '0;
            led           <= '0;
        end else begin
            prescaler <= prescaler + 1'b1;

            if (event_pulse[0])
                frame_hold <= 7'd65;
            else if (tick && frame_hold != 7'd0)
                frame_hold <= frame_hold - 7'd1;

            if (datagram_pulse)
                datagram_hold <= 7'd65;
            else if (tick && datagram_hold != 7'd0)
                datagram_hold <= datagram_hold - 7'd1;

            led[0] <= link_aligned && !in_reset[LINK] && link_clock_present && frame_hold != 7'd0;
            led[1] <= datagram_hold != 7'd0;
        end
    end

endmodule
