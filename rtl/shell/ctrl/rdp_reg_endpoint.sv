// ============================================================================
// rdp_reg_endpoint.sv
// Domain-side register page and engine window
// ============================================================================

module rdp_reg_endpoint #(
    parameter int COUNT  = 4,
    parameter bit WINDOW = 1'b0
) (
    input  logic                clk,
    input  logic                rst,

    // bridge destination side
    input  logic                access,
    input  logic                access_sequence,
    input  logic                access_write,
    input  logic [10:0]         access_addr,
    input  logic [31:0]         access_wdata,
    output logic                reply,
    output logic                reply_sequence,
    output logic                reply_error,
    output logic [31:0]         reply_rdata,

    // read-only registers of this domain, register 0 in bits 31..0
    input  logic [COUNT*32-1:0] registers,

    // engine register window
    output logic [9:0]          reg_addr,
    output logic [31:0]         reg_wdata,
    output logic                reg_write,
    output logic                reg_read,
    input  logic                reg_done,
    input  logic [31:0]         reg_rdata,
    input  logic                reg_error
);

    localparam int INDEX_WIDTH = COUNT > 1 ? $clog2(COUNT) : 1;

    // ---------------------------------------------------------------------------
    // Register page
    // ---------------------------------------------------------------------------

    // ctrl decodes the page, so only in-range offsets arrive here. Writes to
    // the page are writes to read-only registers and have no effect.
    logic [INDEX_WIDTH-1:0] index;
    logic                   page_access;
    logic                   page_pending;
    logic                   page_sequence;
    logic                   page_error;
    logic [31:0]            page_rdata;
    logic                   window_done;
    logic [31:0]            window_rdata;
    logic                   window_error;
    logic                   window_sequence;

    assign index       = access_addr[INDEX_WIDTH-1:0];
    assign page_access = access && !(WINDOW && access_addr[10]);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            page_pending  <= 1'b0;
            page_sequence <= 1'b0;
            page_error    <= 1'b0;
            page_rdata    <= '0;
        end else begin
            if (page_access) begin
                page_pending  <= 1'b1;
                page_sequence <= access_sequence;
                page_error    <= access_addr[10];
                page_rdata    <= 32'(index) < COUNT && !access_addr[10] ? registers[32*index +: 32]
                                                                        : 32'd0;
            end else if (!window_done) begin
                page_pending <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Engine window
    // ---------------------------------------------------------------------------

    // The window answer carries the sequence bit of its own request, so an
    // engine answer that comes late is never taken for a newer access.
    generate
        if (WINDOW) begin : g_window
            logic        reg_done_q;
            logic [31:0] reg_rdata_q;
            logic        reg_error_q;

            // The engine's answer is taken into plain registers, one cycle
            // after the engine gives it
            always_ff @(posedge clk or posedge rst) begin
                if (rst)
                    reg_done_q <= 1'b0;
                else
                    reg_done_q <= reg_done;
            end

            always_ff @(posedge clk) begin
                reg_rdata_q <= reg_rdata;
                reg_error_q <= reg_error;
            end

            always_ff @(posedge clk or posedge rst) begin
                if (rst) begin
                    reg_addr        <= '0;
                    reg_wdata       <= '0;
                    reg_write       <= 1'b0;
                    reg_read        <= 1'b0;
                    window_sequence <= 1'b0;
                end else begin
                    reg_write <= access && access_addr[10] && access_write;
                    reg_read  <= access && access_addr[10] && !access_write;
                    if (access && access_addr[10]) begin
                        reg_addr        <= access_addr[9:0];
                        reg_wdata       <= access_wdata;
                        window_sequence <= access_sequence;
                    end
                end
            end

            assign window_done  = reg_done_q;
            assign window_rdata = reg_rdata_q;
            assign window_error = reg_error_q;
        end else begin : g_page
            assign reg_addr        = '0;
            assign reg_wdata       = '0;
            assign reg_write       = 1'b0;
            assign reg_read        = 1'b0;
            assign window_done     = 1'b0;
            assign window_rdata    = '0;
            assign window_error    = 1'b0;
            assign window_sequence = 1'b0;

            /* verilator lint_off UNUSEDSIGNAL */
            logic unused_window;
            assign unused_window = &{1'b0, access_write, access_wdata, access_addr[9:INDEX_WIDTH],
                                     reg_done, reg_rdata, reg_error};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Answer
    // ---------------------------------------------------------------------------

    // A window answer goes first and a page answer waits one cycle behind it.
    // A page without a window answers a window offset with an error.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reply          <= 1'b0;
            reply_sequence <= 1'b0;
            reply_error    <= 1'b0;
            reply_rdata    <= '0;
        end else begin
            reply <= window_done || page_pending;
            if (window_done) begin
                reply_sequence <= window_sequence;
                reply_error    <= window_error;
                reply_rdata    <= window_rdata;
            end else if (page_pending) begin
                reply_sequence <= page_sequence;
                reply_error    <= page_error;
                reply_rdata    <= page_rdata;
            end
        end
    end

endmodule
