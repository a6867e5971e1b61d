// ============================================================================
// tb_reg_bridge.sv
// Register bridge reads across destination resets
// ============================================================================

`timescale 1ns / 1ps

module tb_reg_bridge;

    localparam logic [31:0] VALUE = 32'hCAFE_F00D;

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

    real  dst_half = 1000.0 / 112.5 / 2.0;
    logic clk      = 1'b0;
    logic dst_clk  = 1'b0;
    logic rst      = 1'b1;
    logic dst_arst = 1'b1;
    logic dst_rst;

    initial forever #10.0 clk = !clk;
    initial begin #2.7; forever #(dst_half) dst_clk = !dst_clk; end

    rdp_reset_sync u_dst_reset (
        .clk  (dst_clk),
        .arst (dst_arst),
        .rst  (dst_rst)
    );

    // ---------------------------------------------------------------------------
    // Bridge and endpoint
    // ---------------------------------------------------------------------------

    logic        start = 1'b0;
    logic        idle, done, timeout, refused;
    logic [31:0] rdata;
    logic        access, access_sequence, access_write;
    logic [10:0] access_addr;
    logic [31:0] access_wdata;
    logic        reply, reply_sequence, reply_error;
    logic [31:0] reply_rdata;

    rdp_reg_bridge dut (
        .clk             (clk),
        .rst             (rst),
        .start           (start),
        .write           (1'b0),
        .addr            (11'd0),
        .wdata           (32'd0),
        .idle            (idle),
        .done            (done),
        .timeout         (timeout),
        .refused         (refused),
        .rdata           (rdata),
        .dst_clk         (dst_clk),
        .dst_rst         (dst_rst),
        .access          (access),
        .access_sequence (access_sequence),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .reply           (reply),
        .reply_sequence  (reply_sequence),
        .reply_error     (reply_error),
        .reply_rdata     (reply_rdata)
    );

    rdp_reg_endpoint #(.COUNT(2)) u_endpoint (
        .clk             (dst_clk),
        .rst             (dst_rst),
        .access          (access),
        .access_sequence (access_sequence),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .reply           (reply),
        .reply_sequence  (reply_sequence),
        .reply_error     (reply_error),
        .reply_rdata     (reply_rdata),
        .registers       ({VALUE, VALUE}),
        .reg_addr        (),
        .reg_wdata       (),
        .reg_write       (),
        .reg_read        (),
        .reg_done        (1'b0),
        .reg_rdata       (32'd0),
        .reg_error       (1'b0)
    );

    // ---------------------------------------------------------------------------
    // One read
    // ---------------------------------------------------------------------------

    // The destination reset asserts reset_after ns after the ctrl edge that
    // takes start, or never when reset_after is negative. It is held until
    // the read ends and released 100 ns later.
    bit          ended;
    logic        got_timeout, got_refused, got_sequence;
    logic [31:0] got_data;

    task automatic bridge_read(input real reset_after);
        ended = 1'b0;
        wait (idle);
        @(negedge clk);
        start = 1'b1;
        @(posedge clk);
        fork
            if (reset_after >= 0.0) begin
                #(reset_after);
                dst_arst = 1'b1;
            end
            begin
                @(negedge clk);
                start = 1'b0;
                for (int cycle = 0; cycle < 48 && !ended; cycle++) begin
                    if (done) begin
                        ended        = 1'b1;
                        got_timeout  = timeout;
                        got_refused  = refused;
                        got_data     = rdata;
                        got_sequence = dut.sequence_bit;
                    end else begin
                        @(negedge clk);
                    end
                end
            end
        join
        #100;
        dst_arst = 1'b0;
        #300;
    endtask

    // ---------------------------------------------------------------------------
    // Test sequence
    // ---------------------------------------------------------------------------

    real   rates [4] = '{112.5, 120.0, 125.0, 25.0};
    real   reach [4] = '{150.0, 150.0, 150.0, 480.0};
    int    served, timed_out, wrong;
    int    per_sequence [2];
    string wrong_points;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_reg_bridge.vcd");
            $dumpvars(0, tb_reg_bridge);
        end

        #100;
        @(negedge clk) rst = 1'b0;
        dst_arst = 1'b0;
        #300;

        for (int r = 0; r < 4; r++) begin
            dst_half = 1000.0 / rates[r] / 2.0;
            #200;

            // Reads without a reset, one with each sequence bit
            for (int i = 0; i < 2; i++) begin
                bridge_read(-1.0);
                check(ended && !got_timeout && !got_refused && got_data == VALUE,
                      $sformatf("%0.1f MHz plain read %0d: done %0d time-out %0d refused %0d data 0x%08h",
                                rates[r], i, ended, got_timeout, got_refused, got_data));
            end

            // Reset swept across the read in 3 ns steps, each step with both
            // sequence bits. A read is served with the register's value or
            // times out with zero data.
            served       = 0;
            timed_out    = 0;
            wrong        = 0;
            per_sequence = '{0, 0};
            wrong_points = "";
            for (int k = 0; 3.0 * k <= reach[r]; k++) begin
                for (int i = 0; i < 2; i++) begin
                    bridge_read(3.0 * k);
                    if (ended && !got_timeout && !got_refused && got_data == VALUE) begin
                        served++;
                    end else if (ended && got_timeout && !got_refused && got_data == 32'd0) begin
                        timed_out++;
                    end else begin
                        wrong++;
                        wrong_points = {wrong_points, $sformatf(" %0d/%0d", 3 * k, got_sequence)};
                    end
                    per_sequence[got_sequence]++;
                    check(ended && !got_refused &&
                          ((!got_timeout && got_data == VALUE) || (got_timeout && got_data == 32'd0)),
                          $sformatf("%0.1f MHz reset %0d ns after the read, sequence %0d: done %0d %s 0x%08h",
                                    rates[r], 3 * k, got_sequence, ended,
                                    got_refused ? "refused" : got_timeout ? "time-out" : "answer", got_data));
                end
            end

            $display("note  %0.1f MHz sweep: %0d served, %0d timed out, %0d wrong (ns/sequence:%s)",
                     rates[r], served, timed_out, wrong, wrong_points);
            check(served > 0 && timed_out > 0 && per_sequence[0] == per_sequence[1],
                  $sformatf("%0.1f MHz sweep spans the read: %0d served, %0d timed out, sequences %0d and %0d",
                            rates[r], served, timed_out, per_sequence[0], per_sequence[1]));

            bridge_read(-1.0);
            check(ended && !got_timeout && !got_refused && got_data == VALUE,
                  $sformatf("%0.1f MHz read after the sweep: time-out %0d data 0x%08h", rates[r], got_timeout,
                            got_data));
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL  simulation time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
