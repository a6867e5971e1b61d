// ============================================================================
// rdp_cdc.sv
// Clock domain crossing cells
// ============================================================================

// ---------------------------------------------------------------------------
// Bit synchronizer
// ---------------------------------------------------------------------------

module rdp_sync_bit #(
    parameter int WIDTH      = 1,
    parameter bit RESET_VAL  = 1'b0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    (* async_reg = "true" *) logic [WIDTH-1:0] meta;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            meta <= {WIDTH{RESET_VAL}};
            q    <= {WIDTH{RESET_VAL}};
        end else begin
            meta <= d;
            q    <= meta;
        end
    end

endmodule

// ---------------------------------------------------------------------------
// Reset synchronizer, asynchronous assert and synchronous release
// ---------------------------------------------------------------------------

module rdp_reset_sync (
    input  logic clk,
    input  logic arst,
    output logic rst
);

    (* async_reg = "true" *) logic meta;

    always_ff @(posedge clk or posedge arst) begin
        if (arst) begin
            meta <= 1'b1;
            rst  <= 1'b1;
        end else begin
            meta <= 1'b0;
            rst  <= meta;
        end
    end

endmodule

// ---------------------------------------------------------------------------
// Four-phase handshake with held data
// ---------------------------------------------------------------------------

// A request that is already raised when the destination leaves reset is
// acknowledged without delivery and reported on dst_dropped, so a transfer
// made while the destination was in reset is never delivered late.

module rdp_handshake #(
    parameter int WIDTH = 32
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic             src_valid,
    output logic             src_ready,
    input  logic [WIDTH-1:0] src_data,

    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic             dst_valid,
    output logic             dst_dropped,
    output logic [WIDTH-1:0] dst_data
);

    // source side
    logic             req;
    logic             ack_sync;
    logic [WIDTH-1:0] held;

    assign src_ready = !req && !ack_sync;

    always_ff @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            req <= 1'b0;
        else if (src_ready && src_valid)
            req <= 1'b1;
        else if (req && ack_sync)
            req <= 1'b0;
    end

    // A source reset can clear req after the destination's synchronizer has
    // taken it, and the request is then still delivered. The data is kept
    // out of the reset, so such a delivery carries what was sent.
    always_ff @(posedge src_clk) begin
        if (src_ready && src_valid)
            held <= src_data;
    end

    // destination side
    logic       ack;
    logic       req_sync;
    logic [1:0] settle;

    rdp_sync_bit u_req_sync (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_sync));
    rdp_sync_bit u_ack_sync (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_sync));

    always_ff @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            ack         <= 1'b0;
            settle      <= 2'd0;
            dst_valid   <= 1'b0;
            dst_dropped <= 1'b0;
            dst_data    <= '0;
        end else begin
            dst_valid   <= 1'b0;
            dst_dropped <= 1'b0;
            if (settle != 2'd3) begin
                settle <= settle + 2'd1;
                if (settle == 2'd2 && req_sync) begin
                    ack         <= 1'b1;
                    dst_dropped <= 1'b1;
                end
            end else if (req_sync && !ack) begin
                ack       <= 1'b1;
                dst_valid <= 1'b1;
                dst_data  <= held;
            end else if (!req_sync && ack) begin
                ack <= 1'b0;
            end
        end
    end

endmodule
