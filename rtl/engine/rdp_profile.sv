// ============================================================================
// rdp_profile.sv
// Range threshold profile, two pages in one block RAM
// ============================================================================

module rdp_profile #(
    parameter int NR = 192
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    page,

    // Host port, inactive page
    input  logic                    host_write,
    input  logic                    host_read,
    input  logic [$clog2(NR)-1:0]   host_read_index,
    input  logic [$clog2(NR)-1:0]   host_write_index,
    input  logic [20:0]             host_wdata,
    output logic [20:0]             host_rdata,

    // Pass port, active page
    input  logic                    load,
    input  logic [$clog2(NR)-2:0]   pair,
    output logic                    loading,
    output logic [20:0]             threshold_even,
    output logic [20:0]             threshold_odd
);

    localparam int          INDEX       = $clog2(NR);
    localparam logic [20:0] ENTRY_RESET = 21'h1FFFFF;

    // ---------------------------------------------------------------------------
    // Table
    // ---------------------------------------------------------------------------

    // Both pages start at the largest threshold. The host writes only the
    // inactive page and the pass reads only the active one, so a read never
    // meets a write of its own address.
`ifdef SYNTHESIS
    (* ram_style = "block", no_rw_check *)
    logic [20:0]            table_ram [2 << INDEX] = '{default: ENTRY_RESET};
`else
    logic [20:0]            table_ram [2 << INDEX];

    initial
        for (int i = 0; i < (2 << INDEX); i++)
            table_ram[i] = ENTRY_RESET;
`endif
    logic [INDEX:0]         read_addr;
    logic [20:0]            table_out;

    always_ff @(posedge clk) begin
        if (host_write)
            table_ram[{!page, host_write_index}] <= host_wdata;
        table_out <= table_ram[read_addr];
    end

    assign host_rdata = table_out;

    // ---------------------------------------------------------------------------
    // Pass reads
    // ---------------------------------------------------------------------------

    // A host read owns the read port in its strobe cycle, because its answer
    // is due two cycles later. The pass reads wait for the next free cycle.
    logic                   want_even, want_odd;
    logic                   got_even, got_odd;
    logic                   pass_turn;
    logic [INDEX-2:0]       pair_held;

    assign pass_turn = !host_read && (want_even || want_odd);
    assign read_addr = host_read ? {!page, host_read_index} : {page, pair_held, !want_even};
    assign loading   = want_even || want_odd || got_even || got_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            want_even <= 1'b0;
            want_odd  <= 1'b0;
            got_even  <= 1'b0;
            got_odd   <= 1'b0;
        end else begin
            got_even <= pass_turn && want_even;
            got_odd  <= pass_turn && !want_even;
            if (load) begin
                want_even <= 1'b1;
                want_odd  <= 1'b1;
            end else if (pass_turn) begin
                if (want_even)
                    want_even <= 1'b0;
                else
                    want_odd <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load)
            pair_held <= pair;
        if (got_even)
            threshold_even <= table_out;
        if (got_odd)
            threshold_odd <= table_out;
    end

endmodule
