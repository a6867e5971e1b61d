// ============================================================================
// rdp_link_rx.sv
// Link receiver, word alignment and packet checks
// ============================================================================

module rdp_link_rx (
    // link pins
    input  logic         link_clk,
    input  logic         link_frame,
    input  logic [3:0]   link_data,

    // gearing control and link clock
    input  logic         eclk_stop,
    input  logic         gear_rst,
    output logic         link_sclk,
    input  logic         link_rst,
    output logic         activity,
    output logic         realign,

    // geometry, static
    input  logic [1:0]   geom_ntx,
    input  logic [7:0]   geom_nr,
    input  logic [7:0]   geom_nc,

    // FIFO write port
    output logic         fifo_we,
    output logic [143:0] fifo_wdata,
    input  logic [9:0]   fifo_used,

    // link registers
    output logic [31:0]  link_status,
    output logic [31:0]  packets_ok,
    output logic [31:0]  crc_errors,
    output logic [31:0]  length_errors,
    output logic [31:0]  header_errors,
    output logic [31:0]  fifo_overflows
);

    localparam logic [31:0] IDLE_WORD  = 32'h5A5A5A5A;
    localparam logic [7:0]  SYNC_BYTE  = 8'hA5;
    localparam logic [31:0] CRC_POLY   = 32'h04C11DB7;

    localparam logic [1:0]  ENTRY_HEADER = 2'd1;
    localparam logic [1:0]  ENTRY_SAMPLE = 2'd2;
    localparam logic [1:0]  ENTRY_END    = 2'd3;

    localparam logic [1:0]  STATUS_OK     = 2'd0;
    localparam logic [1:0]  STATUS_CRC    = 2'd1;
    localparam logic [1:0]  STATUS_LENGTH = 2'd2;
    localparam logic [1:0]  STATUS_HEADER = 2'd3;

    // ---------------------------------------------------------------------------
    // Edge clock, divider and gearing
    // ---------------------------------------------------------------------------

    logic            link_eclk;
    logic [4:0]      pins;
    logic [4:0][3:0] gear_q;

    assign pins = {link_frame, link_data};

    ECLKSYNCB u_eclksync (
        .ECLKI   (link_clk),
        .STOP    (eclk_stop),
        .ECLKO   (link_eclk)
    );

    CLKDIVF #(
        .DIV     ("2.0")
    ) u_clkdiv (
        .CLKI    (link_eclk),
        .RST     (gear_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (link_sclk)
    );

    // The vendor's centred delay sets the sampling point in the middle of
    // each bit against the edge clock's insertion delay. DEL_VALUE is a
    // DELAYn name so that nextpnr takes the taps from DEL_MODE.
    logic [4:0] pins_delayed;

    for (genvar pin = 0; pin < 5; pin++) begin : g_delay
        DELAYG #(
            .DEL_MODE  ("ECLK_CENTERED"),
            .DEL_VALUE ("DELAY0")
        ) u_delay (
            .A (pins[pin]),
            .Z (pins_delayed[pin])
        );
    end

    // Q0 is the oldest bit, so each nibble is held most significant bit first
    for (genvar pin = 0; pin < 5; pin++) begin : g_gear
        IDDRX2F u_iddr (
            .D       (pins_delayed[pin]),
            .SCLK    (link_sclk),
            .ECLK    (link_eclk),
            .RST     (gear_rst),
            .ALIGNWD (1'b0),
            .Q0      (gear_q[pin][3]),
            .Q1      (gear_q[pin][2]),
            .Q2      (gear_q[pin][1]),
            .Q3      (gear_q[pin][0])
        );
    end

    // ---------------------------------------------------------------------------
    // Clock activity
    // ---------------------------------------------------------------------------

    // Runs without reset, so the restart sequencer can watch it while the
    // rest of the link domain is held. The initial value is the power-up
    // state of the flops and keeps simulation out of X.
    /* verilator lint_off PROCASSINIT */
    logic [2:0] activity_count = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge link_sclk)
        activity_count <= activity_count + 3'd1;

    assign activity = activity_count[2];

    // ---------------------------------------------------------------------------
    // Geometry
    // ---------------------------------------------------------------------------

    // The engine's geometry registers cross into plain link registers with
    // no synchronizer, because they are static long before the link leaves
    // its reset
    logic [1:0] geom_ntx_q;
    logic [7:0] geom_nr_q, geom_nc_q;

    always_ff @(posedge link_sclk) begin
        geom_ntx_q <= geom_ntx;
        geom_nr_q  <= geom_nr;
        geom_nc_q  <= geom_nc;
    end

    // ---------------------------------------------------------------------------
    // Word boundary from the frame pair
    // ---------------------------------------------------------------------------

    logic [4:0][3:0] gear_prev;
    logic [7:0]      frame_bits;
    logic            edge_found;
    logic [1:0]      edge_offset;
    logic            edge_seen;
    logic [1:0]      bit_offset;

    assign frame_bits = {gear_prev[4], gear_q[4]};

    // offset k: the word starts k bits into the newest nibble
    always_comb begin
        edge_found  = 1'b0;
        edge_offset = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (frame_bits[3-k] && !frame_bits[4-k]) begin
                edge_found  = 1'b1;
                edge_offset = 2'(k);
            end
        end
    end

    always_ff @(posedge link_sclk or posedge link_rst) begin
        if (link_rst) begin
            gear_prev  <= '0;
            edge_seen  <= 1'b0;
            bit_offset <= '0;
        end else begin
            gear_prev <= gear_q;
            edge_seen <= edge_found;
            if (edge_found)
                bit_offset <= edge_offset;
        end
    end

    // ---------------------------------------------------------------------------
    // Barrel shifter
    // ---------------------------------------------------------------------------

    logic [4:0][3:0] nibble;
    logic            nibble_first;

    always_ff @(posedge link_sclk or posedge link_rst) begin
        if (link_rst)
            nibble_first <= 1'b0;
        else
            nibble_first <= edge_seen;
    end

    for (genvar pin = 0; pin < 5; pin++) begin : g_shift
        logic [7:0] history;
        logic [3:0] nibble_q;

        assign history = {gear_prev[pin], gear_q[pin]};

        always_ff @(posedge link_sclk or posedge link_rst) begin
            if (link_rst)
                nibble_q <= '0;
            else
                nibble_q <= 4'(history >> (3'd4 - {1'b0, bit_offset}));
        end

        assign nibble[pin] = nibble_q;
    end

    // ---------------------------------------------------------------------------
    // Word phase and alignment
    // ---------------------------------------------------------------------------

    logic [2:0]       phase, phase_now;
    logic [1:0]       clean_words;
    logic             frame_bad;
    logic             aligned;
    logic [3:0][31:0] word;
    logic             word_stb;

    assign phase_now = nibble_first ? 3'd0 : phase;
    assign frame_bad = (nibble[4] != (phase_now[2] ? 4'h0 : 4'hF))
                    || (nibble_first && phase != 3'd0);

    always_ff @(posedge link_sclk or posedge link_rst) begin
        if (link_rst) begin
            phase       <= '0;
            clean_words <= '0;
            aligned     <= 1'b0;
            word_stb    <= 1'b0;
        end else begin
            phase <= phase_now + 3'd1;

            if (frame_bad) begin
                clean_words <= 2'd0;
                aligned     <= 1'b0;
            end else if (phase_now == 3'd7 && clean_words != 2'd3) begin
                clean_words <= clean_words + 2'd1;
                aligned     <= clean_words == 2'd2;
            end

            word_stb <= phase_now == 3'd7 && !frame_bad && clean_words >= 2'd2;
        end
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_word
        logic [27:0] shift;
        logic [31:0] word_q;

        always_ff @(posedge link_sclk or posedge link_rst) begin
            if (link_rst) begin
                shift  <= '0;
                word_q <= '0;
            end else begin
                shift <= {shift[23:0], nibble[pair]};
                if (phase_now == 3'd7)
                    word_q <= {shift, nibble[pair]};
            end
        end

        assign word[pair] = word_q;
    end

    // ---------------------------------------------------------------------------
    // Word classification and header checks
    // ---------------------------------------------------------------------------

    function automatic logic [1:0] mod3(input logic [3:0] value);
        return 2'(value % 4'd3);
    endfunction

    // Pair 0 alone frames the packets, so a fault on another pair shows as a
    // header, CRC or length error and never hides a packet. Header checks take
    // three stages while the word is held for eight cycles. The transmitter
    // check uses c mod 3 = (c[7:4] mod 3 + c[3:0] mod 3) mod 3.
    logic       word_valid;
    logic       all_idle, lead_idle, lead_sync, header_bad;
    logic [3:0] pair_mismatch;
    logic       chirp_range_bad;
    logic [1:0] chirp_high_mod, chirp_low_mod;
    logic [1:0] tx_expected;

    always_ff @(posedge link_sclk or posedge link_rst) begin
        if (link_rst) begin
            word_valid      <= 1'b0;
            all_idle        <= 1'b0;
            lead_idle       <= 1'b0;
            lead_sync       <= 1'b0;
            chirp_range_bad <= 1'b0;
            chirp_high_mod  <= '0;
            chirp_low_mod   <= '0;
            tx_expected     <= '0;
            header_bad      <= 1'b0;
        end else begin
            word_valid <= word_stb;
            all_idle   <= (word[0] == IDLE_WORD) && (word[1] == IDLE_WORD)
                       && (word[2] == IDLE_WORD) && (word[3] == IDLE_WORD);
            lead_idle  <= word[0] == IDLE_WORD;
            lead_sync  <= word[0][31:24] == SYNC_BYTE;

            chirp_range_bad <= word[0][23:16] >= geom_nc_q;
            chirp_high_mod  <= mod3(word[0][23:20]);
            chirp_low_mod   <= mod3(word[0][19:16]);

            case (geom_ntx_q)
                2'd2:    tx_expected <= {1'b0, word[0][16]};
                2'd3:    tx_expected <= mod3(4'(chirp_high_mod) + 4'(chirp_low_mod));
                default: tx_expected <= 2'd0;
            endcase

            header_bad <= (|pair_mismatch) || chirp_range_bad || word[0][15:14] != tx_expected;
        end
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_header
        logic mismatch;

        always_ff @(posedge link_sclk or posedge link_rst) begin
            if (link_rst)
                mismatch <= 1'b0;
            else
                mismatch <= word[pair][31:24] != SYNC_BYTE
                         || word[pair][23:14] != word[0][23:14]
                         || word[pair][11:0]  != word[0][11:0]
                         || word[pair][13:12] != 2'(pair);
        end

        assign pair_mismatch[pair] = mismatch;
    end

    // ---------------------------------------------------------------------------
    // CRC engines, four bits per cycle, one word behind the parser
    // ---------------------------------------------------------------------------

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [3:0] bits);
        logic [31:0] next;
        next = crc;
        for (int i = 3; i >= 0; i--)
            next = {next[30:0], 1'b0} ^ ((next[31] ^ bits[i]) ? CRC_POLY : 32'd0);
        return next;
    endfunction

    logic [3:0][31:0] crc_word;
    logic [3:0]       crc_left;
    logic             crc_start, crc_load;
    logic [3:0]       crc_mismatch;
    logic             crc_bad;

    always_ff @(posedge link_sclk or posedge link_rst) begin
        if (link_rst) begin
            crc_left <= '0;
            crc_bad  <= 1'b0;
        end else begin
            if (crc_load)
                crc_left <= 4'd8;
            else if (crc_left != 4'd0)
                crc_left <= crc_left - 4'd1;
            crc_bad <= |crc_mismatch;
        end
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_crc
        logic [31:0] crc, crc_feed;

        always_ff @(posedge link_sclk or posedge link_rst) begin
            if (link_rst) begin
                crc      <= '0;
                crc_feed <= '0;
            end else begin
                if (crc_start)
                    crc <= 32'hFFFFFFFF;
                else if (crc_left != 4'd0)
                    crc <= crc_step(crc, crc_feed[31:28]);

                if (crc_load)
                    crc_feed <= word[pair];
                else
                    crc_feed <= {crc_feed[27:0], 4'd0};
            end
        end

        assign crc_mismatch[pair] = crc_word[pair] != ~crc;
    end

    // ---------------------------------------------------------------------------
    // Packet parser and FIFO writes
    // ---------------------------------------------------------------------------

    typedef enum logic [1:0] {
        PARSE_WAIT_IDLE,
        PARSE_READY,
        PARSE_BODY,
        PARSE_TAIL
    } parse_state_t;

    parse_state_t parse_state;
    logic [7:0]   sample_count;
    logic         body_done;
    logic         accepted;
    logic         packet_header_bad;
    logic [31:0]  packet_header;
    logic         room;
    logic         packet_end;
    logic [1:0]   packet_status;
    logic         header_check, header_check_2;
    logic         header_take;

    // A word is delivered whole even when alignment falls in its
    // word_valid cycle, so a header or tail word is taken first, and a cut
    // packet ends only once its own header check is written.
    assign header_take = word_valid && parse_state == PARSE_READY && lead_sync;
    assign crc_start   = header_take;
    assign crc_load    = header_take || (word_valid && parse_state == PARSE_BODY && !body_done);

    always_comb begin
        packet_end    = 1'b0;
        packet_status = STATUS_OK;
        if (word_valid && parse_state == PARSE_TAIL) begin
            packet_end    = 1'b1;
            packet_status = packet_header_bad ? STATUS_HEADER
                          : crc_bad           ? STATUS_CRC
                          : !all_idle         ? STATUS_LENGTH
                          :                     STATUS_OK;
        end else if (parse_state == PARSE_BODY || parse_state == PARSE_TAIL) begin
            if (!aligned && !header_check && !header_check_2) begin
                packet_end    = 1'b1;
                packet_status = packet_header_bad ? STATUS_HEADER : STATUS_LENGTH;
            end
        end
    end

    always_ff @(posedge link_sclk or posedge link_rst) begin
        if (link_rst) begin
            parse_state       <= PARSE_WAIT_IDLE;
            sample_count      <= '0;
            body_done         <= 1'b0;
            accepted          <= 1'b0;
            packet_header_bad <= 1'b0;
            packet_header     <= '0;
            header_check      <= 1'b0;
            header_check_2    <= 1'b0;
            crc_word          <= '0;
            room              <= 1'b0;
            fifo_we           <= 1'b0;
        end else begin
            room      <= fifo_used <= 10'd510 - 10'(geom_nr_q);
            body_done <= sample_count == geom_nr_q;
            fifo_we <= 1'b0;

            header_check   <= 1'b0;
            header_check_2 <= header_check;
            if (header_check_2)
                packet_header_bad <= header_bad;

            if (packet_end) begin
                fifo_we    <= accepted;
                if (aligned && lead_idle)
                    parse_state <= PARSE_READY;
                else
                    parse_state <= PARSE_WAIT_IDLE;
            end else if (header_take) begin
                parse_state   <= PARSE_BODY;
                sample_count  <= '0;
                accepted      <= room;
                header_check  <= 1'b1;
                packet_header <= word[0];
                fifo_we       <= room;
            end else if (!aligned) begin
                if (parse_state == PARSE_WAIT_IDLE || parse_state == PARSE_READY)
                    parse_state <= PARSE_WAIT_IDLE;
            end else if (word_valid) begin
                case (parse_state)
                    PARSE_WAIT_IDLE: begin
                        if (lead_idle)
                            parse_state <= PARSE_READY;
                    end

                    PARSE_READY: begin
                        if (!lead_idle) begin
                            parse_state <= PARSE_WAIT_IDLE;
                        end
                    end

                    PARSE_BODY: begin
                        if (body_done) begin
                            parse_state <= PARSE_TAIL;
                            crc_word    <= word;
                        end else begin
                            sample_count <= sample_count + 8'd1;
                            fifo_we      <= accepted;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // the entry is formed in every cycle and written only with fifo_we
    always_ff @(posedge link_sclk or posedge link_rst) begin
        if (link_rst)
            fifo_wdata <= '0;
        else if (packet_end)
            fifo_wdata <= {ENTRY_END, packet_status, 108'd0, packet_header};
        else
            fifo_wdata <= {parse_state == PARSE_READY ? ENTRY_HEADER : ENTRY_SAMPLE, 14'd0,
                           word[3], word[2], word[1], word[0]};
    end

    // ---------------------------------------------------------------------------
    // Link registers
    // ---------------------------------------------------------------------------

    assign link_status = {25'd0, 1'b0, bit_offset, 3'd0, aligned};

    // counted one cycle after the packet ends
    logic       count_end, count_overflow;
    logic [1:0] count_status;

    always_ff @(posedge link_sclk or posedge link_rst) begin
        if (link_rst) begin
            count_end      <= 1'b0;
            count_status   <= '0;
            count_overflow <= 1'b0;
            packets_ok     <= '0;
            crc_errors     <= '0;
            length_errors  <= '0;
            header_errors  <= '0;
            fifo_overflows <= '0;
        end else begin
            count_end      <= packet_end;
            count_status   <= packet_status;
            count_overflow <= header_take && !room;

            if (count_end) begin
                case (count_status)
                    STATUS_OK:     packets_ok    <= packets_ok + 32'd1;
                    STATUS_CRC:    crc_errors    <= crc_errors + 32'd1;
                    STATUS_LENGTH: length_errors <= length_errors + 32'd1;
                    default:       header_errors <= header_errors + 32'd1;
                endcase
            end
            if (count_overflow)
                fifo_overflows <= fifo_overflows + 32'd1;
        end
    end

    // ---------------------------------------------------------------------------
    // Realignment request
    // ---------------------------------------------------------------------------

    // A gearing fault that garbles the words while the clock runs is caught
    // here and answered with a link restart. The idle bound covers two of the
    // longest packets with a corrupted idle word between them.
    localparam int IDLE_LIMIT   = 4096;
    localparam int HEADER_LIMIT = 4;

    logic [11:0] idle_wait;
    logic [2:0]  header_streak;

    always_ff @(posedge link_sclk or posedge link_rst) begin
        if (link_rst) begin
            idle_wait     <= '0;
            header_streak <= '0;
            realign       <= 1'b0;
        end else begin
            if (word_valid && all_idle)
                idle_wait <= '0;
            else if (idle_wait != 12'(IDLE_LIMIT - 1))
                idle_wait <= idle_wait + 12'd1;

            if (count_end && count_status != STATUS_HEADER)
                header_streak <= '0;
            else if (count_end && header_streak != 3'(HEADER_LIMIT))
                header_streak <= header_streak + 3'd1;

            if (idle_wait == 12'(IDLE_LIMIT - 1) || header_streak == 3'(HEADER_LIMIT))
                realign <= 1'b1;
        end
    end

endmodule
