// ============================================================================
// tb_ethernet.sv
// Command-driven testbench of rdp_ethernet
// ============================================================================

`timescale 1ps/1ps

module tb_ethernet;

    // ---------------------------------------------------------------------------
    // Clocks
    // ---------------------------------------------------------------------------

    localparam int PROC_HALF = 4444;    // 112.5 MHz
    localparam int TX_HALF   = 4000;    // 125 MHz
    localparam int RX_HALF   = 4001;    // PHY clock, slightly off eth_tx

    logic proc_clk = 1'b0;
    logic tx_clk   = 1'b0;
    logic tx_clk90 = 1'b0;
    logic eth_rxc  = 1'b0;

    always #PROC_HALF proc_clk = !proc_clk;
    always #TX_HALF   tx_clk   = !tx_clk;
    initial begin
        #(TX_HALF / 2);
        forever #TX_HALF tx_clk90 = !tx_clk90;
    end
    initial begin
        #1234;
        forever #RX_HALF eth_rxc = !eth_rxc;
    end

    // ---------------------------------------------------------------------------
    // Device under test
    // ---------------------------------------------------------------------------

    logic         ctrl_rst = 1'b1;
    logic         proc_rst = 1'b1;
    logic         tx_rst   = 1'b1;
    logic         rx_rst   = 1'b1;
    logic         map_we   = 1'b0;
    logic [12:0]  map_addr = '0;
    logic [15:0]  map_data = '0;
    logic         cell_we  = 1'b0;
    logic [7:0]   cell_addr = '0;
    logic [35:0]  cell_data = '0;
    logic         cvec_we  = 1'b0;
    logic [9:0]   cvec_addr = '0;
    logic [127:0] cvec_data = '0;
    logic         desc_valid = 1'b0;
    logic         desc_ready;
    logic [63:0]  desc_data = '0;
    logic         out_busy;
    logic [1:0]   geom_variant = '0;
    logic [1:0]   geom_ntx = 2'd2;
    logic [6:0]   geom_nd = 7'd8;
    logic [7:0]   geom_nr = 8'd8;
    logic [12:0]  geom_map_words = 13'd64;
    logic         rx_clk;
    logic [47:0]  dev_mac  = 48'h0200_0000_0001;
    logic [47:0]  host_mac = 48'hFFFF_FFFF_FFFF;
    logic [31:0]  dev_ip   = 32'h0A00_0002;
    logic [31:0]  host_ip  = 32'h0A00_0001;
    logic [15:0]  src_port = 16'd50000;
    logic [15:0]  dst_port = 16'd50000;
    logic         eth_txc;
    logic         eth_tx_ctl;
    logic [3:0]   eth_txd;
    logic         eth_rx_ctl = 1'b0;
    logic [3:0]   eth_rxd = '0;
    logic [31:0]  datagrams_sent, frames_sent, output_dropped, arp_replies;
    logic [31:0]  rx_frames, rx_fcs_errors, arp_requests, arp_dropped;
    logic         arp_dropped_toggle;

    rdp_ethernet dut (.*);

    // ---------------------------------------------------------------------------
    // Event log
    // ---------------------------------------------------------------------------

    integer log_file;
    integer error_count = 0;
    string  case_dir;

    task automatic report_error(input string message);
        error_count++;
        $fdisplay(log_file, "ERROR %0t %s", $time, message);
        $display("ERROR %0t %s", $time, message);
    endtask

    // ---------------------------------------------------------------------------
    // RGMII transmit capture at the pins
    // ---------------------------------------------------------------------------

    logic [3:0]  low_nibble;
    logic        enable_rise = 1'b0;
    logic [7:0]  frame_bytes [0:2047];
    integer      frame_length = 0;
    logic        in_frame = 1'b0;
    logic        reset_in_frame = 1'b0;
    integer      idle_bytes = 0;
    integer      frame_gap = 0;
    integer      frames_started = 0;
    integer      frames_done = 0;

    logic        rise_ctl = 1'b0;
    logic        idle_byte = 1'b0;
    integer      cycles_since_release = 99;

    always @(posedge eth_txc) begin
        low_nibble  = eth_txd;
        rise_ctl    = eth_tx_ctl;
        enable_rise = eth_tx_ctl === 1'b1;
        if (eth_tx_ctl !== 1'b0 && eth_tx_ctl !== 1'b1)
            report_error("TX_CTL unknown");
    end

    task automatic finish_frame();
        string line;
        logic  preamble_ok;
        preamble_ok = frame_length >= 8 && frame_bytes[7] == 8'hD5;
        for (int i = 0; i < 7 && i < frame_length; i++)
            if (frame_bytes[i] != 8'h55)
                preamble_ok = 1'b0;
        line = "";
        for (int i = 8; i < frame_length; i++)
            line = {line, $sformatf("%02x", frame_bytes[i])};
        if (reset_in_frame)
            $fdisplay(log_file, "TRUNC %0d %0d %s", frame_gap, preamble_ok, line);
        else
            $fdisplay(log_file, "FRAME %0d %0d %s", frame_gap, preamble_ok, line);
        frames_done++;
    endtask

    always @(negedge eth_txc) begin
        if (eth_tx_ctl !== rise_ctl)
            report_error($sformatf("TX_ER signalled on TX_CTL (%b then %b)%s", rise_ctl, eth_tx_ctl,
                                   tx_rst ? " in eth_tx reset" : ""));
        if (enable_rise) begin
            if (!in_frame) begin
                if (cycles_since_release <= 16)
                    report_error("frame started within 16 cycles of the eth_tx reset");
                in_frame       = 1'b1;
                reset_in_frame = tx_rst;
                frame_length   = 0;
                frame_gap      = idle_bytes;
                frames_started++;
            end
            if (frame_length < 2048)
                frame_bytes[frame_length] = {eth_txd, low_nibble};
            frame_length++;
            idle_bytes = 0;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                finish_frame();
            end
            idle_bytes++;
        end
    end

    always @(posedge tx_rst)
        if (in_frame)
            reset_in_frame = 1'b1;

    // ---------------------------------------------------------------------------
    // Pin rule around an eth_tx reset
    // ---------------------------------------------------------------------------

    // A byte starts at a rising edge of tx_clk and is sampled at both edges of
    // eth_txc within that cycle. The byte that starts at the first edge after
    // the reset is asserted must be idle, and so must every later byte up to
    // and including the one that starts at the release edge.
    always @(posedge tx_clk) begin
        idle_byte = tx_rst;
        if (tx_rst)
            cycles_since_release = 0;
        else if (cycles_since_release < 99)
            cycles_since_release++;
    end

    always @(posedge eth_txc)
        if (idle_byte && (eth_tx_ctl !== 1'b0 || eth_txd !== 4'd0))
            report_error($sformatf("eth_tx reset: TX_CTL %b TXD %h at the rising edge of eth_txc",
                                   eth_tx_ctl, eth_txd));

    always @(negedge eth_txc)
        if (idle_byte && (eth_tx_ctl !== 1'b0 || eth_txd !== 4'd0))
            report_error($sformatf("eth_tx reset: TX_CTL %b TXD %h at the falling edge of eth_txc",
                                   eth_tx_ctl, eth_txd));

    // ---------------------------------------------------------------------------
    // Buffer ownership and event monitors
    // ---------------------------------------------------------------------------

    logic   monitor = 1'b0;
    integer arp_dropped_events = 0;

    always @(out_busy)
        if (monitor)
            $fdisplay(log_file, "BUSY %0d %0d %0d", out_busy, frames_done + (in_frame && reset_in_frame),
                      in_frame && !reset_in_frame);

    // The drop toggle flips in exactly the edges that count a drop
    logic        toggle_before  = 1'b0;
    logic [31:0] dropped_before = '0;

    always @(posedge rx_clk) begin
        if ((arp_dropped_toggle !== toggle_before) != (arp_dropped === dropped_before + 32'd1))
            report_error($sformatf("ARP drop toggle %b after %b while ARP_DROPPED went from %0d to %0d",
                                   arp_dropped_toggle, toggle_before, dropped_before, arp_dropped));
        if (arp_dropped_toggle !== toggle_before)
            arp_dropped_events++;
        toggle_before  = arp_dropped_toggle;
        dropped_before = arp_dropped;
    end

    // ---------------------------------------------------------------------------
    // RGMII receive driver, data centred between the clock edges
    // ---------------------------------------------------------------------------

    logic [7:0] rx_queue [0:4095];
    logic       rx_error_flag [0:4095];
    integer     rx_length = 0;
    integer     rx_index = 0;
    logic [7:0] rx_byte = '0;
    logic       rx_valid = 1'b0;
    logic       rx_error = 1'b0;

    always @(negedge eth_rxc) begin
        #(RX_HALF / 2);
        if (rx_index < rx_length) begin
            rx_byte  = rx_queue[rx_index];
            rx_error = rx_error_flag[rx_index];
            rx_valid = 1'b1;
            rx_index++;
        end else begin
            rx_byte  = 8'h00;
            rx_error = 1'b0;
            rx_valid = 1'b0;
        end
        eth_rxd    = rx_byte[3:0];
        eth_rx_ctl = rx_valid;
    end

    always @(posedge eth_rxc) begin
        #(RX_HALF / 2);
        eth_rxd    = rx_byte[7:4];
        eth_rx_ctl = rx_valid ^ rx_error;
    end

    // ---------------------------------------------------------------------------
    // Command interpreter
    // ---------------------------------------------------------------------------

    integer       command_file;
    logic [159:0] command;
    integer       count;
    integer       value;
    integer       first;
    logic [127:0] wide;
    logic [63:0]  word;
    integer       status;
    integer       geometry [5];

    task automatic proc_edge();
        @(posedge proc_clk);
        #100;
    endtask

    task automatic post_descriptor(input logic [63:0] data);
        desc_valid = 1'b1;
        desc_data  = data;
        while (desc_ready !== 1'b1)
            proc_edge();
        proc_edge();
        desc_valid = 1'b0;
    endtask

    task automatic send_rx_frame(input integer length, input integer error_index);
        for (int i = 0; i < length; i++) begin
            status = $fscanf(command_file, "%h", value);
            rx_queue[i]      = value[7:0];
            rx_error_flag[i] = i == error_index;
        end
        @(posedge eth_rxc);
        rx_index  = 0;
        rx_length = length;
        wait (rx_index >= rx_length);
        // idle of 12 bytes after the frame
        repeat (14) @(posedge eth_rxc);
    endtask

    task automatic write_counters();
        $fdisplay(log_file, "COUNTERS %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                  datagrams_sent, frames_sent, output_dropped, arp_replies,
                  rx_frames, rx_fcs_errors, arp_requests, arp_dropped, arp_dropped_events);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("ERROR no +case= given");
            $finish;
        end
        command_file = $fopen({case_dir, "/commands.txt"}, "r");
        log_file     = $fopen({case_dir, "/events.txt"}, "w");
        if (command_file == 0 || log_file == 0) begin
            $display("ERROR cannot open the case files in %s", case_dir);
            $finish;
        end

        forever begin
            status = $fscanf(command_file, "%s", command);
            if (status != 1)
                command = "end";

            case (command)
                "geometry": begin
                    status = $fscanf(command_file, "%d %d %d %d %d", geometry[0], geometry[1],
                                     geometry[2], geometry[3], geometry[4]);
                    geom_variant   = geometry[0][1:0];
                    geom_ntx       = geometry[1][1:0];
                    geom_nd        = geometry[2][6:0];
                    geom_nr        = geometry[3][7:0];
                    geom_map_words = geometry[4][12:0];
                end
                "network": begin
                    status = $fscanf(command_file, "%h %h %h %h %h %h", dev_mac, host_mac,
                                     dev_ip, host_ip, src_port, dst_port);
                end
                "release": begin
                    repeat (2) @(posedge proc_clk);
                    ctrl_rst = 1'b0;
                    repeat (4) @(posedge proc_clk);
                    #100 proc_rst = 1'b0;
                    @(posedge tx_clk);
                    #100 tx_rst = 1'b0;
                    @(posedge rx_clk);
                    #100 rx_rst = 1'b0;
                    monitor = 1'b1;
                    proc_edge();
                end
                "map": begin
                    status = $fscanf(command_file, "%h %h", first, count);
                    map_we   = 1'b1;
                    map_addr = first[12:0];
                    map_data = count[15:0];
                    proc_edge();
                    map_we   = 1'b0;
                end
                "cell": begin
                    status = $fscanf(command_file, "%h %h", first, word);
                    cell_we   = 1'b1;
                    cell_addr = first[7:0];
                    cell_data = word[35:0];
                    proc_edge();
                    cell_we   = 1'b0;
                end
                "cvec": begin
                    status = $fscanf(command_file, "%h %h", first, wide);
                    cvec_we   = 1'b1;
                    cvec_addr = first[9:0];
                    cvec_data = wide;
                    proc_edge();
                    cvec_we   = 1'b0;
                end
                "desc": begin
                    status = $fscanf(command_file, "%h", word);
                    post_descriptor(word);
                end
                "rx": begin
                    status = $fscanf(command_file, "%d %d", count, value);
                    send_rx_frame(count, value);
                end
                "wait_byte": begin
                    status = $fscanf(command_file, "%d %d", value, count);
                    wait ((frames_started == value + 1 && frame_length >= count)
                          || frames_started > value + 1);
                end
                "wait_idle": begin
                    status = $fscanf(command_file, "%d", count);
                    wait (idle_bytes >= count && desc_ready === 1'b1 && out_busy === 1'b0);
                end
                "delay": begin
                    status = $fscanf(command_file, "%d", count);
                    repeat (count) proc_edge();
                end
                // eth_tx reset asserted a given time in ps after a tx_clk edge,
                // released just after the given number of tx_clk edges
                "tx_reset_on": begin
                    status = $fscanf(command_file, "%d", value);
                    @(posedge tx_clk);
                    #(value) tx_rst = 1'b1;
                end
                "tx_reset_off": begin
                    status = $fscanf(command_file, "%d", count);
                    repeat (count) @(posedge tx_clk);
                    #100 tx_rst = 1'b0;
                end
                "rx_reset": begin
                    status = $fscanf(command_file, "%d", count);
                    #2345 rx_rst = 1'b1;
                    repeat (count) @(posedge rx_clk);
                    #100 rx_rst = 1'b0;
                end
                "expect_busy": begin
                    status = $fscanf(command_file, "%d", value);
                    if (out_busy !== value[0])
                        report_error($sformatf("out_busy is %b, expected %0d", out_busy, value));
                end
                "counters": write_counters();
                "end": begin
                    write_counters();
                    $fdisplay(log_file, "END %0d", error_count);
                    $fclose(log_file);
                    $finish;
                end
                default: begin
                    report_error($sformatf("unknown command %0s", command));
                    $fdisplay(log_file, "END %0d", error_count);
                    $fclose(log_file);
                    $finish;
                end
            endcase
        end
    end

    // Watchdog against a hung command
    initial begin
        #50ms;
        report_error("time-out");
        $fdisplay(log_file, "END %0d", error_count);
        $fclose(log_file);
        $finish;
    end

endmodule
