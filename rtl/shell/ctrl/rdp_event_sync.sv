// ============================================================================
// rdp_event_sync.sv
// Event toggle crossing into ctrl
// ============================================================================

module rdp_event_sync (
    // changes once per event, from any clock
    input  logic toggle,

    input  logic clk,
    input  logic rst,
    output logic pulse
);

    // ---------------------------------------------------------------------------
    // Synchronizer and last value seen
    // ---------------------------------------------------------------------------

    // Neither is cleared by the ctrl reset. Both follow the toggle through
    // the reset, so a toggle left at 1 by earlier events is no event after it.
    logic toggle_sync;
    logic toggle_last;

    rdp_sync_bit u_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (toggle),
        .q   (toggle_sync)
    );

    always_ff @(posedge clk)
        toggle_last <= toggle_sync;

    // ---------------------------------------------------------------------------
    // Change detection
    // ---------------------------------------------------------------------------

    // Changes are ignored for three cycles after the reset, so a synchronizer
    // that stood still while the ctrl clock was stopped has caught up first.
    logic [1:0] settle;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            settle <= 2'd0;
            pulse  <= 1'b0;
        end else begin
            if (settle != 2'd3)
                settle <= settle + 2'd1;
            pulse <= settle == 2'd3 && toggle_sync != toggle_last;
        end
    end

endmodule
