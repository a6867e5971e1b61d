// ============================================================================
// rdp_frame_sched.sv
// Frame scheduler, drop flags and output descriptors
// ============================================================================

module rdp_frame_sched (
    input  logic         clk,
    input  logic         rst,
    input  logic         cfg_rst,

    input  logic [7:0]   geom_nc,

    // FIFO read side
    input  logic         link_run,
    output logic         entry_read,
    input  logic         entry_valid,
    input  logic [143:0] entry,

    // link restart
    input  logic         restart_begin,

    // engine
    output logic         fill_start,
    output logic         pass_start,
    input  logic         pass_done,
    input  logic [15:0]  cell_count,
    input  logic [15:0]  sat_count,

    // cube writer
    output logic         writer_start,
    output logic         port_fill,
    output logic         port_read,
    output logic         port_engine,
    output logic         sample_we,
    output logic [127:0] sample_data,

    // descriptors
    output logic         desc_valid,
    input  logic         desc_ready,
    output logic [63:0]  desc_data,
    input  logic         out_busy,

    // registers and events
    output logic [31:0]  sched_status,
    output logic [31:0]  frames_passed,
    output logic [31:0]  frames_dropped,
    output logic [31:0]  last_drop,
    output logic [31:0]  pass_cycles,
    output logic [31:0]  sat_count_last,
    output logic [31:0]  cell_count_last,
    output logic [31:0]  status_lost,
    output logic [31:0]  link_gap,
    output logic [31:0]  number_restarts,
    output logic         frame_output_toggle,
    output logic         frame_dropped_toggle
);

    localparam logic [1:0] ENTRY_HEADER = 2'd1;
    localparam logic [1:0] ENTRY_SAMPLE = 2'd2;
    localparam logic [1:0] ENTRY_END    = 2'd3;

    localparam logic [3:0] DESC_OUTPUT = 4'd1;
    localparam logic [3:0] DESC_STATUS = 4'd3;
    localparam logic [3:0] DESC_GAP    = 4'd4;

    localparam logic [3:0] DROP_CHIRP_ORDER   = 4'd4;
    localparam logic [3:0] DROP_CHIRP_MISSING = 4'd5;
    localparam logic [3:0] DROP_LINK_LOST     = 4'd6;
    localparam logic [3:0] DROP_START_MISSED  = 4'd7;
    localparam logic [3:0] DROP_OVERRUN       = 4'd8;
    localparam logic [3:0] DROP_OUTPUT_BUSY   = 4'd9;
    localparam logic [3:0] DROP_PROC_RESET    = 4'd10;
    localparam logic [3:0] DROP_FRAME_NUMBER  = 4'd11;
    localparam logic [3:0] DROP_RENUMBERED    = 4'd12;

    typedef enum logic [1:0] {
        HUNT = 2'd0,
        FILL = 2'd1,
        DROP = 2'd2,
        PASS = 2'd3
    } sched_state_t;

    typedef enum logic [1:0] {
        OP_ENTRY,
        OP_RESET,
        OP_RESTART,
        OP_PASS_DONE
    } op_kind_t;

    // 12-bit serial number arithmetic, the equality beside the subtraction
    function automatic logic is_newer(input logic [11:0] frame, input logic [11:0] reference);
        return frame != reference && 12'(frame - reference) < 12'd2048;
    endfunction

    // ---------------------------------------------------------------------------
    // Engine inputs
    // ---------------------------------------------------------------------------

    // Every engine output is taken into a plain register and used from there
    logic         pass_done_q;
    logic [15:0]  cell_count_q, sat_count_q;
    logic [7:0]   geom_nc_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            pass_done_q <= 1'b0;
        else
            pass_done_q <= pass_done;
    end

    always_ff @(posedge clk) begin
        cell_count_q <= cell_count;
        sat_count_q  <= sat_count;
        geom_nc_q    <= geom_nc;
    end

    // ---------------------------------------------------------------------------
    // Scheduler state
    // ---------------------------------------------------------------------------

    sched_state_t state;
    logic [7:0]   expected;
    logic [11:0]  fill_frame;
    logic         fill_known;
    logic [11:0]  last_frame;
    logic         last_valid;
    logic         pending;
    logic [3:0]   pending_reason;
    logic         gap_open;
    logic         gap_held;
    logic [11:0]  gap_held_after;
    logic         overrun_known;
    logic [11:0]  overrun_frame;
    logic         candidate_valid;
    logic [11:0]  candidate;
    logic [1:0]   queue_count;
    logic         output_on_way, output_free;

    // ---------------------------------------------------------------------------
    // Entry stream
    // ---------------------------------------------------------------------------

    // FIFO entries are written straight into a four-entry ring, and the
    // head is read from it by pointer. The ring registers take their enables
    // from registers only, so the load decision drives just the read pointer
    // and never the 576 ring registers.
    logic [3:0][143:0] ring;
    logic [1:0]        ring_write, ring_read;
    logic [2:0]        ring_count;
    logic [143:0]      head;
    logic              head_valid, head_op;
    logic [2:0]        pending_entries;

    assign head       = ring[ring_read];
    assign head_valid = ring_count != 3'd0;
    assign head_op    = head[143:142] != ENTRY_SAMPLE;

    assign pending_entries = ring_count + 3'(entry_valid);
    assign entry_read      = link_run && pending_entries <= 3'd2;

    // entry bits 139..128 are spare, 15..12 are the header's transmitter and
    // receiver indices, already checked by the receiver
    logic unused_entry;
    assign unused_entry = ^{head[139:128], head[15:12]};

    // ---------------------------------------------------------------------------
    // Operation pipeline
    // ---------------------------------------------------------------------------

    // Header and end entries and the events are operations. Each passes
    // three stages (compare, decide, apply) and enters only when the first
    // two hold no other operation, so it sees the state left by the one
    // before. Samples change no state and follow one per cycle in step with
    // the operations, so the apply stage sees every entry in FIFO order.
    logic         reset_event, restart_event, done_event;
    logic [15:0]  done_cells, done_sats;
    logic         events, op_free, take_event, take_entry, load;
    op_kind_t     load_kind;

    logic         op_1, op_2;
    op_kind_t     kind_1;
    logic [1:0]   entry_kind_1, entry_status_1;
    logic [7:0]   chirp_1;
    logic [11:0]  frame_1;
    logic         sample_1, sample_2, sample_3;
    logic [127:0] sample_data_1, sample_data_2;

    assign events     = reset_event || restart_event || done_event;
    assign op_free    = !op_1 && !op_2;
    assign take_event = events && op_free;
    assign take_entry = head_valid && !take_event && (!head_op || op_free);
    assign load       = take_event || (take_entry && head_op);

    always_comb begin
        if (!take_event)        load_kind = OP_ENTRY;
        else if (reset_event)   load_kind = OP_RESET;
        else if (restart_event) load_kind = OP_RESTART;
        else                    load_kind = OP_PASS_DONE;
    end

    // ring pointers, cleared with the entries in flight at a restart
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ring_write <= '0;
            ring_read  <= '0;
            ring_count <= '0;
        end else if (restart_begin) begin
            ring_write <= '0;
            ring_read  <= '0;
            ring_count <= '0;
        end else begin
            ring_write <= ring_write + 2'(entry_valid);
            ring_read  <= ring_read + 2'(take_entry);
            ring_count <= ring_count + 3'(entry_valid) - 3'(take_entry);
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++)
            if (entry_valid && ring_write == 2'(slot))
                ring[slot] <= entry;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reset_event    <= 1'b1;
            restart_event  <= 1'b0;
            done_event     <= 1'b0;
            done_cells     <= '0;
            done_sats      <= '0;
            op_1           <= 1'b0;
            kind_1         <= OP_ENTRY;
            entry_kind_1   <= '0;
            entry_status_1 <= '0;
            chirp_1        <= '0;
            frame_1        <= '0;
            sample_1       <= 1'b0;
            sample_2       <= 1'b0;
            sample_3       <= 1'b0;
        end else begin
            if (take_event && load_kind == OP_RESET)
                reset_event <= 1'b0;

            if (restart_begin)
                restart_event <= 1'b1;
            else if (take_event && load_kind == OP_RESTART)
                restart_event <= 1'b0;

            if (pass_done_q && port_read && !done_event) begin
                done_event <= 1'b1;
                done_cells <= cell_count_q;
                done_sats  <= sat_count_q;
            end else if (take_event && load_kind == OP_PASS_DONE) begin
                done_event <= 1'b0;
            end

            op_1 <= load;
            if (load) begin
                kind_1         <= load_kind;
                entry_kind_1   <= head[143:142];
                entry_status_1 <= head[141:140];
                chirp_1        <= head[23:16];
                frame_1        <= head[11:0];
            end

            sample_1 <= take_entry && !head_op;
            sample_2 <= sample_1;
            sample_3 <= sample_2;
        end
    end

    // Sample words for the cube writer, kept apart from the fields above so
    // the two are not merged and each flop sits by its own logic.
    (* keep *)
    always_ff @(posedge clk) begin
        sample_data_1 <= head[127:0];
        sample_data_2 <= sample_data_1;
        sample_data   <= sample_data_2;
    end

    // A sample is written in the cycle an operation loaded with it would be
    // applied, so it sees the cube port as every earlier entry left it.
    assign sample_we = sample_3 && port_fill;

    // ---------------------------------------------------------------------------
    // Stage 1: comparisons
    // ---------------------------------------------------------------------------

    logic [1:0]   entry_status_2;
    logic [11:0]  frame_2, resolved_2;
    logic         chirp_zero_2, chirp_last_2;
    logic         newer_frame_2, newer_resolved_2, newer_than_fill_2;
    logic         op_reset_2, op_restart_2, op_done_2, header_zero_2, end_good_2, end_bad_2;
    logic         in_order_2, frame_other_2, renumber_2;

    // A pending flag resolves to frame - 1 on chirp 0, and that is newer than
    // the last frame when frame - last is 2 to 2048.
    logic [11:0]  resolved_1, distance_1;
    logic         newer_1, newer_resolved_1;

    assign resolved_1       = (chirp_1 == 8'd0) ? frame_1 - 12'd1 : frame_1;
    assign distance_1       = frame_1 - last_frame;
    assign newer_1          = frame_1 != last_frame && !distance_1[11];
    assign newer_resolved_1 = (chirp_1 != 8'd0) ? newer_1
                            : (distance_1 > 12'd1 && !distance_1[11]) || distance_1 == 12'h800;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            op_2              <= 1'b0;
            entry_status_2    <= '0;
            frame_2           <= '0;
            resolved_2        <= '0;
            chirp_zero_2      <= 1'b0;
            chirp_last_2      <= 1'b0;
            newer_frame_2     <= 1'b0;
            newer_resolved_2  <= 1'b0;
            newer_than_fill_2 <= 1'b0;
            op_reset_2        <= 1'b0;
            op_restart_2      <= 1'b0;
            op_done_2         <= 1'b0;
            header_zero_2     <= 1'b0;
            end_good_2        <= 1'b0;
            end_bad_2         <= 1'b0;
            in_order_2        <= 1'b0;
            frame_other_2     <= 1'b0;
            renumber_2        <= 1'b0;
        end else begin
            op_2              <= op_1;
            entry_status_2    <= entry_status_1;
            frame_2           <= frame_1;
            resolved_2        <= resolved_1;
            chirp_zero_2      <= chirp_1 == 8'd0;
            chirp_last_2      <= chirp_1 == geom_nc_q - 8'd1;
            newer_frame_2     <= !last_valid || newer_1;
            newer_resolved_2  <= !last_valid || newer_resolved_1;
            newer_than_fill_2 <= is_newer(frame_1, fill_frame);

            // operation classes, decoded here to keep the rules shallow
            op_reset_2    <= op_1 && kind_1 == OP_RESET;
            op_restart_2  <= op_1 && kind_1 == OP_RESTART;
            op_done_2     <= op_1 && kind_1 == OP_PASS_DONE;
            header_zero_2 <= op_1 && kind_1 == OP_ENTRY && entry_kind_1 == ENTRY_HEADER && chirp_1 == 8'd0;
            end_good_2    <= op_1 && kind_1 == OP_ENTRY && entry_kind_1 == ENTRY_END && entry_status_1 == 2'd0;
            end_bad_2     <= op_1 && kind_1 == OP_ENTRY && entry_kind_1 == ENTRY_END && entry_status_1 != 2'd0;
            in_order_2    <= chirp_1 == expected && (!fill_known || frame_1 == fill_frame);
            frame_other_2 <= fill_known && frame_1 != fill_frame;
            renumber_2    <= candidate_valid && frame_1 == candidate + 12'd1;
        end
    end

    // ---------------------------------------------------------------------------
    // Stage 2: scheduling rules
    // ---------------------------------------------------------------------------

    // frame number sources of the apply stage
    typedef enum logic [2:0] {
        SRC_KEEP,
        SRC_FILL,
        SRC_RESOLVED,
        SRC_ENTRY,
        SRC_OVERRUN,
        SRC_CANDIDATE
    } frame_src_t;

    // decisions, registered for the apply stage
    logic         act, act_next;
    sched_state_t act_state, act_state_next;
    logic         act_fill_start, act_fill_start_next;
    logic         act_pass_start, act_pass_start_next;
    logic         act_expected_clear, act_expected_clear_next;
    logic         act_expected_step, act_expected_step_next;
    logic         act_fill_take, act_fill_take_next;
    logic         act_fill_clear, act_fill_clear_next;
    frame_src_t   act_last, act_last_next;
    logic         act_pending_set, act_pending_set_next;
    logic [3:0]   act_pending_reason, act_pending_reason_next;
    logic         act_pending_clear, act_pending_clear_next;
    logic         act_gap_open, act_gap_open_next;
    logic         act_gap_close, act_gap_close_next;
    logic         act_gap_hold, act_gap_hold_next;
    logic         act_gap_release, act_gap_release_next;
    logic         act_overrun_take, act_overrun_take_next;
    logic         act_overrun_clear, act_overrun_clear_next;
    logic         act_post_output, act_post_output_next;
    logic         act_post_pending, act_post_pending_next;
    logic         act_post_gap, act_post_gap_next;
    logic         act_post_flag, act_post_flag_next;
    logic         act_post_second, act_post_second_next;
    logic         act_post_restart, act_post_restart_next;
    logic         act_candidate_take, act_candidate_take_next;
    logic         act_candidate_clear, act_candidate_clear_next;
    frame_src_t   act_flag_frame, act_flag_frame_next;
    logic [3:0]   act_flag_reason, act_flag_reason_next;
    logic [11:0]  frame_3, resolved_3;

    always_comb begin
        logic resolved_posted;
        logic restarted;

        act_next                 = op_2;
        act_state_next           = state;
        act_fill_start_next      = 1'b0;
        act_pass_start_next      = 1'b0;
        act_expected_clear_next  = 1'b0;
        act_expected_step_next   = 1'b0;
        act_fill_take_next       = 1'b0;
        act_fill_clear_next      = 1'b0;
        act_last_next            = SRC_KEEP;
        act_pending_set_next     = 1'b0;
        act_pending_reason_next  = pending_reason;
        act_pending_clear_next   = 1'b0;
        act_gap_open_next        = 1'b0;
        act_gap_close_next       = 1'b0;
        act_gap_hold_next        = 1'b0;
        act_gap_release_next     = 1'b0;
        act_overrun_take_next    = 1'b0;
        act_overrun_clear_next   = 1'b0;
        act_post_output_next     = 1'b0;
        act_post_pending_next    = 1'b0;
        act_post_gap_next        = 1'b0;
        act_post_flag_next       = 1'b0;
        act_post_second_next     = 1'b0;
        act_post_restart_next    = 1'b0;
        act_candidate_take_next  = 1'b0;
        act_candidate_clear_next = 1'b0;
        act_flag_frame_next      = SRC_FILL;
        act_flag_reason_next     = DROP_CHIRP_ORDER;
        resolved_posted          = 1'b0;

        // A stale chirp 0 that follows the last stale frame starts a new
        // numbering. The reason-12 status moves the last reported number
        // back to the candidate, so the pending flag, which names the
        // candidate, is discarded.
        restarted = end_good_2 && state == FILL && in_order_2 && !fill_known
                 && !newer_frame_2 && renumber_2;

        // A proc reset names no frame. Like a chirp 0 with a bad CRC, it is
        // flagged with the next good packet's number, and only if that frame
        // is newer than the last one reported.
        if (op_reset_2 && last_valid) begin
            act_pending_set_next    = 1'b1;
            act_pending_reason_next = DROP_PROC_RESET;
        end

        if (op_restart_2) begin
            act_gap_open_next = 1'b1;
            if (state == FILL) begin
                act_state_next = DROP;
                if (fill_known) begin
                    act_post_flag_next   = 1'b1;
                    act_flag_reason_next = DROP_LINK_LOST;
                    act_last_next        = SRC_FILL;
                end else if (!pending) begin
                    act_pending_set_next    = 1'b1;
                    act_pending_reason_next = DROP_LINK_LOST;
                end
            end
        end

        if (op_done_2) begin
            act_post_output_next = 1'b1;
            act_last_next        = SRC_FILL;
            if (gap_held) begin
                act_post_gap_next    = 1'b1;
                act_gap_release_next = 1'b1;
            end
            if (overrun_known) begin
                act_post_flag_next   = 1'b1;
                act_flag_frame_next  = SRC_OVERRUN;
                act_flag_reason_next = DROP_OVERRUN;
                act_last_next        = SRC_OVERRUN;
            end
            if (overrun_known)
                act_state_next = DROP;
            else
                act_state_next = HUNT;
        end

        // chirp 0 header: FILL starts, except during a pass
        if (header_zero_2 && state != PASS) begin
            if (state == FILL) begin
                if (fill_known) begin
                    act_post_flag_next   = 1'b1;
                    act_flag_reason_next = DROP_CHIRP_MISSING;
                    act_last_next        = SRC_FILL;
                end else if (!pending) begin
                    act_pending_set_next    = 1'b1;
                    act_pending_reason_next = DROP_CHIRP_MISSING;
                end
            end
            act_state_next          = FILL;
            act_fill_start_next     = 1'b1;
            act_expected_clear_next = 1'b1;
            act_fill_clear_next     = 1'b1;
        end

        // frame numbers are taken from good packets only
        if (end_good_2) begin
            if (pending) begin
                act_pending_clear_next = 1'b1;
                if (newer_resolved_2 && !restarted) begin
                    act_post_pending_next = 1'b1;
                    act_last_next         = SRC_RESOLVED;
                    resolved_posted       = 1'b1;
                end
            end
            if (gap_open) begin
                act_gap_close_next = 1'b1;
                if (state == PASS)
                    act_gap_hold_next = 1'b1;
                else
                    act_post_gap_next = 1'b1;
            end
        end

        if (end_bad_2 && state == FILL) begin
            if (fill_known) begin
                act_post_flag_next   = 1'b1;
                act_flag_reason_next = {2'd0, entry_status_2};
                act_last_next        = SRC_FILL;
            end else if (!pending) begin
                act_pending_set_next    = 1'b1;
                act_pending_reason_next = {2'd0, entry_status_2};
            end
            act_state_next = DROP;
        end

        if (end_good_2 && state == FILL) begin
            if (in_order_2 && !fill_known && !newer_frame_2 && !restarted) begin
                // a stale frame is dropped without a report
                act_state_next          = DROP;
                act_candidate_take_next = 1'b1;
            end else if (in_order_2) begin
                if (!fill_known)
                    act_candidate_clear_next = 1'b1;
                if (restarted) begin
                    act_post_restart_next = 1'b1;
                    act_last_next         = SRC_CANDIDATE;
                end
                act_fill_take_next     = !fill_known;
                act_expected_step_next = 1'b1;
                if (chirp_last_2) begin
                    if (!output_free) begin
                        act_post_flag_next   = 1'b1;
                        act_flag_reason_next = DROP_OUTPUT_BUSY;
                        act_last_next        = SRC_FILL;
                        act_state_next       = HUNT;
                    end else begin
                        act_state_next         = PASS;
                        act_pass_start_next    = 1'b1;
                        act_overrun_clear_next = 1'b1;
                    end
                end
            end else begin
                // another frame's packet flags the frame in FILL, and the
                // packet's own frame at once if it is newer
                act_state_next = DROP;
                if (fill_known) begin
                    act_post_flag_next   = 1'b1;
                    act_flag_reason_next = frame_other_2 ? DROP_FRAME_NUMBER : DROP_CHIRP_ORDER;
                    act_last_next        = SRC_FILL;
                    if (newer_than_fill_2) begin
                        act_post_second_next = 1'b1;
                        act_last_next        = SRC_ENTRY;
                    end
                end else if (!pending) begin
                    act_pending_set_next    = 1'b1;
                    act_pending_reason_next = DROP_CHIRP_ORDER;
                end
            end
        end

        // A chirp 0 ends here when its header was read during the pass. The
        // pending flag that it resolves names frame - 1, so only a flag on
        // the packet's own frame stands for its report.
        if (end_good_2 && (state == HUNT || state == DROP) && newer_frame_2
            && !(resolved_posted && !chirp_zero_2)) begin
            act_post_flag_next   = 1'b1;
            act_flag_frame_next  = SRC_ENTRY;
            act_flag_reason_next = DROP_START_MISSED;
            act_last_next        = SRC_ENTRY;
        end

        // chirps during a pass are flagged after pass_done
        if (end_good_2 && state == PASS && !overrun_known && newer_than_fill_2)
            act_overrun_take_next = 1'b1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            act                 <= 1'b0;
            act_state           <= HUNT;
            act_fill_start      <= 1'b0;
            act_pass_start      <= 1'b0;
            act_expected_clear  <= 1'b0;
            act_expected_step   <= 1'b0;
            act_fill_take       <= 1'b0;
            act_fill_clear      <= 1'b0;
            act_last            <= SRC_KEEP;
            act_pending_set     <= 1'b0;
            act_pending_reason  <= '0;
            act_pending_clear   <= 1'b0;
            act_gap_open        <= 1'b0;
            act_gap_close       <= 1'b0;
            act_gap_hold        <= 1'b0;
            act_gap_release     <= 1'b0;
            act_overrun_take    <= 1'b0;
            act_overrun_clear   <= 1'b0;
            act_post_output     <= 1'b0;
            act_post_pending    <= 1'b0;
            act_post_gap        <= 1'b0;
            act_post_flag       <= 1'b0;
            act_post_second     <= 1'b0;
            act_post_restart    <= 1'b0;
            act_candidate_take  <= 1'b0;
            act_candidate_clear <= 1'b0;
            act_flag_frame      <= SRC_FILL;
            act_flag_reason     <= '0;
            frame_3             <= '0;
            resolved_3          <= '0;
        end else begin
            act                 <= act_next;
            act_state           <= act_state_next;
            act_fill_start      <= act_fill_start_next;
            act_pass_start      <= act_pass_start_next;
            act_expected_clear  <= act_expected_clear_next;
            act_expected_step   <= act_expected_step_next;
            act_fill_take       <= act_fill_take_next;
            act_fill_clear      <= act_fill_clear_next;
            act_last            <= act_last_next;
            act_pending_set     <= act_pending_set_next;
            act_pending_reason  <= act_pending_reason_next;
            act_pending_clear   <= act_pending_clear_next;
            act_gap_open        <= act_gap_open_next;
            act_gap_close       <= act_gap_close_next;
            act_gap_hold        <= act_gap_hold_next;
            act_gap_release     <= act_gap_release_next;
            act_overrun_take    <= act_overrun_take_next;
            act_overrun_clear   <= act_overrun_clear_next;
            act_post_output     <= act_post_output_next;
            act_post_pending    <= act_post_pending_next;
            act_post_gap        <= act_post_gap_next;
            act_post_flag       <= act_post_flag_next;
            act_post_second     <= act_post_second_next;
            act_post_restart    <= act_post_restart_next;
            act_candidate_take  <= act_candidate_take_next;
            act_candidate_clear <= act_candidate_clear_next;
            act_flag_frame      <= act_flag_frame_next;
            act_flag_reason     <= act_flag_reason_next;
            frame_3             <= frame_2;
            resolved_3          <= resolved_2;
        end
    end

    // ---------------------------------------------------------------------------
    // Stage 3: apply
    // ---------------------------------------------------------------------------

    function automatic logic [11:0] pick(input frame_src_t source, input logic [11:0] keep,
                                         input logic [11:0] fill_value, input logic [11:0] resolved_value,
                                         input logic [11:0] entry_value, input logic [11:0] overrun_value,
                                         input logic [11:0] candidate_value);
        case (source)
            SRC_FILL:      return fill_value;
            SRC_RESOLVED:  return resolved_value;
            SRC_ENTRY:     return entry_value;
            SRC_OVERRUN:   return overrun_value;
            SRC_CANDIDATE: return candidate_value;
            default:       return keep;
        endcase
    endfunction

    // descriptors decided by one operation, posted in this order
    logic         post_output, post_restart, post_pending, post_gap, post_flag, post_second;
    logic [11:0]  second_frame, restart_frame;
    logic [11:0]  output_frame;
    logic [15:0]  output_cells, output_sats;
    logic [11:0]  pending_frame, flag_frame, gap_after, gap_from;
    logic [3:0]   pending_flag_reason, flag_reason;
    logic         gap_from_none;
    logic         start_wait;
    logic [1:0]   written;

    // Decided descriptors are held under the ctrl reset, like the queue, so
    // a proc reset cannot split a decision from its descriptors.
    always_ff @(posedge clk or posedge cfg_rst) begin
        if (cfg_rst) begin
            post_output         <= 1'b0;
            post_restart        <= 1'b0;
            post_pending        <= 1'b0;
            post_gap            <= 1'b0;
            post_flag           <= 1'b0;
            post_second         <= 1'b0;
            second_frame        <= '0;
            restart_frame       <= '0;
            output_frame        <= '0;
            output_cells        <= '0;
            output_sats         <= '0;
            pending_frame       <= '0;
            pending_flag_reason <= '0;
            flag_frame          <= '0;
            flag_reason         <= '0;
            gap_after           <= '0;
            gap_from            <= '0;
            gap_from_none       <= 1'b0;
        end else begin
            post_output  <= act && act_post_output;
            post_restart <= act && act_post_restart;
            post_pending <= act && act_post_pending;
            post_gap     <= act && act_post_gap;
            post_flag    <= act && act_post_flag;
            post_second  <= act && act_post_second;

            if (act) begin
                output_frame        <= fill_frame;
                output_cells        <= done_cells;
                output_sats         <= done_sats;
                pending_frame       <= resolved_3;
                pending_flag_reason <= pending_reason;
                flag_frame          <= pick(act_flag_frame, fill_frame, fill_frame,
                                            resolved_3, frame_3, overrun_frame, candidate);
                second_frame        <= frame_3;
                restart_frame       <= candidate;
                flag_reason         <= act_flag_reason;
                gap_after           <= act_gap_release  ? gap_held_after
                                     : act_post_pending ? resolved_3 : frame_3;
                // the last frame reported before the gap descriptor: the
                // frame of the pass for a gap held over a pass, the
                // candidate after a numbering restart
                gap_from            <= act_gap_release  ? fill_frame
                                     : act_post_restart ? candidate : last_frame;
                gap_from_none       <= !act_gap_release && !act_post_restart && !last_valid;
            end
        end
    end

    // Event toggles flip in the edge that decides the posts and have no
    // reset, so a proc reset or a stopped clock after that edge cannot lose
    // the event. An operation flips the dropped toggle once for all its
    // statuses, because two flips within a ctrl cycle would cancel.
    /* verilator lint_off PROCASSINIT */
    logic frame_output_state  = 1'b0;
    logic frame_dropped_state = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (act && act_post_output)
            frame_output_state <= !frame_output_state;
        if (act && (act_post_restart || act_post_pending || act_post_flag || act_post_second))
            frame_dropped_state <= !frame_dropped_state;
    end

    assign frame_output_toggle  = frame_output_state;
    assign frame_dropped_toggle = frame_dropped_state;

    logic       launch;
    logic [1:0] pass_launch;

    assign launch = start_wait && written == 2'b00 && !(act && act_pass_start);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state               <= HUNT;
            expected            <= '0;
            fill_frame          <= '0;
            fill_known          <= 1'b0;
            pending             <= 1'b0;
            pending_reason      <= '0;
            gap_open            <= 1'b0;
            gap_held            <= 1'b0;
            gap_held_after      <= '0;
            overrun_known       <= 1'b0;
            overrun_frame       <= '0;
            candidate_valid     <= 1'b0;
            candidate           <= '0;
            start_wait          <= 1'b0;
            written             <= '0;
        end else begin
            // the last sample is in the cube before the engine owns it
            written <= {written[0], sample_we};
            if (act && act_pass_start)
                start_wait <= 1'b1;
            else if (launch)
                start_wait <= 1'b0;

            if (act) begin
                state <= act_state;

                if (act_expected_clear)
                    expected <= '0;
                else if (act_expected_step)
                    expected <= expected + 8'd1;

                if (act_fill_clear)
                    fill_known <= 1'b0;
                else if (act_fill_take) begin
                    fill_known <= 1'b1;
                    fill_frame <= frame_3;
                end

                if (act_pending_set) begin
                    pending        <= 1'b1;
                    pending_reason <= act_pending_reason;
                end else if (act_pending_clear) begin
                    pending <= 1'b0;
                end

                if (act_gap_open)
                    gap_open <= 1'b1;
                else if (act_gap_close)
                    gap_open <= 1'b0;

                if (act_gap_hold) begin
                    gap_held       <= 1'b1;
                    gap_held_after <= frame_3;
                end else if (act_gap_release || act_overrun_clear) begin
                    gap_held <= 1'b0;
                end

                if (act_overrun_clear) begin
                    overrun_known <= 1'b0;
                end else if (act_overrun_take) begin
                    overrun_known <= 1'b1;
                    overrun_frame <= frame_3;
                end

                if (act_candidate_clear) begin
                    candidate_valid <= 1'b0;
                end else if (act_candidate_take) begin
                    candidate_valid <= 1'b1;
                    candidate       <= frame_3;
                end
            end
        end
    end


    // Cube port owners as flops of their own, kept with the state, so the
    // state register stays beside the rules: the writer in FILL, the
    // engine's reads in PASS and its writes from the second cycle after
    // pass_start.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            port_fill   <= 1'b0;
            port_read   <= 1'b0;
            port_engine <= 1'b0;
        end else begin
            if (act) begin
                port_fill <= act_state == FILL;
                port_read <= act_state == PASS;
            end
            if (act && act_state != PASS)
                port_engine <= 1'b0;
            else if (pass_launch[1])
                port_engine <= 1'b1;
        end
    end

    // FILL and pass pulses, one copy for the engine and one for the shell,
    // whose pass pulse is delayed by one cycle for the writer's input
    // register. Yosys merges equal registers unless every copy is kept.
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fill_start <= 1'b0;
            pass_start <= 1'b0;
        end else begin
            fill_start <= act && act_fill_start;
            pass_start <= launch;
        end
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            writer_start <= 1'b0;
            pass_launch  <= 2'b00;
        end else begin
            writer_start <= act && act_fill_start;
            pass_launch  <= {pass_launch[0], launch};
        end
    end

    // The last frame passed or flagged survives a proc reset and is cleared
    // by the ctrl reset only, so a proc reset neither repeats nor loses a
    // report. During the proc reset act is low and the value holds.
    always_ff @(posedge clk or posedge cfg_rst) begin
        if (cfg_rst) begin
            last_frame <= '0;
            last_valid <= 1'b0;
        end else if (act && act_last != SRC_KEEP) begin
            last_frame <= pick(act_last, last_frame, fill_frame, resolved_3, frame_3, overrun_frame,
                               candidate);
            last_valid <= 1'b1;
        end
    end

    // ---------------------------------------------------------------------------
    // Pass time
    // ---------------------------------------------------------------------------

    // from the decision on the last chirp's end entry to pass_done. The
    // count starts at 0 because pass_done arrives through its input
    // register one cycle late, so the figure is that of the engine's pulse.
    logic [31:0] pass_timer;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pass_timer  <= '0;
            pass_cycles <= '0;
        end else begin
            if (act && act_pass_start)
                pass_timer <= 32'd0;
            else if (port_read)
                pass_timer <= pass_timer + 32'd1;
            if (pass_done_q && port_read && !done_event)
                pass_cycles <= pass_timer;
        end
    end

    // ---------------------------------------------------------------------------
    // Descriptor queue, two deep
    // ---------------------------------------------------------------------------

    // The posts of one operation go through a one-item stage into the queue,
    // one per cycle, in slot order. An operation posts at most three, and
    // the next one posts three cycles later at the earliest.
    logic [5:0]       post, post_wait, post_ready, post_pick;
    logic [5:0][63:0] post_data;
    logic [63:0]      post_item, item;
    logic             item_valid, item_output;
    logic [1:0]       queue_count_next, queue_base;
    logic [1:0][63:0] queue, queue_next;
    logic             lost;
    logic [1:0]       output_in_queue;

    assign post       = {post_second, post_flag, post_pending, post_gap, post_restart, post_output};
    assign post_ready = post | post_wait;
    assign post_pick  = {post_ready[5] && post_ready[4:0] == 5'd0,
                         post_ready[4] && post_ready[3:0] == 4'd0,
                         post_ready[3] && post_ready[2:0] == 3'd0,
                         post_ready[2] && post_ready[1:0] == 2'd0,
                         post_ready[1] && !post_ready[0],
                         post_ready[0]};

    always_comb begin
        post_data[0] = {DESC_OUTPUT, output_frame, 16'd0, output_cells, output_sats};
        post_data[1] = {DESC_STATUS, restart_frame, DROP_RENUMBERED, 44'd0};
        post_data[2] = {DESC_GAP, gap_after, 3'd0, gap_from_none, gap_from, 32'd0};
        post_data[3] = {DESC_STATUS, pending_frame, pending_flag_reason, 44'd0};
        post_data[4] = {DESC_STATUS, flag_frame, flag_reason, 44'd0};
        post_data[5] = {DESC_STATUS, second_frame, DROP_START_MISSED, 44'd0};

        post_item = '0;
        for (int slot = 0; slot < 6; slot++)
            if (post_pick[slot])
                post_item = post_item | post_data[slot];
    end

    logic       pop, insert;
    logic [1:0] queue_output, queue_output_next;

    assign output_on_way = post[0] || post_wait[0] || (item_valid && item_output);
    assign pop           = desc_valid && desc_ready;
    assign insert = item_valid;

    // fill levels written out, so no adder sits in this path
    always_comb begin
        queue_next        = queue;
        queue_output_next = queue_output;
        if (pop) begin
            queue_next[0]        = queue[1];
            queue_output_next[0] = queue_output[1];
        end

        case (queue_count)
            2'd0:    queue_base = 2'd0;
            2'd1:    queue_base = pop ? 2'd0 : 2'd1;
            default: queue_base = pop ? 2'd1 : 2'd2;
        endcase

        lost            = insert && queue_base == 2'd2;

        case (queue_base)
            2'd0: begin
                queue_count_next = insert ? 2'd1 : 2'd0;
                if (insert) begin
                    queue_next[0]        = item;
                    queue_output_next[0] = item_output;
                end
            end
            2'd1: begin
                queue_count_next = insert ? 2'd2 : 2'd1;
                if (insert) begin
                    queue_next[1]        = item;
                    queue_output_next[1] = item_output;
                end
            end
            default: queue_count_next = 2'd2;
        endcase
    end

    assign desc_valid = queue_count != 2'd0;
    assign desc_data  = queue[0];

    // The queue and its posting stage are cleared by the ctrl reset only, so
    // a proc reset loses no descriptor that has been decided.
    always_ff @(posedge clk or posedge cfg_rst) begin
        if (cfg_rst) begin
            post_wait       <= '0;
            item            <= '0;
            item_valid      <= 1'b0;
            item_output     <= 1'b0;
            queue_count     <= '0;
            queue           <= '0;
            queue_output    <= '0;
            output_in_queue <= '0;
            status_lost     <= '0;
        end else begin
            post_wait    <= post_ready & ~post_pick;
            item         <= post_item;
            item_valid   <= post_ready != 6'd0;
            item_output  <= post_pick[0];
            queue_count  <= queue_count_next;
            queue        <= queue_next;
            queue_output <= queue_output_next;
            output_in_queue[0] <= queue_count_next != 2'd0 && queue_output_next[0];
            output_in_queue[1] <= queue_count_next == 2'd2 && queue_output_next[1];
            if (lost)
                status_lost <= status_lost + 32'd1;
        end
    end

    // The buffers belong to the framer while a map descriptor is queued, on
    // its way to the queue, or offered to eth_tx and not yet released
    // (out_busy). A pass also needs a free queue entry for its map.
    assign output_free = output_in_queue == 2'b00 && !output_on_way && !out_busy
                      && queue_count != 2'd2;

    // ---------------------------------------------------------------------------
    // Registers
    // ---------------------------------------------------------------------------

    assign sched_status = {4'd0, last_frame, 14'd0, state};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            frames_passed    <= '0;
            frames_dropped   <= '0;
            last_drop        <= '0;
            sat_count_last   <= '0;
            cell_count_last  <= '0;
            link_gap         <= '0;
            number_restarts  <= '0;
        end else begin
            if (post_output) begin
                frames_passed   <= frames_passed + 32'd1;
                sat_count_last  <= {16'd0, output_sats};
                cell_count_last <= {16'd0, output_cells};
            end

            frames_dropped <= frames_dropped + 32'(post_restart) + 32'(post_pending) + 32'(post_flag)
                            + 32'(post_second);
            if (post_restart)
                number_restarts <= number_restarts + 32'd1;

            if (post_second)
                last_drop <= {4'd0, second_frame, 12'd0, DROP_START_MISSED};
            else if (post_flag)
                last_drop <= {4'd0, flag_frame, 12'd0, flag_reason};
            else if (post_pending)
                last_drop <= {4'd0, pending_frame, 12'd0, pending_flag_reason};
            else if (post_restart)
                last_drop <= {4'd0, restart_frame, 12'd0, DROP_RENUMBERED};

            if (post_gap)
                link_gap <= {4'd0, gap_after, 3'd0, gap_from_none, gap_from};
        end
    end

endmodule
