// ============================================================================
// rdp_detect.sv
// Adaptive detection: Doppler and range CFAR, peak test
// ============================================================================

module rdp_detect #(
    parameter int NR = 192,
    parameter int ND = 32
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        clear,

    // Active settings, taken at clear
    input  logic [11:0]                 control,
    input  logic [23:0]                 scale,

    // Final sums and floor results of a pair, one position a cycle
    input  logic                        capture,
    input  logic [6:0]                  capture_pair,
    input  logic [$clog2(ND)-1:0]       capture_pos,
    input  logic [20:0]                 sum_even,
    input  logic [20:0]                 sum_odd,
    input  logic                        floor_even,
    input  logic                        floor_odd,

    // Evaluated cells in list order
    output logic                        cell_listed,
    output logic [7:0]                  cell_range,
    output logic [6:0]                  cell_bin,
    output logic [20:0]                 cell_sum,
    output logic                        done
);

    localparam int LOG2ND       = $clog2(ND);
    localparam int HALF         = NR / 2;

    // Widest Doppler window half the geometry allows (G 3, T 8)
    localparam int KMAX         = ((ND - 1) / 2 < 11) ? (ND - 1) / 2 : 11;
    localparam int LINE         = 2 * KMAX + 2;
    localparam int TAP_BITS     = $clog2(LINE);

    // Pair slots of the stores. A record and its late bits are read within
    // E + 2 pair periods of the sweep that writes them, so eight slots do
    // where sixteen would need a second set of block RAMs (N_d of 64).
    localparam int RECORD_SLOTS = (ND >= 64) ? 8 : 16;
    localparam int RECORD_BITS  = $clog2(RECORD_SLOTS);
    localparam int WINDOW_SLOTS = 16;
    localparam int DELAY_SLOTS  = 8;

    function automatic logic [LOG2ND-1:0] bitrev(input logic [LOG2ND-1:0] j);
        for (int b = 0; b < LOG2ND; b++)
            bitrev[b] = j[LOG2ND-1-b];
    endfunction

    // ---------------------------------------------------------------------------
    // Settings of the pass
    // ---------------------------------------------------------------------------

    logic           doppler_on, range_on, greatest, peak_on;
    logic [1:0]     code_d, code_r, guard_r;
    logic [11:0]    scale_d, scale_r;
    logic [2:0]     half_train_r;
    logic [3:0]     span_r;                 // G + T
    logic [TAP_BITS-1:0] tap_centre, tap_lead_out, tap_lag_in, tap_lag_out;
    logic [LOG2ND-1:0] sweep_start;         // -(G_d + T_d) mod N_d
    logic [6:0]     sweep_last, centre_first;
    logic [7:0]     lead_limit;             // last row with a complete lead side

    // Pairs swept ahead of an evaluation, E
    logic [3:0]     train_d_next, train_r_next, span_d_next, span_r_next;
    logic [2:0]     reach_next, lookahead_next;

    assign train_d_next   = 4'd2 << control[5:4];
    assign train_r_next   = 4'd2 << control[9:8];
    assign span_d_next    = 4'(control[7:6]) + train_d_next;
    assign span_r_next    = 4'(control[11:10]) + train_r_next;
    assign reach_next     = control[1] ? 3'((span_r_next + 4'd1) >> 1) : 3'd0;
    assign lookahead_next = (control[3] && reach_next == 3'd0) ? 3'd1 : reach_next;

    always_ff @(posedge clk) begin
        if (clear) begin
            {guard_r, code_r} <= control[11:8];
            code_d       <= control[5:4];
            {peak_on, greatest, range_on, doppler_on} <= control[3:0];
            {scale_r, scale_d} <= scale;
            half_train_r <= 3'(train_r_next >> 1);
            span_r       <= span_r_next;
            tap_centre   <= TAP_BITS'(span_d_next);
            tap_lead_out <= TAP_BITS'(train_d_next);
            tap_lag_in   <= TAP_BITS'(span_d_next) + TAP_BITS'(control[7:6]) + 1'b1;
            tap_lag_out  <= TAP_BITS'(2 * int'(span_d_next) + 1);
            sweep_start  <= LOG2ND'(ND - int'(span_d_next));
            sweep_last   <= 7'(ND + 2 * int'(span_d_next) - 1);
            centre_first <= 7'(2 * int'(span_d_next));
            lead_limit   <= 8'(NR - 1) - 8'(span_r_next);
        end
    end

    // ---------------------------------------------------------------------------
    // Capture and range window sums
    // ---------------------------------------------------------------------------

    // W(R, n) is the sum of s over rows R - T_r + 1 to R, from W(R - 1, n)
    // and s(R - T_r, n) of the delay store; rows below 0 count as zero
    logic                   take_valid   [0:5];
    logic [6:0]             take_pair    [0:5];
    logic [LOG2ND-1:0]      take_pos     [0:5];
    logic [20:0]            take_even    [0:2];
    logic [20:0]            take_odd     [0:2];
    logic                   take_delayed [0:2];
    logic                   take_floor_even, take_floor_odd;
    logic                   take_last;

    (* ram_style = "block", no_rw_check *)
    logic [43:0]            capture_ram [2 * ND];
    (* ram_style = "block", no_rw_check *)
    logic [41:0]            delay_ram [DELAY_SLOTS * ND];
    (* ram_style = "block", no_rw_check *)
    logic [23:0]            column_ram [ND];
    (* ram_style = "block", no_rw_check *)
    logic [23:0]            window_even_ram [WINDOW_SLOTS * ND];
    (* ram_style = "block", no_rw_check *)
    logic [23:0]            window_odd_ram [WINDOW_SLOTS * ND];

    logic [41:0]            delay_out, delay_held;
    logic [23:0]            column_out, column_held, column_step;
    logic [2:0]             delay_slot;
    logic [23:0]            step_even, step_odd, step_odd_held;
    logic [23:0]            window_even, window_even_held, window_odd;

    assign delay_slot = take_pair[0][2:0] - half_train_r;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            for (int k = 0; k <= 5; k++)
                take_valid[k] <= 1'b0;
            take_last <= 1'b0;
        end else begin
            take_valid[0] <= capture;
            for (int k = 1; k <= 5; k++)
                take_valid[k] <= take_valid[k-1];
            take_last <= capture && capture_pos == LOG2ND'(ND - 1);
        end
    end

    always_ff @(posedge clk) begin
        take_pair[0]    <= capture_pair;
        take_pos[0]     <= capture_pos;
        take_even[0]    <= sum_even;
        take_odd[0]     <= sum_odd;
        take_floor_even <= floor_even;
        take_floor_odd  <= floor_odd;
        for (int k = 1; k <= 5; k++) begin
            take_pair[k] <= take_pair[k-1];
            take_pos[k]  <= take_pos[k-1];
        end
        for (int k = 1; k <= 2; k++)
            take_even[k] <= take_even[k-1];
        for (int k = 1; k <= 2; k++)
            take_odd[k] <= take_odd[k-1];
        take_delayed[0] <= capture_pair >= 7'(half_train_r);
        for (int k = 1; k <= 2; k++)
            take_delayed[k] <= take_delayed[k-1];
    end

    always_ff @(posedge clk) begin
        if (take_valid[0]) begin
            capture_ram[{take_pair[0][0], bitrev(take_pos[0])}]
                <= {take_floor_even, take_even[0], take_floor_odd, take_odd[0]};
            delay_ram[{take_pair[0][2:0], take_pos[0]}] <= {take_even[0], take_odd[0]};
        end
        delay_out   <= delay_ram[{delay_slot, take_pos[0]}];
        column_out  <= column_ram[take_pos[0]];
        delay_held  <= delay_out;
        column_held <= column_out;
    end

    // Differences mod 2^24; every W is below 2^24, so the sums are exact
    always_ff @(posedge clk) begin
        step_even        <= 24'(take_even[2]) - (take_delayed[2] ? 24'(delay_held[41:21]) : 24'd0);
        step_odd         <= 24'(take_odd[2]) - (take_delayed[2] ? 24'(delay_held[20:0]) : 24'd0);
        column_step      <= column_held;
        window_even      <= (take_pair[3] == '0 ? 24'd0 : column_step) + step_even;
        step_odd_held    <= step_odd;
        window_odd       <= window_even + step_odd_held;
        window_even_held <= window_even;
    end

    // The column state of position j is read again N_tx N_d cycles later
    always_ff @(posedge clk) begin
        if (take_valid[5]) begin
            window_even_ram[{take_pair[5][3:0], take_pos[5]}] <= window_even_held;
            window_odd_ram[{take_pair[5][3:0], take_pos[5]}]  <= window_odd;
            column_ram[take_pos[5]] <= window_odd;
        end
    end

    // ---------------------------------------------------------------------------
    // Sweep
    // ---------------------------------------------------------------------------

    // Both rows of a captured pair are read in natural Doppler order from
    // n = -K to N_d - 1 + K, K = G_d + T_d, through a delay line whose
    // centre lags the newest value by K
    logic                   sweep_active;
    logic [6:0]             sweep_index;
    logic [LOG2ND-1:0]      sweep_n;
    logic [6:0]             sweep_pair;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            sweep_active <= 1'b0;
        end else if (take_last) begin
            sweep_active <= 1'b1;
        end else if (sweep_active && sweep_index == sweep_last) begin
            sweep_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take_last) begin
            sweep_index <= '0;
            sweep_n     <= sweep_start;
            sweep_pair  <= take_pair[0];
        end else begin
            sweep_index <= sweep_index + 1'b1;
            sweep_n     <= sweep_n + 1'b1;
        end
    end

    // Read, block RAM output, held output, line
    logic [43:0]            sweep_out, sweep_held;
    logic                   line_valid [1:3];
    logic [6:0]             line_index [1:4];
    logic [6:0]             line_pair  [1:8];

    always_ff @(posedge clk) begin
        sweep_out  <= capture_ram[{sweep_pair[0], sweep_n}];
        sweep_held <= sweep_out;
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            for (int k = 1; k <= 3; k++)
                line_valid[k] <= 1'b0;
        end else begin
            line_valid[1] <= sweep_active;
            for (int k = 2; k <= 3; k++)
                line_valid[k] <= line_valid[k-1];
        end
        line_index[1] <= sweep_index;
        line_pair[1]  <= sweep_pair;
        for (int k = 2; k <= 4; k++)
            line_index[k] <= line_index[k-1];
        for (int k = 2; k <= 8; k++)
            line_pair[k] <= line_pair[k-1];
    end

    // Stage 3: line, e[u] = x(i - u), cleared behind the first value. It
    // shifts in every cycle, so the value after the last centre still
    // reaches the centre tap one cycle later.
    logic [21:0]            line [2][LINE];
    logic                   line_first;

    assign line_first = line_valid[2] && line_index[2] == '0;

    always_ff @(posedge clk) begin
        for (int row = 0; row < 2; row++) begin
            line[row][0] <= sweep_held[22*(1-row) +: 22];
            for (int u = 1; u < LINE; u++)
                line[row][u] <= line_first ? 22'd0 : line[row][u-1];
        end
    end

    // Stage 4: taps. With x(c) at the centre, the steps of the lead side
    // are x(c + K) - x(c + G) and those of the lag side x(c - G - 1) -
    // x(c - K - 1).
    logic [20:0]            lead_in [2], lead_out [2], lag_in [2], lag_out [2];
    logic [21:0]            centre4 [2];
    logic                   centre_valid [4:8];
    logic                   first4;
    logic [LOG2ND-1:0]      centre_n [4:8];

    always_ff @(posedge clk) begin
        for (int row = 0; row < 2; row++) begin
            lead_in[row]  <= line[row][0][20:0];
            lead_out[row] <= line[row][tap_lead_out][20:0];
            lag_in[row]   <= line[row][tap_lag_in][20:0];
            lag_out[row]  <= line[row][tap_lag_out][20:0];
            centre4[row]  <= line[row][tap_centre];
        end
        first4      <= line_index[3] == '0;
        centre_n[4] <= LOG2ND'(line_index[3] - centre_first);
        for (int k = 5; k <= 8; k++)
            centre_n[k] <= centre_n[k-1];
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            for (int k = 4; k <= 8; k++)
                centre_valid[k] <= 1'b0;
        end else begin
            centre_valid[4] <= line_valid[3] && line_index[3] >= centre_first;
            for (int k = 5; k <= 8; k++)
                centre_valid[k] <= centre_valid[k-1];
        end
    end

    // Stage 5: window steps
    logic [24:0]            step_lead [2], step_lag [2];
    logic [21:0]            centre5 [2];
    logic                   first5;

    always_ff @(posedge clk) begin
        for (int row = 0; row < 2; row++) begin
            step_lead[row] <= 25'(lead_in[row]) - 25'(lead_out[row]);
            step_lag[row]  <= 25'(lag_in[row]) - 25'(lag_out[row]);
            centre5[row]   <= centre4[row];
        end
        first5 <= first4;
    end

    // Stage 6: running sums; the own-row bits and the outer maximum of the
    // centre, with n - 1 the previous centre and n + 1 the next
    logic [24:0]            sum_lead [2], sum_lag [2];
    logic [21:0]            centre6 [2];
    logic [20:0]            outer6 [2];
    logic                   own6 [2];

    always_ff @(posedge clk) begin
        for (int row = 0; row < 2; row++) begin
            sum_lead[row] <= (first5 ? 25'd0 : sum_lead[row]) + step_lead[row];
            sum_lag[row]  <= (first5 ? 25'd0 : sum_lag[row]) + step_lag[row];
            own6[row]     <= centre5[row][20:0] > centre6[row][20:0]
                             && centre5[row][20:0] >= centre4[row][20:0];
            outer6[row]   <= (centre6[row][20:0] > centre4[row][20:0]) ? centre6[row][20:0]
                                                                       : centre4[row][20:0];
            centre6[row]  <= centre5[row];
        end
    end

    // Stage 7: Doppler sums; the previous pair's odd row arrives
    (* ram_style = "block", no_rw_check *)
    logic [41:0]            previous_ram [ND];
    logic [41:0]            previous_out, previous_near, previous_held;
    logic [24:0]            doppler7 [2];
    logic [20:0]            centre7 [2], max7 [2];
    logic                   own7 [2], floor7 [2];

    always_ff @(posedge clk) begin
        // Read a stage early so that the RAM output's only load is a
        // register beside it; the write of the same bin is still four
        // cycles later, and the next pair's read at least N_d - 4 after it
        previous_out  <= previous_ram[centre_n[4]];
        previous_near <= previous_out;
        previous_held <= previous_near;
        for (int row = 0; row < 2; row++) begin
            doppler7[row] <= sum_lead[row] + sum_lag[row];
            centre7[row]  <= centre6[row][20:0];
            max7[row]     <= (outer6[row] > centre6[row][20:0]) ? outer6[row] : centre6[row][20:0];
            own7[row]     <= own6[row];
            floor7[row]   <= centre6[row][21];
        end
    end

    // Stage 8: checks across rows
    logic [24:0]            doppler8 [2];
    logic [20:0]            centre8 [2], max8 [2];
    logic                   own8 [2], floor8 [2];
    logic                   even_below, odd_above, even_above_previous, previous_below;

    always_ff @(posedge clk) begin
        for (int row = 0; row < 2; row++) begin
            doppler8[row] <= doppler7[row];
            centre8[row]  <= centre7[row];
            max8[row]     <= max7[row];
            own8[row]     <= own7[row];
            floor8[row]   <= floor7[row];
        end
        even_below          <= centre7[0] >= max7[1];
        odd_above           <= centre7[1] > max7[0];
        even_above_previous <= centre7[0] > previous_held[20:0];
        previous_below      <= previous_held[41:21] >= max7[0];
    end

    // Stage 9: record, late bit of the previous odd row, row memory
    (* ram_style = "block", no_rw_check *)
    logic [95:0]            record_ram [RECORD_SLOTS * ND];
    (* ram_style = "block", no_rw_check *)
    logic                   late_ram [RECORD_SLOTS * ND];
    logic                   peak_even, peak_odd;
    logic [7:0]             swept;          // pairs whose sweep has ended
    logic [RECORD_BITS-1:0] late_slot;

    assign peak_even = own8[0] && even_below && (line_pair[8] == '0 || even_above_previous);
    assign peak_odd  = own8[1] && odd_above;
    assign late_slot = line_pair[8][RECORD_BITS-1:0] - 1'b1;

    always_ff @(posedge clk) begin
        if (centre_valid[8]) begin
            record_ram[{line_pair[8][RECORD_BITS-1:0], centre_n[8]}]
                <= {floor8[0], centre8[0], doppler8[0], peak_even,
                    floor8[1], centre8[1], doppler8[1], peak_odd};
            previous_ram[centre_n[8]] <= {centre8[1], max8[1]};
            if (line_pair[8] != '0)
                late_ram[{late_slot, centre_n[8]}] <= previous_below;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear)
            swept <= '0;
        else if (centre_valid[8] && centre_n[8] == LOG2ND'(ND - 1))
            swept <= swept + 1'b1;
    end

    // ---------------------------------------------------------------------------
    // Evaluation
    // ---------------------------------------------------------------------------

    // Pair p is evaluated once the sweep of pair min(p + E, N_r/2 - 1) has
    // ended, one cell a cycle in list order, and the next pair follows
    // without a gap when it is ready
    logic                   eval_busy;
    logic [6:0]             eval_pair;
    logic [LOG2ND-1:0]      eval_j;
    logic                   eval_odd;
    logic                   eval_last;
    logic [7:0]             need_now, need_next;
    logic                   ready_now, ready_next;

    assign eval_last  = eval_busy && eval_odd && eval_j == LOG2ND'(ND - 1);
    assign ready_now  = swept == 8'(HALF) || swept >= need_now;
    assign ready_next = eval_pair != 7'(HALF - 1) && (swept == 8'(HALF) || swept >= need_next);

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            eval_busy <= 1'b0;
            eval_pair <= '0;
            eval_j    <= '0;
            eval_odd  <= 1'b0;
            need_now  <= 8'(lookahead_next) + 8'd1;
            need_next <= 8'(lookahead_next) + 8'd2;
        end else if (eval_busy) begin
            eval_odd <= !eval_odd;
            if (eval_odd)
                eval_j <= eval_j + 1'b1;
            if (eval_last) begin
                eval_pair <= eval_pair + 1'b1;
                need_now  <= need_next;
                need_next <= need_next + 1'b1;
                eval_busy <= ready_next;
            end
        end else if (eval_pair != 7'(HALF) && ready_now) begin
            eval_busy <= 1'b1;
        end
    end

    // Stage 1: addresses. The two sides of a row have opposite parity, so
    // one comes from each bank.
    logic [7:0]             row0;
    logic [4:0]             lag_row0;               // low bits, slot and parity
    // The lead row's parity is the opposite of the lag row's, so its low bit
    // is never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]             lead_row0;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]             bank_even_slot, bank_odd_slot;

    assign row0           = {eval_pair, eval_odd};
    assign lag_row0       = row0[4:0] - 5'(guard_r) - 5'd1;
    assign lead_row0      = row0[4:0] + 5'(span_r);
    assign bank_even_slot = lag_row0[0] ? lead_row0[4:1] : lag_row0[4:1];
    assign bank_odd_slot  = lag_row0[0] ? lag_row0[4:1] : lead_row0[4:1];

    logic                   issued       [1:10];
    logic                   issued_last  [1:10];
    logic [7:0]             issued_row   [1:10];
    logic [LOG2ND-1:0]      issued_n     [1:10];
    logic                   issued_final [1:4];     // odd row of the last pair
    logic                   lag_ok   [1:4];
    logic                   lead_ok  [1:4];
    logic                   lag_even [1:4];
    logic [RECORD_BITS+LOG2ND-1:0] record_addr;
    logic [3+LOG2ND:0]      bank_even_addr, bank_odd_addr;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            for (int k = 1; k <= 10; k++) begin
                issued[k] <= 1'b0;
                issued_last[k]  <= 1'b0;
            end
        end else begin
            issued[1] <= eval_busy;
            issued_last[1]  <= eval_last && eval_pair == 7'(HALF - 1);
            for (int k = 2; k <= 10; k++) begin
                issued[k] <= issued[k-1];
                issued_last[k]  <= issued_last[k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        record_addr    <= {eval_pair[RECORD_BITS-1:0], bitrev(eval_j)};
        bank_even_addr <= {bank_even_slot, eval_j};
        bank_odd_addr  <= {bank_odd_slot, eval_j};
        issued_row[1]      <= row0;
        issued_n[1]        <= bitrev(eval_j);
        issued_final[1]    <= eval_odd && eval_pair == 7'(HALF - 1);
        lag_ok[1]      <= row0 >= 8'(span_r);
        lead_ok[1]     <= row0 <= lead_limit;
        lag_even[1]    <= !lag_row0[0];
        for (int k = 2; k <= 10; k++) begin
            issued_row[k] <= issued_row[k-1];
            issued_n[k]   <= issued_n[k-1];
        end
        for (int k = 2; k <= 4; k++) begin
            issued_final[k] <= issued_final[k-1];
            lag_ok[k]   <= lag_ok[k-1];
            lead_ok[k]  <= lead_ok[k-1];
            lag_even[k] <= lag_even[k-1];
        end
    end

    // Stages 2 and 3: block RAM outputs and their registers
    logic [95:0]            record_out, record_held;
    logic                   late_out, late_held;
    logic [23:0]            bank_even_out, bank_even_held, bank_odd_out, bank_odd_held;

    always_ff @(posedge clk) begin
        record_out     <= record_ram[record_addr];
        late_out       <= late_ram[record_addr];
        bank_even_out  <= window_even_ram[bank_even_addr];
        bank_odd_out   <= window_odd_ram[bank_odd_addr];
        record_held    <= record_out;
        late_held      <= late_out;
        bank_even_held <= bank_even_out;
        bank_odd_held  <= bank_odd_out;
    end

    // Stage 4: the cell's own fields and its two sides
    logic [23:0]            lag4, lead4;
    logic [20:0]            sum4;
    logic [24:0]            doppler4;
    logic                   floor_cell4, peak4, both4, lag_only4;
    logic [47:0]            fields3;

    assign fields3 = issued_row[3][0] ? record_held[47:0] : record_held[95:48];

    always_ff @(posedge clk) begin
        lag4        <= lag_even[3] ? bank_even_held : bank_odd_held;
        lead4       <= lag_even[3] ? bank_odd_held : bank_even_held;
        floor_cell4 <= fields3[47];
        sum4        <= fields3[46:26];
        doppler4    <= fields3[25:1];
        peak4       <= fields3[0] && (!issued_row[3][0] || issued_final[3] || late_held);
        both4       <= lag_ok[3] && lead_ok[3];
        lag_only4   <= lag_ok[3] && !lead_ok[3];
    end

    // Stage 5: sum and larger side
    logic [24:0]            pair_sum5;
    logic [23:0]            lag5, lead5;
    logic                   lag_larger5, both5, lag_only5, floor_cell5, peak5;
    logic [20:0]            sum5;
    logic [24:0]            doppler5;

    always_ff @(posedge clk) begin
        pair_sum5   <= 25'(lag4) + 25'(lead4);
        lag_larger5 <= lag4 >= lead4;
        lag5        <= lag4;
        lead5       <= lead4;
        both5       <= both4;
        lag_only5   <= lag_only4;
        floor_cell5 <= floor_cell4;
        peak5       <= peak4;
        sum5        <= sum4;
        doppler5    <= doppler4;
    end

    // Stage 6: range operand and both left sides
    logic [24:0]            range6;
    logic [24:0]            doppler6;
    logic [20:0]            sum6;
    logic [28:0]            left_doppler6, left_range6;
    logic                   floor_cell6, peak6;

    always_ff @(posedge clk) begin
        if (both5 && !greatest)
            range6 <= pair_sum5;
        else if (both5)
            range6 <= 25'(lag_larger5 ? lag5 : lead5);
        else
            range6 <= 25'(lag_only5 ? lag5 : lead5);
        left_doppler6 <= 29'(sum5) << (4'(code_d) + 4'd6);
        left_range6   <= 29'(sum5) << (4'(code_r) + ((both5 && !greatest) ? 4'd6 : 4'd5));
        sum6          <= sum5;
        doppler6      <= doppler5;
        floor_cell6   <= floor_cell5;
        peak6         <= peak5;
    end

    // Stages 7 to 10: right sides a D and a X, each product in two
    // MULT18X18D (17 low bits of the sum in one, 8 high bits in the other),
    // and the comparisons. Test 0 is the Doppler test, test 1 the range test.
    logic [11:0]            test_scale [2];
    logic [24:0]            test_sum [2];
    logic [28:0]            test_left [2];
    logic                   test_pass10 [2];

    assign test_scale = '{scale_d, scale_r};
    assign test_sum   = '{doppler6, range6};
    assign test_left  = '{left_doppler6, left_range6};

    for (genvar q = 0; q < 2; q++) begin : g_test
        logic signed [30:0] low;
        logic signed [21:0] high;
        logic [28:0]        left [7:9];
        logic [36:0]        right9;

        rdp_mult #(.A_WIDTH(13), .B_WIDTH(18)) u_low (
            .clk (clk), .ce (1'b1),
            .a   ({1'b0, test_scale[q]}),
            .b   ({1'b0, test_sum[q][16:0]}),
            .p   (low)
        );

        rdp_mult #(.A_WIDTH(13), .B_WIDTH(9)) u_high (
            .clk (clk), .ce (1'b1),
            .a   ({1'b0, test_scale[q]}),
            .b   ({1'b0, test_sum[q][24:17]}),
            .p   (high)
        );

        always_ff @(posedge clk) begin
            left[7] <= test_left[q];
            left[8] <= left[7];
            left[9] <= left[8];
            right9  <= 37'(unsigned'(low)) + (37'(unsigned'(high)) << 17);
            test_pass10[q] <= 37'(left[9]) > right9;
        end
    end

    logic                   floor_cell [7:10], peak [7:10];
    logic [20:0]            sum_cell [7:10];

    always_ff @(posedge clk) begin
        floor_cell[7] <= floor_cell6;
        peak[7]       <= peak6;
        sum_cell[7]   <= sum6;
        for (int k = 8; k <= 10; k++) begin
            floor_cell[k] <= floor_cell[k-1];
            peak[k]       <= peak[k-1];
            sum_cell[k]   <= sum_cell[k-1];
        end
    end

`ifndef SYNTHESIS
    // ---------------------------------------------------------------------------
    // Schedule checks
    // ---------------------------------------------------------------------------

    logic [7:0]             captured;       // pairs whose window sums are written
    logic [LOG2ND-1:0]      next_pos;
    logic [6:0]             next_pair;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            captured  <= '0;
            next_pos  <= '0;
            next_pair <= '0;
        end else begin
            if (take_valid[5] && take_pos[5] == LOG2ND'(ND - 1))
                captured <= captured + 1'b1;
            if (capture) begin
                next_pos <= capture_pos + 1'b1;
                if (capture_pos == LOG2ND'(ND - 1))
                    next_pair <= capture_pair + 1'b1;
                if (capture_pos != next_pos || capture_pair != next_pair)
                    $error("capture of pair %0d position %0d, expected pair %0d position %0d",
                           capture_pair, capture_pos, next_pair, next_pos);
            end
            if (take_last && sweep_active)
                $error("sweep of pair %0d starts before the sweep of pair %0d ends",
                       take_pair[0], sweep_pair);
            if (eval_busy) begin
                if (swept <= 8'(eval_pair))
                    $error("pair %0d evaluated before its sweep ended", eval_pair);
                if (peak_on && eval_odd && eval_pair != 7'(HALF - 1) && swept <= 8'(eval_pair) + 8'd1)
                    $error("pair %0d evaluated before its late bits were written", eval_pair);
                if (range_on && row0 <= lead_limit && captured <= (row0 + 8'(span_r)) >> 1)
                    $error("row %0d evaluated before its lead row %0d was captured",
                           row0, row0 + 8'(span_r));
            end
            if (centre_valid[8] && 8'(line_pair[8]) >= 8'(eval_pair) + 8'(RECORD_SLOTS))
                $error("record of pair %0d written over pair %0d before its evaluation",
                       line_pair[8], eval_pair);
            if (take_valid[5] && 8'(take_pair[5]) + 8'd2 >= 8'(eval_pair) + 8'(WINDOW_SLOTS))
                $error("window sums of pair %0d written over a pair still needed by pair %0d",
                       take_pair[5], eval_pair);
        end
    end
`endif

    // Stage 11: listed cell
    always_ff @(posedge clk) begin
        if (rst || clear) begin
            cell_listed <= 1'b0;
            done        <= 1'b0;
        end else begin
            cell_listed <= issued[10] && floor_cell[10]
                           && (!doppler_on || test_pass10[0])
                           && (!range_on || test_pass10[1])
                           && (!peak_on || peak[10]);
            done        <= issued[10] && issued_last[10];
        end
        cell_range <= issued_row[10];
        cell_bin   <= 7'(signed'(issued_n[10]));
        cell_sum   <= sum_cell[10];
    end

endmodule
