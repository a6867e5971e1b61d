// ============================================================================
// rdp_ethernet.sv
// Output buffers, datagram framer and RGMII Ethernet
// ============================================================================

module rdp_ethernet (
    // ctrl reset, asynchronous
    input  logic         ctrl_rst,

    // proc side
    input  logic         proc_clk,
    input  logic         map_we,
    input  logic [12:0]  map_addr,
    input  logic [15:0]  map_data,
    input  logic         cell_we,
    input  logic [7:0]   cell_addr,
    input  logic [35:0]  cell_data,
    input  logic         cvec_we,
    input  logic [9:0]   cvec_addr,
    input  logic [127:0] cvec_data,
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [63:0]  desc_data,
    output logic         out_busy,

    // geometry, static
    input  logic [1:0]   geom_variant,
    input  logic [1:0]   geom_ntx,
    input  logic [6:0]   geom_nd,
    input  logic [7:0]   geom_nr,
    input  logic [12:0]  geom_map_words,

    // eth_tx domain
    input  logic         tx_clk,
    input  logic         tx_clk90,
    input  logic         tx_rst,

    // eth_rx domain
    output logic         rx_clk,
    // Also sampled as a level in eth_tx, to drop a reply held there
    /* verilator lint_off SYNCASYNCNET */
    input  logic         rx_rst,
    /* verilator lint_on SYNCASYNCNET */

    // network configuration, static
    input  logic [47:0]  dev_mac,
    input  logic [47:0]  host_mac,
    input  logic [31:0]  dev_ip,
    input  logic [31:0]  host_ip,
    input  logic [15:0]  src_port,
    input  logic [15:0]  dst_port,

    // RGMII pins
    output logic         eth_txc,
    output logic         eth_tx_ctl,
    output logic [3:0]   eth_txd,
    input  logic         eth_rxc,
    input  logic         eth_rx_ctl,
    input  logic [3:0]   eth_rxd,

    // eth_tx registers
    output logic [31:0]  datagrams_sent,
    output logic [31:0]  frames_sent,
    output logic [31:0]  output_dropped,
    output logic [31:0]  arp_replies,

    // eth_rx registers
    output logic [31:0]  rx_frames,
    output logic [31:0]  rx_fcs_errors,
    output logic [31:0]  arp_requests,
    output logic [31:0]  arp_dropped,
    output logic         arp_dropped_toggle
);

    // The map size arrives ready-made, so N_d and N_r are not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0] geom_unused;
    assign geom_unused = {geom_nd, geom_nr};
    /* verilator lint_on UNUSEDSIGNAL */

    // The PHY receive clock is placed on a global clock net by the tools.
    assign rx_clk = eth_rxc;

    // The engine's geometry registers cross into plain eth_tx registers with
    // no synchronizer, because they are static before eth_tx leaves its reset
    logic [1:0]  geom_variant_q, geom_ntx_q;
    logic [12:0] geom_map_words_q;

    always_ff @(posedge tx_clk) begin
        geom_variant_q   <= geom_variant;
        geom_ntx_q       <= geom_ntx;
        geom_map_words_q <= geom_map_words;
    end

    // ---------------------------------------------------------------------------
    // Descriptor crossing, proc to eth_tx
    // ---------------------------------------------------------------------------

    localparam logic [3:0] DESC_FRAME = 4'd1;

    // Both ends keep their sequence state through their own domain's reset
    // and are cleared by the ctrl reset only.
    logic proc_cfg_rst, tx_cfg_rst;

    rdp_reset_sync u_proc_cfg_rst (
        .clk  (proc_clk),
        .arst (ctrl_rst),
        .rst  (proc_cfg_rst)
    );

    rdp_reset_sync u_tx_cfg_rst (
        .clk  (tx_clk),
        .arst (ctrl_rst),
        .rst  (tx_cfg_rst)
    );

    // proc side: one request in flight, a fresh sequence bit for each
    logic        desc_req;
    logic        desc_seq;
    logic        desc_map;
    logic [63:0] desc_held;
    logic        desc_ack;
    logic        desc_ack_proc;

    rdp_sync_bit u_ack_sync (
        .clk (proc_clk),
        .rst (proc_cfg_rst),
        .d   (desc_ack),
        .q   (desc_ack_proc)
    );

    assign desc_ready = !desc_req && !desc_ack_proc;

    always_ff @(posedge proc_clk or posedge proc_cfg_rst) begin
        if (proc_cfg_rst) begin
            desc_req  <= 1'b0;
            desc_seq  <= 1'b0;
            desc_map  <= 1'b0;
            desc_held <= '0;
        end else if (desc_ready && desc_valid) begin
            desc_req  <= 1'b1;
            desc_seq  <= !desc_seq;
            desc_map  <= desc_data[63:60] == DESC_FRAME;
            desc_held <= desc_data;
        end else if (desc_req && desc_ack_proc) begin
            desc_req  <= 1'b0;
        end
    end

    // A map acknowledge stays high until the frame's last datagram has left,
    // so the buffers are the framer's from the offer until proc sees it low.
    assign out_busy = desc_map && (desc_req || desc_ack_proc);

    // eth_tx side
    logic        req_tx;
    logic [1:0]  settle;
    logic        release_check;
    logic        accept;
    logic        map_sending;
    logic        desc_delivered;
    logic [63:0] desc_tx;
    logic        slot_full_tx;
    logic        job_done;
    logic        frame_event;
    logic        accepted_seq;
    logic [1:0]  unfinished;
    logic [1:0]  desc_dropped;

    rdp_sync_bit u_req_sync (
        .clk (tx_clk),
        .rst (tx_rst),
        .d   (desc_req),
        .q   (req_tx)
    );

    // The request synchronizer is valid from the third cycle after release.
    assign release_check = settle == 2'd2;
    assign accept        = settle == 2'd3 && req_tx && !desc_ack && !slot_full_tx;

    always_ff @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            settle         <= '0;
            desc_ack       <= 1'b0;
            map_sending    <= 1'b0;
            desc_delivered <= 1'b0;
            desc_tx        <= '0;
        end else begin
            desc_delivered <= accept;
            if (settle != 2'd3)
                settle <= settle + 2'd1;

            if (release_check && req_tx) begin
                desc_ack <= 1'b1;
            end else if (accept) begin
                desc_ack    <= 1'b1;
                desc_tx     <= desc_held;
                map_sending <= desc_map;
            end else if (desc_ack && !req_tx && !map_sending) begin
                desc_ack <= 1'b0;
            end

            if (frame_event)
                map_sending <= 1'b0;
        end
    end

    // Accepted descriptors not yet finished (the job and the slot) and the
    // last accepted sequence bit. At release every unfinished one is
    // counted, and a pending request only if its sequence bit is new.
    logic request_new;

    assign request_new  = release_check && req_tx && desc_seq != accepted_seq;
    assign desc_dropped = release_check ? unfinished + 2'(request_new) : 2'd0;

    always_ff @(posedge tx_clk or posedge tx_cfg_rst) begin
        if (tx_cfg_rst) begin
            accepted_seq <= 1'b0;
            unfinished   <= '0;
        end else if (release_check) begin
            unfinished <= '0;
            if (request_new)
                accepted_seq <= desc_seq;
        end else begin
            unfinished <= unfinished + 2'(accept) - 2'(job_done);
            if (accept)
                accepted_seq <= desc_seq;
        end
    end

    // ---------------------------------------------------------------------------
    // ARP reply crossing, eth_rx to eth_tx
    // ---------------------------------------------------------------------------

    logic        reply_request;
    logic        reply_ready;
    logic [79:0] reply_data;
    logic        reply_delivered;
    logic [79:0] reply_tx;
    logic        reply_busy_tx;
    logic        reply_busy_rx;
    logic        rx_in_reset_tx;

    /* verilator lint_off PINCONNECTEMPTY */
    rdp_handshake #(
        .WIDTH (80)
    ) u_reply (
        .src_clk     (rx_clk),
        .src_rst     (rx_rst),
        .src_valid   (reply_request),
        .src_ready   (reply_ready),
        .src_data    (reply_data),
        .dst_clk     (tx_clk),
        .dst_rst     (tx_rst),
        .dst_valid   (reply_delivered),
        .dst_dropped (),
        .dst_data    (reply_tx)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    rdp_sync_bit u_reply_busy_sync (
        .clk (rx_clk),
        .rst (rx_rst),
        .d   (reply_busy_tx),
        .q   (reply_busy_rx)
    );

    rdp_sync_bit #(
        .RESET_VAL (1'b1)
    ) u_rx_reset_sync (
        .clk (tx_clk),
        .rst (tx_rst),
        .d   (rx_rst),
        .q   (rx_in_reset_tx)
    );

    // ---------------------------------------------------------------------------
    // Output buffers
    // ---------------------------------------------------------------------------

    logic [12:0]  map_raddr;
    logic [15:0]  map_rdata;
    logic [7:0]   cell_raddr;
    logic [35:0]  cell_rdata;
    logic [9:0]   cvec_raddr;
    logic [1:0]   cvec_rpart;
    logic [31:0]  cvec_rdata;

    rdp_eth_buffers u_buffers (
        .proc_clk   (proc_clk),
        .map_we     (map_we),
        .map_addr   (map_addr),
        .map_data   (map_data),
        .cell_we    (cell_we),
        .cell_addr  (cell_addr),
        .cell_data  (cell_data),
        .cvec_we    (cvec_we),
        .cvec_addr  (cvec_addr),
        .cvec_data  (cvec_data),
        .tx_clk     (tx_clk),
        .map_raddr  (map_raddr),
        .map_rdata  (map_rdata),
        .cell_raddr (cell_raddr),
        .cell_rdata (cell_rdata),
        .cvec_raddr (cvec_raddr),
        .cvec_rpart (cvec_rpart),
        .cvec_rdata (cvec_rdata)
    );

    // ---------------------------------------------------------------------------
    // Framer and transmit MAC
    // ---------------------------------------------------------------------------

    logic [2:0] tx_tag;
    logic [7:0] tx_byte;
    logic       datagram_event;
    logic       arp_event;

    rdp_eth_framer u_framer (
        .clk            (tx_clk),
        .rst            (tx_rst),
        .desc_valid     (desc_delivered),
        .desc_data      (desc_tx),
        .desc_full      (slot_full_tx),
        .job_done       (job_done),
        .arp_valid      (reply_delivered),
        .arp_data       (reply_tx),
        .rx_in_reset    (rx_in_reset_tx),
        .arp_busy       (reply_busy_tx),
        .geom_variant   (geom_variant_q),
        .geom_ntx       (geom_ntx_q),
        .geom_map_words (geom_map_words_q),
        .dev_mac        (dev_mac),
        .host_mac       (host_mac),
        .dev_ip         (dev_ip),
        .host_ip        (host_ip),
        .src_port       (src_port),
        .dst_port       (dst_port),
        .map_raddr      (map_raddr),
        .map_rdata      (map_rdata),
        .cell_raddr     (cell_raddr),
        .cell_rdata     (cell_rdata),
        .cvec_raddr     (cvec_raddr),
        .cvec_rpart     (cvec_rpart),
        .cvec_rdata     (cvec_rdata),
        .tx_tag         (tx_tag),
        .tx_byte        (tx_byte),
        .datagram_sent  (datagram_event),
        .frame_sent     (frame_event),
        .arp_sent       (arp_event)
    );

    rdp_eth_tx_mac u_tx_mac (
        .clk        (tx_clk),
        .clk90      (tx_clk90),
        .rst        (tx_rst),
        .tx_tag     (tx_tag),
        .tx_byte    (tx_byte),
        .eth_txc    (eth_txc),
        .eth_tx_ctl (eth_tx_ctl),
        .eth_txd    (eth_txd)
    );

    // ---------------------------------------------------------------------------
    // eth_tx counters
    // ---------------------------------------------------------------------------

    always_ff @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            datagrams_sent <= '0;
            frames_sent    <= '0;
            output_dropped <= '0;
            arp_replies    <= '0;
        end else begin
            if (datagram_event)
                datagrams_sent <= datagrams_sent + 32'd1;
            if (frame_event)
                frames_sent <= frames_sent + 32'd1;
            output_dropped <= output_dropped + 32'(desc_dropped);
            if (arp_event)
                arp_replies <= arp_replies + 32'd1;
        end
    end

    // ---------------------------------------------------------------------------
    // Receive path
    // ---------------------------------------------------------------------------

    rdp_eth_rx u_rx (
        .clk            (rx_clk),
        .rst            (rx_rst),
        .eth_rx_ctl     (eth_rx_ctl),
        .eth_rxd        (eth_rxd),
        .dev_mac        (dev_mac),
        .dev_ip         (dev_ip),
        .reply_busy     (reply_busy_rx),
        .reply_ready    (reply_ready),
        .reply_request  (reply_request),
        .reply_data     (reply_data),
        .rx_frames      (rx_frames),
        .rx_fcs_errors  (rx_fcs_errors),
        .arp_requests   (arp_requests),
        .arp_dropped    (arp_dropped),
        .arp_dropped_toggle (arp_dropped_toggle)
    );

endmodule
