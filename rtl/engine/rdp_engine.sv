// ============================================================================
// rdp_engine.sv
// Doppler pass engine, one variant per VARIANT value
// ============================================================================

// The variant comes from the RDP_VARIANT macro of each build and has no
// default, so a build that names none fails instead of picking one.
module rdp_engine #(
    parameter int VARIANT = `RDP_VARIANT
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            cfg_rst,

    // Geometry
    output logic [1:0]      geom_variant,
    output logic [1:0]      geom_ntx,
    output logic [6:0]      geom_nd,
    output logic [7:0]      geom_nr,
    output logic [7:0]      geom_nc,
    output logic [12:0]     geom_map_words,

    // Pass control
    input  logic            fill_start,
    input  logic            pass_start,
    output logic            pass_done,
    output logic [15:0]     cell_count,
    output logic [15:0]     sat_count,

    // Cube
    output logic [12:0]     cube_raddr,
    input  logic [255:0]    cube_rdata,
    output logic [12:0]     cube_waddr,
    output logic [7:0]      cube_we,
    output logic [255:0]    cube_wdata,

    // Map, cell list and cell vectors
    output logic            map_we,
    output logic [12:0]     map_addr,
    output logic [15:0]     map_data,
    output logic            cell_we,
    output logic [7:0]      cell_addr,
    output logic [35:0]     cell_data,
    output logic            cvec_we,
    output logic [9:0]      cvec_addr,
    output logic [127:0]    cvec_data,

    // Engine register window
    input  logic [9:0]      reg_addr,
    input  logic [31:0]     reg_wdata,
    input  logic            reg_write,
    input  logic            reg_read,
    output logic            reg_done,
    output logic [31:0]     reg_rdata,
    output logic            reg_error
);

    if (VARIANT < 0 || VARIANT > 2) begin : g_unknown_variant
        $fatal(1, "VARIANT must be 0 (test), 1 (forward) or 2 (proximity)");
    end

    // ---------------------------------------------------------------------------
    // Geometry
    // ---------------------------------------------------------------------------

    localparam int NTX      = (VARIANT == 2) ? 3  : 2;
    localparam int ND       = (VARIANT == 2) ? 64 : (VARIANT == 1) ? 32  : 8;
    localparam int NR       = (VARIANT == 2) ? 64 : (VARIANT == 1) ? 192 : 8;
    localparam int NC       = NTX * ND;
    localparam int LOG2ND   = $clog2(ND);
    localparam int HALF     = NR / 2;
    localparam int STRIDE   = NTX * HALF;
    localparam int LANES    = 8;
    localparam int CHANNELS = 4 * NTX;

    localparam logic [20:0] THRESHOLD_RESET = 21'h1FFFFF;
    localparam logic [31:0] FACTOR_RESET    = 32'h40000000;
    localparam int          LIST_SIZE       = 256;

    // Latencies of the FFT, correction and magnitude units, which the
    // testbench compares with the units' own
    localparam int FFT_LATENCY       = 2 * (LOG2ND / 2) + LOG2ND % 2 + 4 * ((LOG2ND - 1) / 2) - 1;
    localparam int CORRECT_LATENCY   = 6;
    localparam int MAGNITUDE_LATENCY = 15;

    // Kept registers, so that no constant crosses into the shell. Each one
    // starts at the complement of its value, which stops synthesis from
    // folding it into a constant.
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic [1:0]  variant_q   = ~2'(VARIANT);
    (* keep *) logic [1:0]  ntx_q       = ~2'(NTX);
    (* keep *) logic [6:0]  nd_q        = ~7'(ND);
    (* keep *) logic [7:0]  nr_q        = ~8'(NR);
    (* keep *) logic [7:0]  nc_q        = ~8'(NC);
    (* keep *) logic [12:0] map_words_q = ~13'(NR * ND);

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst || cfg_rst) begin
            variant_q   <= 2'(VARIANT);
            ntx_q       <= 2'(NTX);
            nd_q        <= 7'(ND);
            nr_q        <= 8'(NR);
            nc_q        <= 8'(NC);
            map_words_q <= 13'(NR * ND);
        end
    end

    /* verilator lint_on PROCASSINIT */

    assign geom_variant   = variant_q;
    assign geom_ntx       = ntx_q;
    assign geom_nd        = nd_q;
    assign geom_nr        = nr_q;
    assign geom_nc        = nc_q;
    assign geom_map_words = map_words_q;

    // ---------------------------------------------------------------------------
    // Functions
    // ---------------------------------------------------------------------------

    function automatic logic [LOG2ND-1:0] bitrev(input logic [LOG2ND-1:0] j);
        for (int b = 0; b < LOG2ND; b++)
            bitrev[b] = j[LOG2ND-1-b];
    endfunction

    // n N_tx N_r / 2 by shifts and adds
    function automatic logic [12:0] times_stride(input logic [LOG2ND-1:0] n);
        logic [12:0] sum;
        sum = '0;
        for (int b = 0; b < 13; b++)
            if (((STRIDE >> b) & 1) == 1)
                sum = sum + (13'(n) << b);
        return sum;
    endfunction

    function automatic logic [12:0] times_half(input logic [1:0] t);
        logic [12:0] sum;
        sum = '0;
        for (int b = 0; b < 13; b++)
            if (((HALF >> b) & 1) == 1)
                sum = sum + (13'(t) << b);
        return sum;
    endfunction

    // Periodic Hann window, both pages. Pi is written out because a real
    // localparam cannot pass through the shell's black-box elaboration.
    function automatic longint round_coef(input real value);
        real v, half, magnitude;
        longint r;
        v    = value;
        half = $floor(v * 2.0 + 0.5) / 2.0;
        if (v - half < 1.0e-7 && half - v < 1.0e-7)
            v = half;
        magnitude = (v < 0.0) ? -v : v;
        r = longint'($floor(magnitude + 0.5));
        round_coef = (v < 0.0) ? -r : r;
    endfunction

    // Entry i at bits 17 i, or in stream order (entry 0 leftmost) for the cast
    // to an unpacked array
    function automatic logic [17*2*ND-1:0] hann_pages(input bit stream);
        logic [17*2*ND-1:0] entries;
        for (int i = 0; i < 2 * ND; i++) begin
            logic [16:0] w;
            w = 17'(round_coef(131071.0 * (1.0 - $cos(2.0 * 3.14159265358979323846 * (i % ND) / ND)) / 2.0));
            entries[17 * (stream ? 2 * ND - 1 - i : i) +: 17] = w;
        end
        return entries;
    endfunction

    // ---------------------------------------------------------------------------
    // Engine registers
    // ---------------------------------------------------------------------------

    localparam logic [9:0] ADDR_ID           = 10'h000;
    localparam logic [9:0] ADDR_THRESHOLD    = 10'h001;
    localparam logic [9:0] ADDR_STATUS       = 10'h002;
    localparam logic [9:0] ADDR_ACTIVE       = 10'h003;
    localparam logic [9:0] ADDR_COMMIT       = 10'h004;
    localparam logic [9:0] ADDR_MODE         = 10'h005;
    localparam logic [9:0] ADDR_CFAR         = 10'h006;
    localparam logic [9:0] ADDR_SCALE        = 10'h007;
    localparam logic [9:0] ADDR_CFAR_ACTIVE  = 10'h008;
    localparam logic [9:0] ADDR_SCALE_ACTIVE = 10'h009;
    localparam logic [9:0] ADDR_FACTOR       = 10'h040;
    localparam logic [9:0] ADDR_WINDOW       = 10'h100;
    localparam logic [9:0] ADDR_PROFILE      = 10'h200;

    logic [20:0]    threshold_pending;
    logic [20:0]    threshold_active;
    logic           threshold_load;
    logic           page;
    logic           swap_pending;
    logic [ND-1:0]  written;

    logic [31:0]    factor_pending [CHANNELS];
    logic [31:0]    build_set      [CHANNELS];
    logic           factor_written;
    logic           build_owed;
    logic           build_done;
    logic           table_swap_pending;
    logic           table_page;
    logic [1:0]     table_calibrated;

    localparam int  PROFILE_INDEX = $clog2(NR);

    logic           mode_pending;
    logic           mode_commit;
    logic           mode_active;
    logic           profile_page;
    logic           profile_swap_pending;
    logic           profile_active_complete;
    logic [NR-1:0]  profile_written, profile_written_set, profile_written_next;

    logic [11:0]    cfar_pending, cfar_commit, cfar_active;
    logic [23:0]    scale_pending, scale_commit, scale_active;
    logic           cfar_valid;

    logic           sel_id, sel_threshold, sel_status, sel_active, sel_commit, sel_mode, sel_factor,
                    sel_window, sel_profile, sel_cfar, sel_scale, sel_cfar_active, sel_scale_active;
    logic           host_profile_read;
    logic           access, refused, unused;
    logic           commit, table_busy, mode_refused;
    logic           window_we, factor_we, profile_we;
    logic [16:0]    window_wdata;
    logic [$clog2(CHANNELS)-1:0] factor_index;
    logic           fill_taken, swap_now, table_swap_now, page_complete;
    logic           profile_swap_now, profile_complete;

    // Window access and FILL entry, registered at the engine's input. Every
    // effect of an access and of a FILL entry moves one cycle later, so
    // their order is kept and the shell's registers feed no decode. The two
    // RAM reads still take the strobe cycle's address, because their answers
    // are due two cycles after the strobe.
    logic [9:0]     access_addr;
    logic [31:0]    access_wdata;
    logic           access_write, access_read, fill_entry;

    always_ff @(posedge clk) begin
        if (cfg_rst) begin
            access_write <= 1'b0;
            access_read  <= 1'b0;
            fill_entry   <= 1'b0;
        end else begin
            access_write <= reg_write;
            access_read  <= reg_read;
            fill_entry   <= fill_start;
        end
        access_addr  <= reg_addr;
        access_wdata <= reg_wdata;
    end

    assign host_profile_read = reg_read && reg_addr[9:8] == ADDR_PROFILE[9:8] && reg_addr[7:0] < 8'(NR);

    assign sel_id           = access_addr == ADDR_ID;
    assign sel_threshold    = access_addr == ADDR_THRESHOLD;
    assign sel_status       = access_addr == ADDR_STATUS;
    assign sel_active       = access_addr == ADDR_ACTIVE;
    assign sel_commit       = access_addr == ADDR_COMMIT;
    assign sel_mode         = access_addr == ADDR_MODE;
    assign sel_factor       = access_addr[9:4] == ADDR_FACTOR[9:4] && access_addr[3:0] < 4'(CHANNELS);
    assign sel_window       = access_addr[9:LOG2ND] == ADDR_WINDOW[9:LOG2ND];
    assign sel_profile      = access_addr[9:8] == ADDR_PROFILE[9:8] && access_addr[7:0] < 8'(NR);
    assign sel_cfar         = access_addr == ADDR_CFAR;
    assign sel_scale        = access_addr == ADDR_SCALE;
    assign sel_cfar_active  = access_addr == ADDR_CFAR_ACTIVE;
    assign sel_scale_active = access_addr == ADDR_SCALE_ACTIVE;
    assign unused           = !(sel_id || sel_threshold || sel_status || sel_active || sel_commit
                                || sel_mode || sel_factor || sel_window || sel_profile || sel_cfar
                                || sel_scale || sel_cfar_active || sel_scale_active);
    assign access           = access_write || access_read;
    assign table_busy       = build_owed || table_swap_pending;
    assign mode_refused     = mode_pending && !profile_active_complete && !profile_complete;
    assign commit           = access_write && sel_commit && !table_busy && !mode_refused;
    assign refused          = access_write && ((sel_window && swap_pending)
                                            || (sel_profile && profile_swap_pending)
                                            || (sel_cfar && !cfar_valid)
                                            || (sel_commit && (table_busy || mode_refused)));
    assign window_we        = access_write && sel_window && !swap_pending;
    assign factor_we        = access_write && sel_factor;
    assign profile_we       = access_write && sel_profile && !profile_swap_pending;
    assign factor_index     = access_addr[$clog2(CHANNELS)-1:0];

    // Coefficients above 131,071 are stored as 131,071
    assign window_wdata     = (access_wdata[31:17] != '0) ? 17'h1FFFF : access_wdata[16:0];

    // A FILL entry waits for an owed build, which holds back the threshold,
    // the mode, both swaps and the table swap together
    assign fill_taken       = fill_entry && !build_owed;
    assign swap_now         = fill_taken && swap_pending;
    assign table_swap_now   = fill_taken && table_swap_pending;
    assign profile_swap_now = fill_taken && profile_swap_pending;
    assign page_complete    = &written;

    // Settings, reset by the ctrl reset only
    always_ff @(posedge clk) begin
        if (cfg_rst) begin
            threshold_pending <= THRESHOLD_RESET;
            threshold_active  <= THRESHOLD_RESET;
            threshold_load    <= 1'b0;
            page              <= 1'b0;
            swap_pending      <= 1'b0;
            written           <= '0;
        end else begin
            if (access_write && sel_threshold)
                threshold_pending <= access_wdata[20:0];

            // FILL entry loads what was committed before this cycle
            if (fill_taken && threshold_load)
                threshold_active <= threshold_pending;
            if (swap_now) begin
                page         <= !page;
                swap_pending <= 1'b0;
                written      <= '0;
            end
            if (fill_taken)
                threshold_load <= 1'b0;

            if (window_we)
                written[access_addr[LOG2ND-1:0]] <= 1'b1;

            // A commit in the cycle of FILL entry counts for the next one
            if (commit) begin
                threshold_load <= 1'b1;
                if (page_complete && !swap_now)
                    swap_pending <= 1'b1;
            end
        end
    end

    // Written-entry record. The complete flag follows the record a cycle
    // later, because a 192-input AND behind the write decode was the
    // engine's longest path. Window strobes are at least six cycles apart,
    // so no commit or status read sees the flag before it has caught up, and
    // a swap clears it in its own cycle.
    always_comb begin
        profile_written_set = profile_written;
        if (profile_we)
            profile_written_set[access_addr[PROFILE_INDEX-1:0]] = 1'b1;
        profile_written_next = profile_swap_now ? '0 : profile_written_set;
    end

    // Profile settings, reset by the ctrl reset only. The mode is taken at
    // the commit, not at the FILL entry, because the commit's check of a
    // complete page holds only for the mode it saw.
    always_ff @(posedge clk) begin
        if (cfg_rst) begin
            mode_pending            <= 1'b0;
            mode_commit             <= 1'b0;
            mode_active             <= 1'b0;
            profile_page            <= 1'b0;
            profile_swap_pending    <= 1'b0;
            profile_active_complete <= 1'b0;
            profile_written         <= '0;
            profile_complete        <= 1'b0;
        end else begin
            if (access_write && sel_mode)
                mode_pending <= access_wdata[0];

            if (fill_taken && threshold_load)
                mode_active <= mode_commit;
            if (profile_swap_now) begin
                profile_page            <= !profile_page;
                profile_swap_pending    <= 1'b0;
                profile_active_complete <= 1'b1;
            end

            profile_written  <= profile_written_next;
            profile_complete <= !profile_swap_now && &profile_written;

            if (commit) begin
                mode_commit <= mode_pending;
                if (profile_complete && !profile_swap_now)
                    profile_swap_pending <= 1'b1;
            end
        end
    end

    // Detection settings, reset by the ctrl reset only. Both are taken at
    // the commit and become active with the threshold load, like the mode.
    function automatic logic window_fits(input logic [1:0] code, input logic [1:0] guard,
                                         input int cells);
        return code != 2'd3 && 2 * (int'(guard) + (2 << code)) + 1 <= cells;
    endfunction

    assign cfar_valid = window_fits(access_wdata[5:4], access_wdata[7:6], ND)
                        && window_fits(access_wdata[9:8], access_wdata[11:10], NR);

    always_ff @(posedge clk) begin
        if (cfg_rst) begin
            cfar_pending  <= '0;
            cfar_commit   <= '0;
            cfar_active   <= '0;
            scale_pending <= '0;
            scale_commit  <= '0;
            scale_active  <= '0;
        end else begin
            if (access_write && sel_cfar && cfar_valid)
                cfar_pending <= access_wdata[11:0];
            if (access_write && sel_scale)
                scale_pending <= {access_wdata[27:16], access_wdata[11:0]};

            if (fill_taken && threshold_load) begin
                cfar_active  <= cfar_commit;
                scale_active <= scale_commit;
            end

            if (commit) begin
                cfar_commit  <= cfar_pending;
                scale_commit <= scale_pending;
            end
        end
    end

    // Calibration settings, reset by the ctrl reset only
    always_ff @(posedge clk) begin
        if (cfg_rst) begin
            for (int v = 0; v < CHANNELS; v++) begin
                factor_pending[v] <= FACTOR_RESET;
                build_set[v]      <= FACTOR_RESET;
            end
            factor_written     <= 1'b0;
            build_owed         <= 1'b0;
            table_swap_pending <= 1'b0;
            table_page         <= 1'b0;
            table_calibrated   <= '0;
        end else begin
            if (factor_we) begin
                factor_pending[factor_index] <= access_wdata;
                factor_written <= 1'b1;
            end

            if (commit && factor_written) begin
                for (int v = 0; v < CHANNELS; v++)
                    build_set[v] <= factor_pending[v];
                factor_written <= 1'b0;
                build_owed     <= 1'b1;
            end

            if (build_done) begin
                build_owed         <= 1'b0;
                table_swap_pending <= 1'b1;
            end

            if (table_swap_now) begin
                table_page                    <= !table_page;
                table_calibrated[!table_page] <= 1'b1;
                table_swap_pending            <= 1'b0;
            end
        end
    end

    // Window RAM, both pages; the host sees the inactive page
    typedef logic [16:0] window_t [2 * ND];

    // Yosys runs no initial block and Icarus cannot cast to an unpacked
    // array, so the start contents are given twice
`ifdef SYNTHESIS
    window_t        window_ram = window_t'(hann_pages(1'b1));
