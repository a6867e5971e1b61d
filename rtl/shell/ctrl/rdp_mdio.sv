// ============================================================================
// rdp_mdio.sv
// PHY management frames, poll and PHY reset
// ============================================================================

module rdp_mdio #(
    parameter int PHY_RESET_CYCLES = 500_000,
    parameter int PHY_WAIT_CYCLES  = 2_500_000
) (
    input  logic        clk,
    input  logic        rst,

    // register bank
    input  logic        command_write,
    input  logic        control_write,
    input  logic [31:0] wdata,
    output logic [1:0]  command_refusal,
    output logic [31:0] mdio_command,
    output logic [31:0] mdio_status,
    output logic [31:0] phy_control,
    output logic [31:0] phy_status,
    output logic        link_change,

    // pins
    output logic        eth_mdc,
    output logic        eth_mdio_out,
    output logic        eth_mdio_oe,
    input  logic        eth_mdio_in,
    output logic        eth_rst_n
);

    localparam int TIMER_MAX  = PHY_RESET_CYCLES > PHY_WAIT_CYCLES ? PHY_RESET_CYCLES : PHY_WAIT_CYCLES;
    localparam int TIMER_BITS = $clog2(TIMER_MAX + 1);

    // MDC period of 20 ctrl cycles: low in phases 0 to 9, high in 10 to 19
    localparam logic [4:0] SAMPLE_PHASE = 5'd8;
    localparam logic [4:0] RISE_PHASE   = 5'd9;
    localparam logic [4:0] LAST_PHASE   = 5'd19;

    // ---------------------------------------------------------------------------
    // Registers
    // ---------------------------------------------------------------------------

    logic        command_read;
    logic [4:0]  command_phy;
    logic [4:0]  command_reg;
    logic [15:0] command_data;
    logic        command_waiting;
    logic        last_read;
    logic        read_missed;
    logic        poll_missed;
    logic [15:0] read_data;
    logic        phy_hold;
    logic        poll_enable;
    logic [4:0]  poll_phy;
    logic [4:0]  poll_reg;
    logic [15:0] poll_value;
    logic [15:0] poll_count;
    logic        phy_ready;
    logic        busy;

    assign mdio_command = {1'b0, command_read, 4'd0, command_phy, command_reg, command_data};
    assign mdio_status  = {busy, last_read, read_missed, !phy_ready, poll_missed, 11'd0, read_data};
    assign phy_control  = {11'd0, poll_reg, 3'd0, poll_phy, 6'd0, poll_enable, phy_hold};
    assign phy_status   = {poll_count, poll_value};

    // Access rules
    logic refuse_busy, refuse_reset, command_accept;

    assign refuse_busy     = busy;
    assign refuse_reset    = wdata[31] && !phy_ready;
    assign command_refusal = {!refuse_busy && refuse_reset, refuse_busy || refuse_reset};
    assign command_accept  = command_write && !refuse_busy && !refuse_reset;

    // ---------------------------------------------------------------------------
    // PHY reset and post-reset wait
    // ---------------------------------------------------------------------------

    // The ctrl reset holds the timer at the full reset count, so a ctrl reset
    // of any length is followed by the whole PHY reset width. eth_rst_n low
    // marks the reset phase and high with phy_ready clear the wait.
    logic [TIMER_BITS-1:0] phy_timer;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            eth_rst_n <= 1'b0;
            phy_ready <= 1'b0;
            phy_timer <= TIMER_BITS'(PHY_RESET_CYCLES);
        end else if (phy_hold) begin
            eth_rst_n <= 1'b0;
            phy_ready <= 1'b0;
            phy_timer <= TIMER_BITS'(PHY_RESET_CYCLES);
        end else if (!phy_ready) begin
            phy_timer <= phy_timer - 1'b1;
            if (phy_timer == TIMER_BITS'(1)) begin
                if (!eth_rst_n) begin
                    eth_rst_n <= 1'b1;
                    phy_timer <= TIMER_BITS'(PHY_WAIT_CYCLES);
                end else begin
                    phy_ready <= 1'b1;
                end
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Poll interval
    // ---------------------------------------------------------------------------

    logic [15:0] poll_timer;
    logic        poll_due;
    logic        start_poll;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            poll_timer <= '0;
            poll_due   <= 1'b0;
        end else begin
            poll_timer <= poll_timer + 1'b1;

            if (!poll_enable || !phy_ready)
                poll_due <= 1'b0;
            else if (poll_timer == 16'hFFFF)
                poll_due <= 1'b1;
            else if (start_poll)
                poll_due <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------------
    // Frame sequencer
    // ---------------------------------------------------------------------------

    logic        running;
    logic        host_frame;
    logic        frame_read;
    logic [4:0]  phase;
    logic [5:0]  bit_index;
    logic [5:0]  next_bit;
    logic [31:0] frame_bits;
    logic        mdio_sample;
    logic        bit_end;
    logic        frame_end;
    logic        start_host;
    logic        answered;
    logic [15:0] received;

    assign busy       = command_waiting || (running && host_frame);
    assign bit_end    = running && phase == LAST_PHASE;
    assign frame_end  = bit_end && bit_index == 6'd63;
    assign start_host = (!running || frame_end) && command_waiting;
    assign start_poll = (!running || frame_end) && !command_waiting && poll_due;
    assign next_bit   = bit_index + 6'd1;

    // At the frame's end the register holds the samples of bits 31 to 62 and
    // the input register that of bit 63, so the second turnaround bit (47)
    // sits at position 15.
    assign answered = !frame_bits[15];
    assign received = {frame_bits[14:0], mdio_sample};

    // MDC, the MDIO output and its enable change together where MDC falls.
    // Their asynchronous reset leaves MDC low and MDIO released at once.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            running      <= 1'b0;
            host_frame   <= 1'b0;
            frame_read   <= 1'b0;
            phase        <= '0;
            bit_index    <= '0;
            frame_bits   <= '0;
            mdio_sample  <= 1'b0;
            eth_mdc      <= 1'b0;
            eth_mdio_out <= 1'b0;
            eth_mdio_oe  <= 1'b0;
        end else if (!phy_ready) begin
            running     <= 1'b0;
            eth_mdc     <= 1'b0;
            eth_mdio_oe <= 1'b0;
        end else begin
            if (running && !bit_end)
                phase <= phase + 5'd1;

            if (running && phase == SAMPLE_PHASE)
                mdio_sample <= eth_mdio_in;

            if (running && phase == RISE_PHASE)
                eth_mdc <= 1'b1;

            // Next bit of the frame
            if (bit_end) begin
                phase     <= '0;
                bit_index <= next_bit;
                eth_mdc   <= 1'b0;
                if (next_bit >= 6'd32) begin
                    eth_mdio_out <= frame_bits[31];
                    frame_bits   <= {frame_bits[30:0], mdio_sample};
                end
                if (frame_read && next_bit == 6'd46)
                    eth_mdio_oe <= 1'b0;
            end

            if (frame_end) begin
                running     <= 1'b0;
                eth_mdio_oe <= 1'b0;
            end

            // New frame, from idle or straight after the last one
            if (start_host || start_poll) begin
                running      <= 1'b1;
                host_frame   <= start_host;
                frame_read   <= start_poll || command_read;
                phase        <= '0;
                bit_index    <= '0;
                eth_mdio_out <= 1'b1;
                eth_mdio_oe  <= 1'b1;
                if (start_host)
                    frame_bits <= {2'b01, command_read ? 2'b10 : 2'b01, command_phy, command_reg, 2'b10,
                                   command_data};
                else
                    frame_bits <= {4'b0110, poll_phy, poll_reg, 18'd0};
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Host command and results
    // ---------------------------------------------------------------------------

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            command_read    <= 1'b0;
            command_phy     <= '0;
            command_reg     <= '0;
            command_data    <= '0;
            command_waiting <= 1'b0;
            last_read       <= 1'b0;
            read_missed     <= 1'b0;
            poll_missed     <= 1'b0;
            read_data       <= '0;
            phy_hold        <= 1'b0;
            poll_enable     <= 1'b0;
            poll_phy        <= '0;
            poll_reg        <= 5'd1;
            poll_value      <= '0;
            poll_count      <= '0;
            link_change     <= 1'b0;
        end else begin
            link_change <= 1'b0;

            if (command_accept) begin
                command_read <= wdata[30];
                command_phy  <= wdata[25:21];
                command_reg  <= wdata[20:16];
                command_data <= wdata[15:0];
                if (wdata[31]) begin
                    command_waiting <= 1'b1;
                    last_read       <= wdata[30];
                end
            end

            if (control_write) begin
                phy_hold    <= wdata[0];
                poll_enable <= wdata[1];
                poll_phy    <= wdata[12:8];
                poll_reg    <= wdata[20:16];
            end

            if (start_host)
                command_waiting <= 1'b0;

            if (!phy_ready) begin
                // A PHY reset ends a waiting or running command, and a read
                // so ended has no answer
                command_waiting <= 1'b0;
                if (busy && last_read)
                    read_missed <= 1'b1;
                if (running && !host_frame)
                    poll_missed <= 1'b1;
            end else if (frame_end && host_frame) begin
                if (frame_read) begin
                    read_missed <= !answered;
                    if (answered)
                        read_data <= received;
                end
            end else if (frame_end) begin
                poll_missed <= !answered;
                if (answered) begin
                    poll_value  <= received;
                    poll_count  <= poll_count + 16'd1;
                    link_change <= received[2] != poll_value[2];
                end
            end
        end
    end

    // Fields of the write data that no register holds
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] unused_wdata;
    assign unused_wdata = wdata[29:26];
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
