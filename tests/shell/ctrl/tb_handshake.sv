// ============================================================================
// tb_handshake.sv
// Held-data handshake across source resets
// ============================================================================

`timescale 1ns / 1ps

module tb_handshake;

    // ---------------------------------------------------------------------------
    // Results
    // ---------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string name);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL  %0t  %s", $time, name);
        end
    endtask

    // ---------------------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------------------

    real  src_half = 1000.0 / 112.5 / 2.0;
    real  dst_half = 10.0;
    logic src_clk  = 1'b0;
    logic dst_clk  = 1'b0;
    logic src_arst = 1'b1;
    logic dst_arst = 1'b1;
    logic src_rst, dst_rst;

    initial begin #2.7; forever #(src_half) src_clk = !src_clk; end
    initial forever #(dst_half) dst_clk = !dst_clk;

    rdp_reset_sync u_src_reset (.clk(src_clk), .arst(src_arst), .rst(src_rst));
    rdp_reset_sync u_dst_reset (.clk(dst_clk), .arst(dst_arst), .rst(dst_rst));

    // ---------------------------------------------------------------------------
    // Device under test
    // ---------------------------------------------------------------------------

    logic        src_valid = 1'b0;
    logic [31:0] src_data  = 32'd0;
    logic        src_ready;
    logic        dst_valid, dst_dropped;
    logic [31:0] dst_data;

    rdp_handshake #(.WIDTH(32)) dut (
        .src_clk     (src_clk),
        .src_rst     (src_rst),
        .src_valid   (src_valid),
        .src_ready   (src_ready),
        .src_data    (src_data),
        .dst_clk     (dst_clk),
        .dst_rst     (dst_rst),
        .dst_valid   (dst_valid),
        .dst_dropped (dst_dropped),
        .dst_data    (dst_data)
    );

    // Deliveries and drops since the last clear
    int          delivered = 0;
    int          dropped   = 0;
    logic [31:0] last_data = 32'd0;

    always @(posedge dst_clk) begin
        if (dst_valid) begin
            delivered++;
            last_data = dst_data;
        end
        if (dst_dropped)
            dropped++;
    end

    // ---------------------------------------------------------------------------
    // One transfer
    // ---------------------------------------------------------------------------

    // The source reset asserts reset_after ns after the source edge that
    // takes the transfer, or never when reset_after is negative, and is
    // released 200 ns later. Deliveries are counted for 400 ns after that.
    task automatic transfer(input logic [31:0] value, input real reset_after);
        wait (src_ready && !src_rst);
        @(negedge src_clk);
        delivered = 0;
        dropped   = 0;
        src_valid = 1'b1;
        src_data  = value;
        @(posedge src_clk);
        fork
            if (reset_after >= 0.0) begin
                #(reset_after);
                src_arst = 1'b1;
                #200;
                src_arst = 1'b0;
            end
            begin
                @(negedge src_clk);
                src_valid = 1'b0;
                src_data  = 32'd0;
            end
        join
        #400;
    endtask

    // ---------------------------------------------------------------------------
    // Test sequence
    // ---------------------------------------------------------------------------

    real   source_rates      [2] = '{112.5, 50.0};
    real   destination_rates [2] = '{50.0, 112.5};
    int    kept, lost, wrong, drops;
    string wrong_points;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_handshake.vcd");
            $dumpvars(0, tb_handshake);
        end

        #100;
        src_arst = 1'b0;
        dst_arst = 1'b0;
        #300;

        for (int c = 0; c < 2; c++) begin
            src_half = 1000.0 / source_rates[c] / 2.0;
            dst_half = 1000.0 / destination_rates[c] / 2.0;
            #200;

            transfer(32'hCAFE_F00D, -1.0);
            check(delivered == 1 && last_data == 32'hCAFE_F00D,
                  $sformatf("%0.1f to %0.1f MHz plain transfer: %0d deliveries, last 0x%08h",
                            source_rates[c], destination_rates[c], delivered, last_data));

            // Source reset swept in 1 ns steps across the request's way to
            // the destination. Delivery of the value sent and no delivery
            // are both allowed.
            kept         = 0;
            lost         = 0;
            wrong        = 0;
            drops        = 0;
            wrong_points = "";
            for (int k = 0; k <= 80; k++) begin
                logic [31:0] value;
                value = 32'hC0DE_0000 | 32'(k);
                transfer(value, 1.0 * k);
                drops += dropped;
                if (delivered == 0) begin
                    lost++;
                end else if (delivered == 1 && last_data == value) begin
                    kept++;
                end else begin
                    wrong++;
                    wrong_points = {wrong_points, $sformatf(" %0d", k)};
                end
                check(delivered == 0 || (delivered == 1 && last_data == value),
                      $sformatf("%0.1f to %0.1f MHz source reset at %0d ns: %0d delivered, last 0x%08h",
                                source_rates[c], destination_rates[c], k, delivered, last_data));

                transfer(32'hF00D_0000 | 32'(k), -1.0);
                check(delivered == 1 && last_data == (32'hF00D_0000 | 32'(k)),
                      $sformatf("%0.1f to %0.1f MHz transfer after the reset at %0d ns: %0d delivered",
                                source_rates[c], destination_rates[c], k, delivered));
            end

            $display("note  %0.1f to %0.1f MHz sweep: %0d delivered, %0d not, %0d wrong (ns:%s), %0d dropped",
                     source_rates[c], destination_rates[c], kept, lost, wrong, wrong_points, drops);
            check(kept > 0 && lost + wrong > 0,
                  $sformatf("%0.1f to %0.1f MHz sweep spans the request's way: %0d delivered, %0d not",
                            source_rates[c], destination_rates[c], kept, lost + wrong));
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #1_000_000;
        $display("FAIL  simulation time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
