// ============================================================================
// rdp_link_restart.sv
// Link clock watchdog and restart sequencer
// ============================================================================

module rdp_link_restart (
    input  logic clk,
    input  logic rst,
    input  logic cfg_rst,

    input  logic activity,
    input  logic realign,
    input  logic soft_reset,

    output logic link_hold,
    output logic eclk_stop,
    output logic gear_rst,
    output logic link_run,
    output logic restart_begin,
    output logic restart_toggle,
    output logic alive
);

    localparam int LOSS_CYCLES   = 64;
    localparam int STEADY_CYCLES = 1024;
    localparam int STEP_CYCLES   = 8;

    // ---------------------------------------------------------------------------
    // Activity watchdog
    // ---------------------------------------------------------------------------

    logic       activity_sync, activity_last;
    logic [6:0] quiet;

    rdp_sync_bit u_activity_sync (
        .clk (clk),
        .rst (rst),
        .d   (activity),
        .q   (activity_sync)
    );

    assign alive = quiet < 7'(LOSS_CYCLES);

    // ---------------------------------------------------------------------------
    // Realignment request from the receiver
    // ---------------------------------------------------------------------------

    // The request is a link-domain level that the link reset clears, so it
    // is seen in SEQ_RUN only and long gone when the next run starts.
    logic realign_sync;

    rdp_sync_bit u_realign_sync (
        .clk (clk),
        .rst (rst),
        .d   (realign),
        .q   (realign_sync)
    );

    // ---------------------------------------------------------------------------
    // Sequencer
    // ---------------------------------------------------------------------------

    // The X2 gearing start-up: stop the edge clock, reset the divider and
    // the IDDRX2F cells, release the reset while the clock is stopped and
    // restart it, so the divider and the gearing count from the same edge.
    typedef enum logic [2:0] {
        SEQ_WAIT,
        SEQ_STOP,
        SEQ_RESET,
        SEQ_RELEASE,
        SEQ_START,
        SEQ_RUN
    } seq_state_t;

    seq_state_t  state;
    logic [10:0] count;
    logic        step_done;
    logic        run_lost;
    logic        reset_restart;

    assign step_done = count == 11'(STEP_CYCLES - 1);
    assign run_lost  = !alive || soft_reset || realign_sync;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            activity_last <= 1'b0;
            quiet         <= 7'(LOSS_CYCLES);
            state         <= SEQ_WAIT;
            count         <= '0;
            link_hold     <= 1'b1;
            eclk_stop     <= 1'b0;
            gear_rst      <= 1'b0;
            link_run      <= 1'b0;
            restart_begin <= 1'b1;      // the release of a proc reset is a restart too
            reset_restart <= 1'b1;
        end else begin
            activity_last <= activity_sync;
            if (activity_sync != activity_last)
                quiet <= '0;
            else if (quiet != 7'(LOSS_CYCLES))
                quiet <= quiet + 7'd1;

            restart_begin <= 1'b0;
            reset_restart <= 1'b0;
            count         <= count + 11'd1;

            case (state)
                SEQ_WAIT: begin
                    if (!alive || soft_reset)
                        count <= '0;
                    else if (count == 11'(STEADY_CYCLES)) begin
                        state     <= SEQ_STOP;
                        count     <= '0;
                        eclk_stop <= 1'b1;
                    end
                end

                SEQ_STOP: begin
                    if (step_done) begin
                        state    <= SEQ_RESET;
                        count    <= '0;
                        gear_rst <= 1'b1;
                    end
                end

                SEQ_RESET: begin
                    if (step_done) begin
                        state    <= SEQ_RELEASE;
                        count    <= '0;
                        gear_rst <= 1'b0;
                    end
                end

                SEQ_RELEASE: begin
                    if (step_done) begin
                        state     <= SEQ_START;
                        count     <= '0;
                        eclk_stop <= 1'b0;
                    end
                end

                SEQ_START: begin
                    if (step_done) begin
                        state     <= SEQ_RUN;
                        link_hold <= 1'b0;
                        link_run  <= 1'b1;
                        quiet     <= '0;
                    end
                end

                default: begin
                    count <= '0;
                    if (run_lost) begin
                        state         <= SEQ_WAIT;
                        link_hold     <= 1'b1;
                        link_run      <= 1'b0;
                        restart_begin <= 1'b1;
                    end
                end
            endcase
        end
    end

    // ---------------------------------------------------------------------------
    // Restart event toggle
    // ---------------------------------------------------------------------------

    // The restart that ends a proc reset is no event when the ctrl reset took
    // part in that reset. Its flip would reach ctrl about when ctrl takes its
    // copy of the toggle, and a ctrl reset must leave IRQ_STATUS clear.
    logic ctrl_reset_seen;

    always_ff @(posedge clk or posedge cfg_rst) begin
        if (cfg_rst)
            ctrl_reset_seen <= 1'b1;
        else if (!rst)
            ctrl_reset_seen <= 1'b0;
    end

    // No reset, and a run restart flips it in the edge that sets the link
    // hold, so a proc reset or a stopped clock after that edge cannot lose it
    /* verilator lint_off PROCASSINIT */
    logic restart_state = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk)
        if ((state == SEQ_RUN && run_lost) || (reset_restart && !rst && !ctrl_reset_seen))
            restart_state <= !restart_state;

    assign restart_toggle = restart_state;

endmodule
