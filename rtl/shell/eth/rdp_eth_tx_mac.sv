// ============================================================================
// rdp_eth_tx_mac.sv
// Transmit MAC and RGMII output
// ============================================================================

module rdp_eth_tx_mac (
    input  logic       clk,
    input  logic       clk90,
    input  logic       rst,

    // tagged byte stream from the framer
    input  logic [2:0] tx_tag,
    input  logic [7:0] tx_byte,

    // RGMII pins
    output logic       eth_txc,
    output logic       eth_tx_ctl,
    output logic [3:0] eth_txd
);

    localparam logic [2:0] TAG_PRE  = 3'd1;
    localparam logic [2:0] TAG_SFD  = 3'd2;
    localparam logic [2:0] TAG_DATA = 3'd3;
    localparam logic [2:0] TAG_FCS  = 3'd4;

    // ---------------------------------------------------------------------------
    // Frame check sequence
    // ---------------------------------------------------------------------------

    logic [31:0] crc;
    logic [31:0] crc_next;

    rdp_eth_crc32 u_crc (
        .crc  (crc),
        .data (tx_byte),
        .next (crc_next)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            crc <= '1;
        else if (tx_tag == TAG_SFD)
            crc <= '1;
        else if (tx_tag == TAG_DATA)
            crc <= crc_next;
        else if (tx_tag == TAG_FCS)
            crc <= {8'hFF, crc[31:8]};
    end

    // ---------------------------------------------------------------------------
    // Byte register
    // ---------------------------------------------------------------------------

    // No asynchronous reset on this register. A clear between clock edges
    // could split a byte into TX_EN and TX_ER halves at the pins. The framer
    // holds TAG_IDLE in reset, so the register clears at the first edge of a
    // reset. The initial values are the power-up state of the flops.
    /* verilator lint_off PROCASSINIT */
    logic       tx_enable = 1'b0;
    logic [7:0] tx_data   = 8'h00;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        tx_enable <= 1'b1;
        case (tx_tag)
            TAG_PRE:  tx_data <= 8'h55;
            TAG_SFD:  tx_data <= 8'hD5;
            TAG_DATA: tx_data <= tx_byte;
            TAG_FCS:  tx_data <= ~crc[7:0];
            default: begin
                tx_enable <= 1'b0;
                tx_data   <= 8'h00;
            end
        endcase
    end

    // ---------------------------------------------------------------------------
    // RGMII output
    // ---------------------------------------------------------------------------

    // The output cells clear asynchronously and hold two more bytes, so
    // their reset is the eth_tx reset taken at a clock edge. The pins then
    // go idle at the first edge of a reset, at the start of a byte, and no
    // byte of a cut frame is left in the cells at the release.
    logic pins_clear;

    always_ff @(posedge clk)
        pins_clear <= rst;

    // Low nibble and TX_EN on the rising edge, high nibble and TX_EN xor
    // TX_ER on the falling edge. TX_ER is never asserted.
    for (genvar i = 0; i < 4; i++) begin : g_txd
        ODDRX1F u_txd (
            .SCLK (clk),
            .RST  (pins_clear),
            .D0   (tx_data[i]),
            .D1   (tx_data[i + 4]),
            .Q    (eth_txd[i])
        );
    end

    ODDRX1F u_tx_ctl (
        .SCLK (clk),
        .RST  (pins_clear),
        .D0   (tx_enable),
        .D1   (tx_enable),
        .Q    (eth_tx_ctl)
    );

    // The transmit clock comes from the 90 degree PLL output through the same
    // kind of cell as the data, so its edges fall in the middle of each nibble.
    // It keeps running while eth_tx is in reset.
    ODDRX1F u_txc (
        .SCLK (clk90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (eth_txc)
    );

endmodule
