// ============================================================================
// repair.v
// Parity tree and block RAM read, for the detour repair
// ============================================================================

module top (
    input  logic        clk,
    input  logic [7:0]  a,
    input  logic [7:0]  b,
    input  logic [8:0]  address,
    output logic        parity,
    output logic        mask,
    output logic [15:0] held
);

    logic [7:0]  a_q, b_q;
    logic [15:0] table_rom [0:511];
    logic [15:0] word;

    initial
        for (int index = 0; index < 512; index++)
            table_rom[index] = 16'(index * 40503);

    always_ff @(posedge clk) begin
        a_q    <= a;
        b_q    <= b;
        parity <= ^{a_q, b_q};
        mask   <= ^(a_q & b_q);
    end

    // The read register goes into the RAM, so the hold register sits straight
    // behind its data output
    always_ff @(posedge clk) begin
        word <= table_rom[address];
        held <= word;
    end

endmodule