`else
    window_t        window_ram;

    initial begin
        logic [17*2*ND-1:0] start;
        start = hann_pages(1'b0);
        for (int i = 0; i < 2 * ND; i++)
            window_ram[i] = start[17 * i +: 17];
    end
`endif
    logic [16:0]    window_host;
    logic [16:0]    window_pass, window_broadcast;
    logic [LOG2ND-1:0] window_pos;

    always_ff @(posedge clk) begin
        if (window_we)
            window_ram[{!page, access_addr[LOG2ND-1:0]}] <= window_wdata;
        window_host <= window_ram[{!page, reg_addr[LOG2ND-1:0]}];
    end

    always_ff @(posedge clk)
        window_pass <= window_ram[{page, window_pos}];

    // The window RAM's output reaches the eight lane copies through one
    // register, so the read is made a cycle earlier
    always_ff @(posedge clk)
        window_broadcast <= window_pass;

    // Access answer, three cycles after the strobe. The RAM words are taken
    // into registers of their own before the last choice, because a block
    // RAM's output leaves only half a cycle for the route to the answer.
    logic [20:0]    profile_host, profile_held;
    logic [16:0]    window_held;
    logic [31:0]    read_word, register_word;
    logic           access_done, access_error, access_answer, window_chosen, profile_chosen;

    always_comb begin
        read_word = '0;
        if (sel_id)
            read_word |= {6'd0, variant_q, 6'd0, ntx_q, 1'b0, nd_q, nr_q};
        if (sel_threshold)
            read_word |= {11'd0, threshold_pending};
        if (sel_status)
            read_word |= {20'd0, mode_active, profile_active_complete, profile_page, profile_complete,
                          profile_swap_pending, factor_written, table_calibrated[table_page],
                          table_swap_pending, build_owed, page_complete, swap_pending, page};
        if (sel_active)
            read_word |= {11'd0, threshold_active};
        if (sel_factor)
            read_word |= factor_pending[factor_index];
        if (sel_mode)
            read_word |= {31'd0, mode_pending};
        if (sel_cfar)
            read_word |= {20'd0, cfar_pending};
        if (sel_scale)
            read_word |= {4'd0, scale_pending[23:12], 4'd0, scale_pending[11:0]};
        if (sel_cfar_active)
            read_word |= {20'd0, cfar_active};
        if (sel_scale_active)
            read_word |= {4'd0, scale_active[23:12], 4'd0, scale_active[11:0]};
    end

    always_ff @(posedge clk) begin
        window_held   <= window_host;
        profile_held  <= profile_host;
        register_word <= read_word;
    end

    always_ff @(posedge clk) begin
        if (cfg_rst) begin
            access_done    <= 1'b0;
            access_error   <= 1'b0;
            access_answer  <= 1'b0;
            window_chosen  <= 1'b0;
            profile_chosen <= 1'b0;
            reg_done       <= 1'b0;
            reg_error      <= 1'b0;
            reg_rdata      <= '0;
        end else begin
            access_done    <= access;
            access_error   <= access && (unused || refused);
            access_answer  <= access_read;
            window_chosen  <= sel_window;
            profile_chosen <= sel_profile;

            reg_done  <= access_done;
            reg_error <= access_error;
            if (!access_answer)
                reg_rdata <= '0;
            else if (window_chosen)
                reg_rdata <= {15'd0, window_held};
            else if (profile_chosen)
                reg_rdata <= {11'd0, profile_held};
            else
                reg_rdata <= register_word;
        end
    end

    // ---------------------------------------------------------------------------
    // Pass controller
    // ---------------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        READ,
        DRAIN,
        CLOSE,
        GATHER,
        FINISH
    } state_t;

    state_t         state;
    logic           lane_clear;
    logic           detect_clear;   // lane_clear's copy for the detector
    logic [12:0]    read_addr;
    logic [12:0]    round_base;
    logic [LOG2ND-1:0] read_pos;
    logic [1:0]     read_tx;
    logic [6:0]     read_pair;
    logic           read_last;

    logic           last_output;    // last spectrum value of the pass leaves the FFT
    logic [7:0]     drained;
    logic           closed;         // closing slot has left the back end
    logic [15:0]    detected;       // cells above the threshold, saturating
    logic [15:0]    saturated;
    logic           none_detected;
    logic [7:0]     last_cell;
    logic           detect_on;      // a test is enabled, taken at the pass start
    logic           evaluated;      // last cell of the detection is counted
    logic           close_ready;

    logic [7:0]     gather_cell;
    logic [1:0]     gather_tx;
    logic [9:0]     gather_word;
    logic           gather_step;
    logic           gather_last;
    logic           gather_end;     // last cell-vector word is written
    logic           finish;

    assign gather_step  = state == GATHER;
    assign gather_last  = gather_cell == last_cell && gather_tx == 2'(NTX - 1);
    assign close_ready  = detect_on ? evaluated : closed;
    assign finish       = (state == CLOSE && close_ready && none_detected) || gather_end;

    // The count is final N_d cycles before the closing slot leaves the back
    // end, so these registers may trail it
    always_ff @(posedge clk) begin
        none_detected <= detected == '0;
        last_cell     <= (detected[15:8] != '0) ? 8'd255 : detected[7:0] - 1'b1;
    end

    // The detector takes the pass-start clear from a register of its own,
    // equal to lane_clear in every cycle but written in another form so that
    // synthesis keeps the two apart: lane_clear, which the lanes load, sat
    // 9.31 ns of routing from the detector's counters on a full-device run.
    always_ff @(posedge clk)
        detect_clear <= !rst && state == IDLE && pass_start;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (detect_clear != lane_clear)
            $error("detector clear %0b differs from the lane clear %0b", detect_clear, lane_clear);
`endif

    always_ff @(posedge clk) begin
        if (rst) begin
            state      <= IDLE;
            lane_clear <= 1'b0;
        end else begin
            lane_clear <= 1'b0;
            case (state)
                IDLE:
                    if (pass_start) begin
                        state      <= READ;
                        lane_clear <= 1'b1;
                    end
                READ:
                    if (read_last)
                        state <= DRAIN;
                DRAIN:
                    if (drained == 8'(ND + FFT_LATENCY - 1))
                        state <= CLOSE;
                CLOSE:
                    if (close_ready && none_detected)
                        state <= IDLE;
                    else if (close_ready)
                        state <= GATHER;
                GATHER:
                    if (gather_last)
                        state <= FINISH;
                FINISH:
                    if (gather_end)
                        state <= IDLE;
                default:
                    state <= IDLE;
            endcase
        end
    end

    // Last read of the pass, flagged one cycle ahead so that the state
    // register does not wait for the counter compare
    always_ff @(posedge clk) begin
        if (rst || state != READ)
            read_last <= 1'b0;
        else
            read_last <= read_pos == LOG2ND'(ND - 2) && read_tx == 2'(NTX - 1)
                         && read_pair == 7'(HALF - 1);
    end

    // Zeros pushed after the last round until the last block leaves the FFT
    always_ff @(posedge clk) begin
        if (state != DRAIN)
            drained <= '0;
        else
            drained <= drained + 1'b1;
    end

    // Read address of round (p, t), position d: p + t N_r/2 + d N_tx N_r/2
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            read_addr  <= '0;
            round_base <= '0;
            read_pos   <= '0;
            read_tx    <= '0;
            read_pair  <= '0;
        end else if (state == READ) begin
            if (read_pos == LOG2ND'(ND - 1)) begin
                read_pos <= '0;
                if (read_tx == 2'(NTX - 1)) begin
                    read_tx    <= '0;
                    read_pair  <= read_pair + 1'b1;
                    round_base <= 13'(read_pair) + 1'b1;
                    read_addr  <= 13'(read_pair) + 1'b1;
                end else begin
                    read_tx    <= read_tx + 1'b1;
                    round_base <= round_base + 13'(HALF);
                    read_addr  <= round_base + 13'(HALF);
                end
            end else begin
                read_pos  <= read_pos + 1'b1;
                read_addr <= read_addr + 13'(STRIDE);
            end
        end
    end

    // One address register serves the read phase and the gather
    logic        gather_addr_valid;
    logic [12:0] gather_addr;

    always_ff @(posedge clk) begin
        if (state == READ)
            cube_raddr <= read_addr;
        else if (gather_addr_valid)
            cube_raddr <= gather_addr;
    end

    // ---------------------------------------------------------------------------
    // Stream tokens to the lanes
    // ---------------------------------------------------------------------------

    // Token k belongs to the address on cube_raddr k - 1 cycles ago; the cube
    // answers after 4 cycles
    localparam int CUBE_LATENCY = 4;
    localparam int STREAM_DEPTH = CUBE_LATENCY + 1;

    logic               stream_push   [1:STREAM_DEPTH];
    logic               stream_sample [1:STREAM_DEPTH-1];
    logic [LOG2ND-1:0]  stream_pos    [1:STREAM_DEPTH];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int k = 1; k <= STREAM_DEPTH; k++)
                stream_push[k] <= 1'b0;
            for (int k = 1; k < STREAM_DEPTH; k++)
                stream_sample[k] <= 1'b0;
        end else begin
            stream_push[1]   <= state == READ || state == DRAIN;
            stream_sample[1] <= state == READ;
            for (int k = 2; k <= STREAM_DEPTH; k++)
                stream_push[k] <= stream_push[k-1];
            for (int k = 2; k < STREAM_DEPTH; k++)
                stream_sample[k] <= stream_sample[k-1];
        end
    end

    always_ff @(posedge clk) begin
        stream_pos[1] <= read_pos;
        for (int k = 2; k <= STREAM_DEPTH; k++)
            stream_pos[k] <= stream_pos[k-1];
    end

    // Last sample flag and window coefficient, one copy per lane. Each copy
    // gates or feeds only its own lane's multipliers, so no single register
    // has to reach all eight lanes in one cycle. Each copy is a kept register
    // of its own generate block, because Yosys merges kept copies that share
    // one block or one array.
    assign window_pos = stream_pos[2];

    for (genvar l = 0; l < LANES; l++) begin : g_copy
        logic           sample;
        logic [16:0]    window;

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst)
                sample <= 1'b0;
            else
                sample <= stream_sample[STREAM_DEPTH-1];
            window <= window_broadcast;
        end
    end

    // ---------------------------------------------------------------------------
    // Coefficient table build
    // ---------------------------------------------------------------------------

    // Lane l multiplies by the entries of receiver l mod 4
    logic [32*CHANNELS-1:0] build_words;
    logic [3:0]             table_we;
    logic [LOG2ND+2:0]      table_addr;
    logic [33:0]            table_entry;

    always_comb
        for (int v = 0; v < CHANNELS; v++)
            build_words[32*v +: 32] = build_set[v];

    rdp_cal_build #(
        .LOG2N          (LOG2ND),
        .NTX            (NTX)
    ) u_build (
        .clk            (clk),
        .rst            (rst),
        .owed           (build_owed),
        .page           (!table_page),
        .factors        (build_words),
        .done           (build_done),
        .table_we       (table_we),
        .table_addr     (table_addr),
        .table_entry    (table_entry)
    );

    // ---------------------------------------------------------------------------
    // Lanes
    // ---------------------------------------------------------------------------

    logic                   fft_valid [LANES];
    logic [LOG2ND-1:0]      fft_pos   [LANES];
    logic signed [16:0]     coef_c, coef_d;
    // The lanes' own valid flags only serve the testbench, which checks them
    // against the slot timing below
    /* verilator lint_off UNUSEDSIGNAL */
    logic                   fixed_valid [LANES];
    logic                   mag_valid [LANES];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0]            fixed     [LANES];
    logic [LANES-1:0]       fixed_sat;
    logic [16:0]            mag       [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        rdp_lane #(
            .LOG2N          (LOG2ND),
            .NTX            (NTX)
        ) u_lane (
            .clk            (clk),
            .rst            (rst),
            .fft_rst        (rst || lane_clear),
            .push           (stream_push[STREAM_DEPTH]),
            .sample_valid   (g_copy[l].sample),
            .sample         (cube_rdata[32*l +: 32]),
            .window         (g_copy[l].window),
            .fft_valid      (fft_valid[l]),
            .fft_pos        (fft_pos[l]),
            .coef_c         (coef_c),
            .coef_d         (coef_d),
            .table_we       (table_we[l % 4]),
            .table_addr     (table_addr),
            .table_entry    (table_entry),
            .table_page     (table_page),
            .calibrated     (table_calibrated[table_page]),
            .fixed_valid    (fixed_valid[l]),
            .fixed          (fixed[l]),
            .fixed_sat      (fixed_sat[l]),
            .mag_valid      (mag_valid[l]),
            .mag            (mag[l])
        );
    end

    // ---------------------------------------------------------------------------
    // Output slots
    // ---------------------------------------------------------------------------

    // Every lane runs in step, so lane 0 marks the slots of all. After the
    // last round one closing block of N_d slots without data follows, in
    // which the odd range bin of the last pair is written out.
    typedef struct packed {
        logic               valid;      // spectrum value of a round
        logic               first_tx;
        logic               last_tx;
        logic               replay;     // odd bin of the previous pair is due
        logic               close;      // last slot of the closing block
        logic [6:0]         pair;
        logic [LOG2ND-1:0]  pos;
    } slot_t;

    // Slot stages: magnitudes, accumulator read, sums, threshold, writes
    localparam int AT_FIXED   = 2 + CORRECT_LATENCY;
    localparam int AT_MAG     = AT_FIXED + MAGNITUDE_LATENCY;
    localparam int AT_READ    = AT_MAG - 1;
    localparam int AT_SUM     = AT_MAG + 2;
    localparam int AT_CHECK   = AT_MAG + 3;
    localparam int AT_WRITE   = AT_MAG + 4;
    localparam int SLOT_DEPTH = AT_WRITE;

    logic [6:0]         out_pair;
    logic [1:0]         out_tx;
    logic [12:0]        out_base;
    logic               outputs_done;
    logic               closing;
    logic [LOG2ND-1:0]  close_pos;
    slot_t              slot;
    slot_t              slots [1:SLOT_DEPTH];
    logic               slot_end;

    logic spectrum;

    assign spectrum    = fft_valid[0] && !outputs_done;
    assign slot        = spectrum ? {1'b1, out_tx == 2'd0, out_tx == 2'(NTX - 1),
                                     out_tx == 2'd0 && out_pair != '0, 1'b0, out_pair, fft_pos[0]}
                       : closing  ? {1'b0, 1'b0, 1'b0, 1'b1, close_pos == LOG2ND'(ND - 1),
                                     out_pair, close_pos}
                       : '0;
    assign slot_end    = spectrum && fft_pos[0] == LOG2ND'(ND - 1);
    assign last_output = slot_end && out_tx == 2'(NTX - 1) && out_pair == 7'(HALF - 1);

    always_ff @(posedge clk) begin
        if (rst || lane_clear) begin
            out_pair     <= '0;
            out_tx       <= '0;
            out_base     <= '0;
            outputs_done <= 1'b0;
            closing      <= 1'b0;
            close_pos    <= '0;
        end else begin
            if (slot_end) begin
                if (out_tx == 2'(NTX - 1)) begin
                    out_tx   <= '0;
                    out_pair <= out_pair + 1'b1;
                    out_base <= 13'(out_pair) + 1'b1;
                end else begin
                    out_tx   <= out_tx + 1'b1;
                    out_base <= out_base + 13'(HALF);
                end
            end
            if (last_output) begin
                outputs_done <= 1'b1;
                closing      <= 1'b1;
            end
            if (closing) begin
                close_pos <= close_pos + 1'b1;
                if (close_pos == LOG2ND'(ND - 1))
                    closing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int k = 1; k <= SLOT_DEPTH; k++)
                slots[k] <= '0;
        end else begin
            slots[1] <= slot;
            for (int k = 2; k <= SLOT_DEPTH; k++)
                slots[k] <= slots[k-1];
        end
    end

    // Each stage reads only its own fields of the slot
    /* verilator lint_off UNUSEDSIGNAL */
    slot_t read_slot, sum_slot, check_slot, done_slot;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_slot  = slots[AT_READ];
    assign sum_slot   = slots[AT_SUM];
    assign check_slot = slots[AT_CHECK];
    assign done_slot  = slots[AT_WRITE];

    // Correction coefficient of (k, t), common to all lanes. The table sits
    // in block RAM, so a broadcast register follows it.
    logic signed [16:0] table_c, table_d;

    rdp_correction_rom #(
        .LOG2N      (LOG2ND),
        .NTX        (NTX)
    ) u_correction (
        .clk        (clk),
        .tx         (out_tx),
        .position   (fft_pos[0]),
        .coef_c     (table_c),
        .coef_d     (table_d)
    );

    always_ff @(posedge clk) begin
        coef_c <= table_c;
        coef_d <= table_d;
    end

    // ---------------------------------------------------------------------------
    // Write-back
    // ---------------------------------------------------------------------------

    // Address p + t N_r/2 + n N_tx N_r/2 of input d = n of the same stream
    logic        writeback_valid [1:AT_FIXED];
    logic [12:0] writeback_addr  [1:AT_FIXED];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int k = 1; k <= AT_FIXED; k++)
                writeback_valid[k] <= 1'b0;
        end else begin
            writeback_valid[1] <= slot.valid;
            for (int k = 2; k <= AT_FIXED; k++)
                writeback_valid[k] <= writeback_valid[k-1];
        end
    end

    always_ff @(posedge clk) begin
        writeback_addr[1] <= out_base + times_stride(bitrev(fft_pos[0]));
        for (int k = 2; k <= AT_FIXED; k++)
            writeback_addr[k] <= writeback_addr[k-1];
    end

    logic writeback_we;

    always_ff @(posedge clk) begin
        if (rst)
            writeback_we <= 1'b0;
        else
            writeback_we <= writeback_valid[AT_FIXED];
        cube_waddr <= writeback_addr[AT_FIXED];
        for (int l = 0; l < LANES; l++)
            cube_wdata[32*l +: 32] <= fixed[l];
    end

    assign cube_we = {LANES{writeback_we}};

    // Saturation count
    logic [3:0]  saturated_lanes;
    logic [16:0] saturated_sum;

    always_ff @(posedge clk) begin
        if (rst || lane_clear) begin
            saturated_lanes <= '0;
            saturated       <= '0;
        end else begin
            saturated_lanes <= writeback_valid[AT_FIXED] ? 4'($countones(fixed_sat)) : 4'd0;
            saturated       <= saturated_sum[16] ? 16'hFFFF : saturated_sum[15:0];
        end
    end

    assign saturated_sum = 17'(saturated) + 17'(saturated_lanes);

    // ---------------------------------------------------------------------------
    // Channel sums and accumulator
    // ---------------------------------------------------------------------------

    logic [17:0] pair_sum [4];
    logic [18:0] sum_even, sum_odd;

    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++)
            pair_sum[q] <= 18'(mag[2*q]) + 18'(mag[2*q+1]);
        sum_even <= 19'(pair_sum[0]) + 19'(pair_sum[1]);
        sum_odd  <= 19'(pair_sum[2]) + 19'(pair_sum[3]);
    end

    // Entry per position: even partial sum, and the odd partial sum or, after
    // the last transmitter, the odd cell record {listed, index, s}
    typedef struct packed {
        logic [19:0]    even;
        logic           listed;
        logic [7:0]     index;
        logic [20:0]    odd;
    } acc_t;

    acc_t               acc_ram [ND];
    acc_t               acc_data;
    acc_t               acc_near;
    acc_t               acc_read;
    acc_t               acc_write;
    logic               acc_we;

    // Read three cycles ahead of the sums, with two registers behind the
    // block RAM: the first has the RAM output as its only load, so it can
    // sit beside the RAM (its output into a register beside the sums took
    // 4.79 ns of routing on a full-device run). Each position is written
    // back five cycles after its read and read again N_d cycles later, so
    // no bypass is needed.
    always_ff @(posedge clk) begin
        acc_data <= acc_ram[read_slot.pos];
        acc_near <= acc_data;
        acc_read <= acc_near;
        if (acc_we)
            acc_ram[done_slot.pos] <= acc_write;
    end

    // Sums of the round
    logic [20:0] total_even, total_odd;
    logic [29:0] record;

    always_ff @(posedge clk) begin
        total_even <= (sum_slot.first_tx ? 21'd0 : 21'(acc_read.even)) + 21'(sum_even);
        total_odd  <= (sum_slot.first_tx ? 21'd0 : 21'(acc_read.odd[19:0])) + 21'(sum_odd);
        record     <= {acc_read.listed, acc_read.index, acc_read.odd};
    end

    // Threshold and map words
    function automatic logic [15:0] map_word(input logic [20:0] s);
        logic [17:0] rounded;
        rounded  = 18'((22'(s) + 22'd8) >> 4);
        map_word = (rounded > 18'd65535) ? 16'hFFFF : rounded[15:0];
    endfunction

    logic [20:0] check_even, check_odd;
    logic        above_even, above_odd;
    logic [15:0] word_even, word_replay;
    logic        check_listed;
    logic [7:0]  check_index;
    logic [20:0] check_sum;

    // Thresholds of both range bins of a pair, read in its first round. The
    // previous pair's last check is then done and its own first check is
    // (N_tx - 1) N_d cycles away.
    logic        profile_load;
    logic [20:0] profile_even, profile_odd;
    // The busy flag only serves the testbench, which checks that the reads
    // end before the pair's first check
    /* verilator lint_off UNUSEDSIGNAL */
    logic        profile_loading;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [20:0] threshold_even, threshold_odd;

    assign profile_load = check_slot.valid && check_slot.first_tx && check_slot.pos == '0;

    rdp_profile #(
        .NR             (NR)
    ) u_profile (
        .clk            (clk),
        .rst            (rst),
        .page           (profile_page),
        .host_write     (profile_we),
        .host_read      (host_profile_read),
        .host_read_index (reg_addr[PROFILE_INDEX-1:0]),
        .host_write_index (access_addr[PROFILE_INDEX-1:0]),
        .host_wdata     (access_wdata[20:0]),
        .host_rdata     (profile_host),
        .load           (profile_load),
        .pair           (check_slot.pair[PROFILE_INDEX-2:0]),
        .loading        (profile_loading),
        .threshold_even (profile_even),
        .threshold_odd  (profile_odd)
    );

    assign threshold_even = mode_active ? profile_even : threshold_active;
    assign threshold_odd  = mode_active ? profile_odd : threshold_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            above_even <= 1'b0;
            above_odd  <= 1'b0;
        end else begin
            above_even <= check_slot.valid && check_slot.last_tx
                          && total_even > threshold_even;
            above_odd  <= check_slot.valid && check_slot.last_tx
                          && total_odd > threshold_odd;
        end
        check_even   <= total_even;
        check_odd    <= total_odd;
        word_even    <= map_word(total_even);
        word_replay  <= map_word(record[20:0]);
        {check_listed, check_index, check_sum} <= record;
    end

    // ---------------------------------------------------------------------------
    // Adaptive detection
    // ---------------------------------------------------------------------------

    // With every test off the release path below lists the cells. Otherwise
    // the detector lists them in the same order after its evaluation, and
    // the pass waits in CLOSE for its last cell.
    logic           detect_listed, detect_done, detect_end;
    logic [7:0]     detect_range;
    logic [6:0]     detect_bin;
    logic [20:0]    detect_sum;

    rdp_detect #(
        .NR             (NR),
        .ND             (ND)
    ) u_detect (
        .clk            (clk),
        .rst            (rst),
        .clear          (detect_clear),
        .control        (cfar_active),
        .scale          (scale_active),
        .capture        (done_slot.valid && done_slot.last_tx),
        .capture_pair   (done_slot.pair),
        .capture_pos    (done_slot.pos),
        .sum_even       (check_even),
        .sum_odd        (check_odd),
        .floor_even     (above_even),
        .floor_odd      (above_odd),
        .cell_listed    (detect_listed),
        .cell_range     (detect_range),
        .cell_bin       (detect_bin),
        .cell_sum       (detect_sum),
        .done           (detect_done)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            detect_on  <= 1'b0;
            detect_end <= 1'b0;
            evaluated  <= 1'b0;
        end else begin
            if (lane_clear)
                detect_on <= cfar_active[0] || cfar_active[1] || cfar_active[3];
            detect_end <= detect_done;
            if (lane_clear)
                evaluated <= 1'b0;
            else if (detect_end)
                evaluated <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && detect_on && detect_done && state != CLOSE)
            $error("detection ended in state %0d, not in CLOSE", state);
`endif

    // ---------------------------------------------------------------------------
    // Map, cell list and detection count
    // ---------------------------------------------------------------------------

    logic [LOG2ND-1:0]  done_bin;
    logic [6:0]         done_k;
    logic [7:0]         range_even, range_replay;
    logic [12:0]        base_even, base_replay;
    logic [7:0]         index_odd;
    logic               list_even, list_odd;
    logic [16:0]        detected_sum;
    logic               list_detected;
    logic [12:0]        base_detected;

    // Gather list: cube address of (r div 2, t = 0, n) and r mod 2
    logic [13:0]        gather_list [LIST_SIZE];
    logic               list_we;
    logic [7:0]         list_addr;
    logic [13:0]        list_data;

    assign done_bin     = bitrev(done_slot.pos);
    assign done_k       = 7'(signed'(done_bin));
    assign range_even   = {done_slot.pair, 1'b0};
    assign range_replay = {done_slot.pair, 1'b0} - 1'b1;
    assign base_even    = 13'(done_slot.pair) + times_stride(done_bin);
    assign base_replay  = base_even - 1'b1;

    // Index of the odd cell counts the even cell of the same position first
    assign index_odd    = detected[7:0] + 8'(above_even);
    assign list_even    = above_even && detected[15:8] == '0;
    assign list_odd     = above_odd && detected[15:8] == '0
                          && !(above_even && detected[7:0] == 8'hFF);
    assign detected_sum = detect_on ? 17'(detected) + 17'(detect_listed)
                                    : 17'(detected) + 17'(above_even) + 17'(above_odd);

    assign acc_we       = done_slot.valid;
    assign acc_write    = {check_even[19:0], done_slot.last_tx && list_odd, index_odd, check_odd};

    assign list_detected = detect_listed && detected[15:8] == '0;
    assign base_detected = 13'(detect_range[7:1]) + times_stride(detect_bin[LOG2ND-1:0]);

    assign list_we      = detect_on ? list_detected : list_even || (done_slot.replay && check_listed);
    assign list_addr    = (detect_on || list_even) ? detected[7:0] : check_index;
    assign list_data    = detect_on ? {detect_range[0], base_detected}
                        : list_even ? {1'b0, base_even} : {1'b1, base_replay};

    always_ff @(posedge clk) begin
        if (rst || lane_clear)
            detected <= '0;
        else
            detected <= detected_sum[16] ? 16'hFFFF : detected_sum[15:0];
    end

    always_ff @(posedge clk) begin
        if (rst)
            closed <= 1'b0;
        else
            closed <= done_slot.close;

        if (done_slot.valid && done_slot.last_tx) begin
            map_addr <= 13'({range_even, done_bin});
            map_data <= word_even;
        end else begin
            map_addr <= 13'({range_replay, done_bin});
            map_data <= word_replay;
        end

        cell_addr <= list_addr;
        if (detect_on)
            cell_data <= {detect_range, detect_bin, detect_sum};
        else if (list_even)
            cell_data <= {range_even, done_k, check_even};
        else
            cell_data <= {range_replay, done_k, check_sum};

        if (list_we)
            gather_list[list_addr] <= list_data;
    end

    // ---------------------------------------------------------------------------
    // Gather
    // ---------------------------------------------------------------------------

    // Cell i, transmitter t: cube address r div 2 + t N_r/2 + n N_tx N_r/2 of
    // lanes 4 (r mod 2) to 4 (r mod 2) + 3, into cell-vector word i N_tx + t
    localparam int GATHER_DEPTH = 2 + CUBE_LATENCY;

    logic [13:0]    list_read, list_entry;
    logic           fetch_valid;
    logic           fetch_last;
    logic [1:0]     fetch_tx;
    logic [9:0]     fetch_word;
    logic           gather_valid [2:GATHER_DEPTH];
    logic           gather_final [2:GATHER_DEPTH];
    logic           gather_odd   [2:GATHER_DEPTH];
    logic [9:0]     gather_dest  [2:GATHER_DEPTH];

    always_ff @(posedge clk) begin
        if (state != GATHER) begin
            gather_cell <= '0;
            gather_tx   <= '0;
            gather_word <= '0;
        end else begin
            gather_word <= gather_word + 1'b1;
            if (gather_tx == 2'(NTX - 1)) begin
                gather_tx   <= '0;
                gather_cell <= gather_cell + 1'b1;
            end else begin
                gather_tx <= gather_tx + 1'b1;
            end
        end
    end

    // The list sits in block RAM, so a register follows it
    logic       list_valid, list_final;
    logic [1:0] list_tx;
    logic [9:0] list_word;

    always_ff @(posedge clk) begin
        list_read  <= gather_list[gather_cell];
        list_tx    <= gather_tx;
        list_word  <= gather_word;
        list_entry <= list_read;
        fetch_tx   <= list_tx;
        fetch_word <= list_word;
    end

    assign gather_addr       = list_entry[12:0] + times_half(fetch_tx);
    assign gather_addr_valid = fetch_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            list_valid  <= 1'b0;
            list_final  <= 1'b0;
            fetch_valid <= 1'b0;
            fetch_last  <= 1'b0;
            for (int k = 2; k <= GATHER_DEPTH; k++) begin
                gather_valid[k] <= 1'b0;
                gather_final[k] <= 1'b0;
            end
        end else begin
            list_valid      <= gather_step;
            list_final      <= gather_step && gather_last;
            fetch_valid     <= list_valid;
            fetch_last      <= list_final;
            gather_valid[2] <= fetch_valid;
            gather_final[2] <= fetch_last;
            for (int k = 3; k <= GATHER_DEPTH; k++) begin
                gather_valid[k] <= gather_valid[k-1];
                gather_final[k] <= gather_final[k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        gather_odd[2]  <= list_entry[13];
        gather_dest[2] <= fetch_word;
        for (int k = 3; k <= GATHER_DEPTH; k++) begin
            gather_odd[k]  <= gather_odd[k-1];
            gather_dest[k] <= gather_dest[k-1];
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            gather_end <= 1'b0;
        else
            gather_end <= gather_final[GATHER_DEPTH];
        cvec_addr <= gather_dest[GATHER_DEPTH];
        cvec_data <= gather_odd[GATHER_DEPTH] ? cube_rdata[255:128] : cube_rdata[127:0];
    end

    // ---------------------------------------------------------------------------
    // Buffer strobes and pass end
    // ---------------------------------------------------------------------------

    // Every output port is a kept register, so the shell's input registers
    // take the same packed form whatever engine drives them. The strobes and
    // pass_done are cleared at the first clock edge of the proc reset, and
    // one set before the reset is still high in its first cycle. The
    // scheduler ignores pass_done in the reset, and that last write lands in
    // buffers that belong to the aborted pass, whose map is never posted.
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            map_we  <= 1'b0;
            cell_we <= 1'b0;
            cvec_we <= 1'b0;
        end else begin
            map_we  <= (done_slot.valid && done_slot.last_tx) || done_slot.replay;
            cell_we <= list_we;
            cvec_we <= gather_valid[GATHER_DEPTH];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            pass_done  <= 1'b0;
            cell_count <= '0;
            sat_count  <= '0;
        end else begin
            pass_done <= finish;
            if (finish) begin
                cell_count <= detected;
                sat_count  <= saturated;
            end
        end
    end

endmodule
