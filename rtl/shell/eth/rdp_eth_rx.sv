// ============================================================================
// rdp_eth_rx.sv
// RGMII input, receive MAC and ARP responder
// ============================================================================

module rdp_eth_rx (
    input  logic        clk,
    input  logic        rst,

    // RGMII pins
    input  logic        eth_rx_ctl,
    input  logic [3:0]  eth_rxd,

    // network configuration, static
    input  logic [47:0] dev_mac,
    input  logic [31:0] dev_ip,

    // ARP reply request to eth_tx
    input  logic        reply_busy,        // a reply is held or being sent, synchronized
    input  logic        reply_ready,       // handshake idle
    output logic        reply_request,
    output logic [79:0] reply_data,        // requester MAC and IP

    // counters and events
    output logic [31:0] rx_frames,
    output logic [31:0] rx_fcs_errors,
    output logic [31:0] arp_requests,
    output logic [31:0] arp_dropped,
    output logic        arp_dropped_toggle
);

    // CRC register after a frame and its own FCS
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    // ---------------------------------------------------------------------------
    // RGMII input
    // ---------------------------------------------------------------------------

    logic [3:0] rise_data;
    logic [3:0] fall_data;
    logic       rise_ctl;
    logic       fall_ctl;
    logic [4:0] pins;
    logic [4:0] pins_delayed;

    assign pins = {eth_rx_ctl, eth_rxd};

    // The data are delayed by the vendor's centred setting, which makes up
    // for the insertion delay of eth_rxc's primary clock network. Without it
    // the receive registers have no hold margin behind the PHY's clock delay.
    // nextpnr takes the taps from DEL_MODE only while DEL_VALUE is a DELAYn
    // name, and Yosys would otherwise write the numeric default 0.
    for (genvar i = 0; i < 5; i++) begin : g_delay
        DELAYG #(
            .DEL_MODE  ("SCLK_CENTERED"),
            .DEL_VALUE ("DELAY0")
        ) u_delay (
            .A (pins[i]),
            .Z (pins_delayed[i])
        );
    end

    for (genvar i = 0; i < 4; i++) begin : g_rxd
        IDDRX1F u_rxd (
            .D    (pins_delayed[i]),
            .SCLK (clk),
            .RST  (1'b0),
            .Q0   (rise_data[i]),
            .Q1   (fall_data[i])
        );
    end

    IDDRX1F u_rx_ctl (
        .D    (pins_delayed[4]),
        .SCLK (clk),
        .RST  (1'b0),
        .Q0   (rise_ctl),
        .Q1   (fall_ctl)
    );

    // RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
    logic [7:0] rx_byte;
    logic       rx_valid;
    logic       rx_error;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_byte  <= 8'h00;
            rx_valid <= 1'b0;
            rx_error <= 1'b0;
        end else begin
            rx_byte  <= {fall_data, rise_data};
            rx_valid <= rise_ctl;
            rx_error <= rise_ctl ^ fall_ctl;
        end
    end

    // ---------------------------------------------------------------------------
    // Frame state
    // ---------------------------------------------------------------------------

    typedef enum logic [1:0] {
        HUNT,
        PREAMBLE,
        FRAME,
        DISCARD
    } state_t;

    state_t      state;
    logic [10:0] position;
    logic [31:0] crc;
    logic [31:0] crc_next;
    logic        to_device;
    logic        to_broadcast;
    logic        is_request;
    logic        errored;
    logic [47:0] sender_mac;
    logic [31:0] sender_ip;

    rdp_eth_crc32 u_crc (
        .crc  (crc),
        .data (rx_byte),
        .next (crc_next)
    );

    // ---------------------------------------------------------------------------
    // Field of the next byte
    // ---------------------------------------------------------------------------

    // Decoded a byte ahead, so each received byte meets only registered
    // expectations.
    logic [6:0]  ahead;
    logic [5:0]  next_position;
    logic        next_early;
    logic        in_address;
    logic        in_sender_mac;
    logic        in_sender_ip;
    logic        check_byte;
    logic [7:0]  expected_byte;
    logic [7:0]  device_byte;

    // Position plus one within the frame, stopping at 64
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            ahead <= 7'd1;
        else if (state != FRAME)
            ahead <= 7'd1;
        else if (rx_valid && !ahead[6])
            ahead <= ahead + 7'd1;
    end

    assign next_position = state == FRAME ? ahead[5:0] : 6'd0;
    assign next_early    = state != FRAME || !ahead[6];

    always_ff @(posedge clk) begin
        in_address    <= next_early && next_position < 6'd6;
        in_sender_mac <= next_early && next_position >= 6'd22 && next_position < 6'd28;
        in_sender_ip  <= next_early && next_position >= 6'd28 && next_position < 6'd32;

        case (next_position[2:0])
            3'd0:    device_byte <= dev_mac[47:40];
            3'd1:    device_byte <= dev_mac[39:32];
            3'd2:    device_byte <= dev_mac[31:24];
            3'd3:    device_byte <= dev_mac[23:16];
            3'd4:    device_byte <= dev_mac[15:8];
            default: device_byte <= dev_mac[7:0];
        endcase

        // Fixed fields of a request and the target protocol address
        check_byte <= next_early;
        case (next_position)
            6'd12:   expected_byte <= 8'h08;
            6'd13:   expected_byte <= 8'h06;
            6'd14:   expected_byte <= 8'h00;
            6'd15:   expected_byte <= 8'h01;
            6'd16:   expected_byte <= 8'h08;
            6'd17:   expected_byte <= 8'h00;
            6'd18:   expected_byte <= 8'h06;
            6'd19:   expected_byte <= 8'h04;
            6'd20:   expected_byte <= 8'h00;
            6'd21:   expected_byte <= 8'h01;
            6'd38:   expected_byte <= dev_ip[31:24];
            6'd39:   expected_byte <= dev_ip[23:16];
            6'd40:   expected_byte <= dev_ip[15:8];
            6'd41:   expected_byte <= dev_ip[7:0];
            default: begin
                expected_byte <= 8'h00;
                check_byte    <= 1'b0;
            end
        endcase
    end

    // ---------------------------------------------------------------------------
    // Receive MAC
    // ---------------------------------------------------------------------------

    logic frame_end;
    logic addressed;
    logic good;
    logic request_ok;

    assign frame_end  = state == FRAME && !rx_valid;
    assign addressed  = (to_device || to_broadcast) && position >= 11'd6;
    assign good       = crc == CRC_RESIDUE && !errored;
    assign request_ok = is_request && position >= 11'd46;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= HUNT;
            position     <= '0;
            crc          <= '1;
            to_device    <= 1'b0;
            to_broadcast <= 1'b0;
            is_request   <= 1'b0;
            errored      <= 1'b0;
            sender_mac   <= '0;
            sender_ip    <= '0;
        end else begin
            case (state)
                HUNT: begin
                    if (rx_valid && rx_byte == 8'h55)
                        state <= PREAMBLE;
                    else if (rx_valid && rx_byte == 8'hD5)
                        state <= FRAME;
                    else if (rx_valid)
                        state <= DISCARD;
                end
                PREAMBLE: begin
                    if (!rx_valid)
                        state <= HUNT;
                    else if (rx_byte == 8'hD5)
                        state <= FRAME;
                    else if (rx_byte != 8'h55)
                        state <= DISCARD;
                end
                FRAME: begin
                    if (!rx_valid)
                        state <= HUNT;
                end
                default: begin
                    if (!rx_valid)
                        state <= HUNT;
                end
            endcase

            // Start of frame
            if (state != FRAME) begin
                position     <= '0;
                crc          <= '1;
                to_device    <= 1'b1;
                to_broadcast <= 1'b1;
                is_request   <= 1'b1;
                errored      <= 1'b0;
            end else if (rx_valid) begin
                if (position != 11'h7FF)
                    position <= position + 11'd1;
                crc <= crc_next;
                if (rx_error)
                    errored <= 1'b1;
                if (in_address && rx_byte != device_byte)
                    to_device <= 1'b0;
                if (in_address && rx_byte != 8'hFF)
                    to_broadcast <= 1'b0;
                if (check_byte && rx_byte != expected_byte)
                    is_request <= 1'b0;
                if (in_sender_mac)
                    sender_mac <= {sender_mac[39:0], rx_byte};
                if (in_sender_ip)
                    sender_ip <= {sender_ip[23:0], rx_byte};
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Counters and reply request
    // ---------------------------------------------------------------------------

    assign reply_data = {sender_mac, sender_ip};

    // The verdict is registered at the end of the frame and acted on a cycle
    // later, to keep the CRC compare off the counter enables.
    logic ended;
    logic ended_addressed;
    logic ended_good;
    logic ended_request;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ended           <= 1'b0;
            ended_addressed <= 1'b0;
            ended_good      <= 1'b0;
            ended_request   <= 1'b0;
        end else begin
            ended           <= frame_end;
            ended_addressed <= addressed;
            ended_good      <= good;
            ended_request   <= request_ok;
        end
    end

    logic request_dropped;

    assign request_dropped = ended && ended_addressed && ended_good && ended_request
                          && (reply_busy || !reply_ready);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_frames     <= '0;
            rx_fcs_errors <= '0;
            arp_requests  <= '0;
            arp_dropped   <= '0;
            reply_request <= 1'b0;
        end else begin
            reply_request <= 1'b0;
            if (ended && ended_addressed) begin
                if (!ended_good) begin
                    rx_fcs_errors <= rx_fcs_errors + 32'd1;
                end else begin
                    rx_frames <= rx_frames + 32'd1;
                    if (ended_request) begin
                        arp_requests <= arp_requests + 32'd1;
                        if (request_dropped)
                            arp_dropped <= arp_dropped + 32'd1;
                        else
                            reply_request <= 1'b1;
                    end
                end
            end
        end
    end

    // Event toggle, flipped in the edge that counts the drop and never
    // reset, so an eth_rx reset or a stopped eth_rxc after it cannot lose it
    /* verilator lint_off PROCASSINIT */
    logic dropped_state = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk)
        if (request_dropped)
            dropped_state <= !dropped_state;

    assign arp_dropped_toggle = dropped_state;

endmodule
