// ============================================================================
// rdp_cube.sv
// Banked frame cube, eight lanes of twelve EBRs
// ============================================================================

module rdp_cube (
    input  logic         clk,
    input  logic         rst,

    input  logic         read,
    input  logic [12:0]  raddr,
    output logic [255:0] rdata,

    input  logic [12:0]  waddr,
    input  logic [7:0]   we,
    input  logic [255:0] wdata
);

    localparam int LANES = 8;
    localparam int BANKS = 12;

    // ---------------------------------------------------------------------------
    // Write broadcast, two register stages
    // ---------------------------------------------------------------------------

    // Every bank enable is decoded before the long wires to the lanes, so
    // the second stage is a plain copy in each lane's band.
    logic [8:0]                   wr_addr_1;
    logic [LANES*BANKS-1:0]       wr_en_1;
    logic [255:0]                 wr_data_1;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_addr_1 <= '0;
            wr_en_1   <= '0;
            wr_data_1 <= '0;
        end else begin
            wr_addr_1 <= waddr[8:0];
            for (int lane = 0; lane < LANES; lane++)
                for (int bank = 0; bank < BANKS; bank++)
                    wr_en_1[BANKS*lane + bank] <= we[lane] && waddr[12:9] == 4'(bank);
            wr_data_1 <= wdata;
        end
    end

    // ---------------------------------------------------------------------------
    // Lanes
    // ---------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        // Second write stage and read address, one copy per lane. The keep
        // attribute stops Yosys from merging the copies, which would route
        // one lane's EBRs from another lane's band. The read address copy is
        // the engine's input register, with no enable and no reset, and the
        // bank select holds its value while the engine does not read.
        logic [8:0]             wr_addr_2;
        logic [31:0]            wr_data_2;
        logic [BANKS-1:0]       wr_en_2;
        logic [12:0]            rd_addr_1;
        logic [BANKS-1:0]       rd_select_2;
        logic [BANKS-1:0][31:0] bank_r;
        logic [31:0]            lane_any;
        logic [31:0]            lane_q;

        (* keep *)
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                wr_addr_2   <= '0;
                wr_data_2   <= '0;
                wr_en_2     <= '0;
                rd_select_2 <= '0;
            end else begin
                wr_addr_2 <= wr_addr_1;
                wr_data_2 <= wr_data_1[32*lane +: 32];
                wr_en_2   <= wr_en_1[BANKS*lane +: BANKS];
                if (read)
                    for (int bank = 0; bank < BANKS; bank++)
                        rd_select_2[bank] <= rd_addr_1[12:9] == 4'(bank);
            end
        end

        (* keep *)
        always_ff @(posedge clk)
            rd_addr_1 <= raddr;

        // The EBR output goes straight into a flop, because its clock-to-out
        // leaves no room for logic at the proc clock. Flops of the banks not
        // addressed clear through their own synchronous reset, so the lane
        // multiplexer is a plain OR of twelve.
        for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
            logic [31:0] bank_q, bank_hold;

            rdp_ebr_ram #(
                .WIDTH (32)
            ) u_bank (
                .wclk  (clk),
                .we    (wr_en_2[bank]),
                .waddr (wr_addr_2),
                .wdata (wr_data_2),
                .rclk  (clk),
                .re    (1'b1),
                .raddr (rd_addr_1[8:0]),
                .rdata (bank_q)
            );

            always_ff @(posedge clk) begin
                if (!rd_select_2[bank])
                    bank_hold <= '0;
                else
                    bank_hold <= bank_q;
            end

            assign bank_r[bank] = bank_hold;
        end

        always_comb begin
            lane_any = '0;
            for (int bank = 0; bank < BANKS; bank++)
                lane_any = lane_any | bank_r[bank];
        end

        always_ff @(posedge clk)
            lane_q <= lane_any;

        assign rdata[32*lane +: 32] = lane_q;
    end

endmodule
