// ============================================================================
// tb_rgmii.svh
// RGMII receive source and transmit frame monitor
// ============================================================================

// ---------------------------------------------------------------------------
// Receive frames to inject
// ---------------------------------------------------------------------------

byte unsigned rx_data[$];
int           rx_offset[$];
int           rx_length[$];
real          rx_done_time[0:63];

task automatic load_rx(input string dir);
    int    fd, count, length, value;
    string token;
    fd = $fopen({dir, "/rx.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/rx.txt", dir);
    forever begin
        count = $fscanf(fd, "%s", token);
        if (count != 1 || token == "E") break;
        count = $fscanf(fd, "%d", length);
        rx_offset.push_back(rx_data.size());
        rx_length.push_back(length);
        for (int i = 0; i < length; i++) begin
            count = $fscanf(fd, "%h", value);
            rx_data.push_back(byte'(value));
        end
    end
    $fclose(fd);
    for (int i = 0; i < 64; i++)
        rx_done_time[i] = -1.0;
endtask

// ---------------------------------------------------------------------------
// eth_rxc and receive data
// ---------------------------------------------------------------------------

// Nibbles with their RX_CTL level, low nibble on the rising edge. Data and
// control change midway between clock edges, as a PHY with its internal
// RGMII delay presents them.
logic [4:0] rx_queue[$];
int         rxc_stop_request_ns = 0;
real        rxc_resume_time     = 0.0;
bit         rxc_stopped         = 1'b0;

// The offset ramps with the link word, so that eth_rxc drifts together
// with a drifting link clock
function automatic real rxc_half_ns();
    real ppm;
    ppm = rxc_ppm;
    if (stream_total > 0 && link_word > 0)
        ppm = rxc_ppm + (rxc_ppm_end - rxc_ppm) * link_word / stream_total;
    return 4.0 / (1.0 + ppm * 1.0e-6);
endfunction

task automatic rxc_driver();
    real edge_time;
    real half_ns;
    logic [4:0] nibble;
    edge_time = $realtime + rxc_half_ns();
    forever begin
        if (rxc_stop_request_ns > 0 && !eth_rxc) begin
            #(edge_time - $realtime);
            rxc_resume_time = $realtime + rxc_stop_request_ns;
            rxc_stopped = 1'b1;
            #(rxc_stop_request_ns * 1.0);
            rxc_stop_request_ns = 0;
            rxc_stopped = 1'b0;
            edge_time = $realtime + rxc_half_ns();
        end
        half_ns = rxc_half_ns();
        #(edge_time - half_ns / 2.0 - $realtime);
        nibble = 5'd0;
        if (rx_queue.size() != 0)
            nibble = rx_queue.pop_front();
        eth_rx_ctl = nibble[4];
        eth_rxd    = nibble[3:0];
        #(edge_time - $realtime);
        eth_rxc   = ~eth_rxc;
        edge_time = edge_time + half_ns;
    end
endtask

task automatic rx_inject(input int index);
    int offset;
    if (index >= rx_offset.size()) $fatal(1, "receive frame %0d is not defined", index);
    offset = rx_offset[index];
    while (rx_queue.size() != 0) @(posedge eth_rxc);
    @(negedge eth_rxc);
    for (int i = 0; i < 7; i++) begin
        rx_queue.push_back({1'b1, 4'h5});
        rx_queue.push_back({1'b1, 4'h5});
    end
    rx_queue.push_back({1'b1, 4'h5});
    rx_queue.push_back({1'b1, 4'hD});
    for (int i = 0; i < rx_length[index]; i++) begin
        rx_queue.push_back({1'b1, rx_data[offset + i][3:0]});
        rx_queue.push_back({1'b1, rx_data[offset + i][7:4]});
    end
    for (int i = 0; i < 24; i++)
        rx_queue.push_back(5'd0);
    while (rx_queue.size() != 0) @(posedge eth_rxc);
    rx_done_time[index] = $realtime;
    $display("[%0t] receive frame %0d injected", $time, index);
endtask

// ---------------------------------------------------------------------------
// Expected transmit frames
// ---------------------------------------------------------------------------

byte unsigned exp_data[$];
int           exp_offset[$];
int           exp_length[$];
byte          exp_kind[$];       // "D" exact, "T" cut by a reset, "A" ARP reply
real          exp_deadline[$];
int           exp_rx[$];
bit           exp_matched[$];

task automatic load_expected(input string dir);
    int    fd, count, length, deadline, rx, value;
    string token;
    fd = $fopen({dir, "/expect.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/expect.txt", dir);
    forever begin
        count = $fscanf(fd, "%s", token);
        if (count != 1) begin
            check(1'b0, "expect.txt ends without its end line");
            break;
        end
        if (token == "E") break;
        count = $fscanf(fd, "%d %d %d", length, deadline, rx);
        exp_kind.push_back(byte'(token.getc(0)));
        exp_offset.push_back(exp_data.size());
        exp_length.push_back(length);
        exp_deadline.push_back(real'(deadline));
        exp_rx.push_back(rx);
        exp_matched.push_back(1'b0);
        for (int i = 0; i < length; i++) begin
            count = $fscanf(fd, "%h", value);
            exp_data.push_back(byte'(value));
        end
    end
    $fclose(fd);
endtask

// ---------------------------------------------------------------------------
// Transmit monitor
// ---------------------------------------------------------------------------

byte unsigned tx_bytes[$];
bit           tx_in_frame    = 1'b0;
int           tx_started     = 0;
int           tx_ended       = 0;
int           tx_idle_count  = 1000;
real          tx_last_end    = 0.0;
real          tx_frame_start = 0.0;
int           exp_next       = 0;
logic         tx_rise_ctl;
logic [3:0]   tx_rise_data;
bit           tx_reset_seen  = 1'b0;
bit           buffers_owned  = 1'b0;
int           owned_frame    = -1;
bit           tx_idle_byte   = 1'b0;
int           tx_resets      = 0;
int           tx_idle_bytes  = 0;
int           tx_after_reset = 0;

function automatic int next_ordered(input int from);
    int i;
    i = from;
    while (i < exp_kind.size() && exp_kind[i] == "A")
        i++;
    return i;
endfunction

function automatic string frame_label(input int index);
    int offset, type_code, frame, seq;
    offset = exp_offset[index];
    if (exp_kind[index] == "A")
        return $sformatf("expected %0d (ARP reply)", index);
    if (exp_length[index] < 58)
        return $sformatf("expected %0d", index);
    type_code = exp_data[offset + 44];
    frame     = {exp_data[offset + 46], exp_data[offset + 47]};
    seq       = {exp_data[offset + 48], exp_data[offset + 49]};
    return $sformatf("expected %0d (type %0d, frame %0d, seq %0d, %0d bytes)", index, type_code,
                     frame, seq, exp_length[index]);
endfunction

function automatic bit body_equal(input int index, input int start);
    if (tx_bytes.size() - start != exp_length[index])
        return 1'b0;
    for (int i = 0; i < exp_length[index]; i++)
        if (tx_bytes[start + i] != exp_data[exp_offset[index] + i])
            return 1'b0;
    return 1'b1;
endfunction

// The captured frame with its preamble is a strict prefix of the expected one
function automatic bit body_prefix(input int index);
    int length;
    length = exp_length[index] + 8;
    if (tx_bytes.size() >= length)
        return 1'b0;
    for (int i = 0; i < tx_bytes.size(); i++) begin
        byte unsigned want;
        want = (i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : exp_data[exp_offset[index] + i - 8];
        if (tx_bytes[i] != want)
            return 1'b0;
    end
    return 1'b1;
endfunction

// Ethernet FCS of the captured frame, preamble excluded
function automatic bit captured_fcs_ok();
    logic [31:0] crc;
    int          last;
    if (tx_bytes.size() < 8 + 18)
        return 1'b0;
    last = tx_bytes.size() - 4;
    crc  = 32'hFFFFFFFF;
    for (int i = 8; i < last; i++) begin
        crc = crc ^ 32'(tx_bytes[i]);
        for (int b = 0; b < 8; b++)
            crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    crc = ~crc;
    return crc == {tx_bytes[last + 3], tx_bytes[last + 2], tx_bytes[last + 1], tx_bytes[last]};
endfunction

// Datagram header of the captured frame, for failure reports
function automatic string captured_label();
    int base;
    base = 8;
    if (tx_bytes.size() < base + 14)
        return $sformatf("%0d bytes", tx_bytes.size() - 8);
    if ({tx_bytes[base + 12], tx_bytes[base + 13]} == 16'h0806)
        return $sformatf("ARP operation %0d", tx_bytes[base + 21]);
    if (tx_bytes.size() < base + 58)
        return $sformatf("%0d bytes", tx_bytes.size() - 8);
    if (tx_bytes[base + 44] == 8'd3)
        return $sformatf("type 3, frame %0d, seq %0d, reason %0d",
                         {tx_bytes[base + 46], tx_bytes[base + 47]},
                         {tx_bytes[base + 48], tx_bytes[base + 49]}, tx_bytes[base + 51] & 8'h0F);
    if (tx_bytes[base + 44] == 8'd4)
        return $sformatf("type 4, frame %0d, seq %0d, before %0d",
                         {tx_bytes[base + 46], tx_bytes[base + 47]},
                         {tx_bytes[base + 48], tx_bytes[base + 49]},
                         {tx_bytes[base + 52], tx_bytes[base + 53]});
    return $sformatf("type %0d, frame %0d, seq %0d, first %0d, %0d bytes", tx_bytes[base + 44],
                     {tx_bytes[base + 46], tx_bytes[base + 47]},
                     {tx_bytes[base + 48], tx_bytes[base + 49]},
                     {tx_bytes[base + 52], tx_bytes[base + 53]}, tx_bytes.size() - 8);
endfunction

task automatic report_difference(input int index);
    int length, first;
    length = tx_bytes.size() - 8;
    first  = -1;
    for (int i = 0; i < length && i < exp_length[index]; i++)
        if (first < 0 && tx_bytes[8 + i] != exp_data[exp_offset[index] + i])
            first = i;
    if (first >= 0)
        check(1'b0, $sformatf("transmit frame %0d (%s) differs from %s at byte %0d: 0x%02x, expected 0x%02x",
                              tx_ended, captured_label(), frame_label(index), first, tx_bytes[8 + first],
                              exp_data[exp_offset[index] + first]));
    else
        check(1'b0, $sformatf("transmit frame %0d (%s) has %0d bytes, %s", tx_ended, captured_label(),
                              length, frame_label(index)));
endtask

task automatic frame_done();
    bit preamble_ok, matched;
    int index;

    preamble_ok = tx_bytes.size() >= 8;
    for (int i = 0; i < 8 && preamble_ok; i++)
        preamble_ok = tx_bytes[i] == ((i < 7) ? 8'h55 : 8'hD5);

    matched = 1'b0;
    index   = next_ordered(exp_next);

    // cut frame: a prefix of the expected one, including the preamble
    if (index < exp_kind.size() && exp_kind[index] == "T") begin
        if (body_prefix(index)) begin
            check(1'b1, "");
            $display("[%0t] transmit frame %0d cut after %0d bytes as %s", $time, tx_ended,
                     tx_bytes.size(), frame_label(index));
            exp_matched[index] = 1'b1;
            exp_next = index + 1;
            matched  = 1'b1;
        end
    end

    if (!matched && !preamble_ok) begin
        check(1'b0, $sformatf("transmit frame %0d: bad preamble or start delimiter (%0d bytes)",
                              tx_ended, tx_bytes.size()));
        matched = 1'b1;
    end

    if (!matched)
        check(captured_fcs_ok(), $sformatf("transmit frame %0d (%s) has a bad FCS", tx_ended,
                                           captured_label()));

    if (!matched && index < exp_kind.size() && body_equal(index, 8)) begin
        check(1'b1, "");
        exp_matched[index] = 1'b1;
        exp_next = index + 1;
        matched  = 1'b1;
    end

    // ARP replies float between datagrams
    if (!matched) begin
        for (int i = 0; i < exp_kind.size() && !matched; i++) begin
            if (exp_kind[i] == "A" && !exp_matched[i] && body_equal(i, 8)) begin
                exp_matched[i] = 1'b1;
                matched = 1'b1;
                if (rx_done_time[exp_rx[i]] < 0.0)
                    check(1'b0, $sformatf("ARP reply sent before its request %0d", exp_rx[i]));
                else if ($realtime - rx_done_time[exp_rx[i]] > exp_deadline[i])
                    check(1'b0, $sformatf("ARP reply %0d sent %0.1f us after its request", i,
                                          ($realtime - rx_done_time[exp_rx[i]]) / 1000.0));
                else begin
                    check(1'b1, "");
                    $display("[%0t] ARP reply after %0.2f us", $time,
                             ($realtime - rx_done_time[exp_rx[i]]) / 1000.0);
                end
            end
        end
    end

    // a later expected frame: the ones before it are missing
    if (!matched) begin
        for (int i = index + 1; i < exp_kind.size() && !matched; i++) begin
            if (exp_kind[i] != "A" && body_equal(i, 8)) begin
                for (int j = index; j < i; j++)
                    if (exp_kind[j] != "A")
                        check(1'b0, $sformatf("missing %s before transmit frame %0d (%s)", frame_label(j),
                                              tx_ended, captured_label()));
                exp_matched[i] = 1'b1;
                exp_next = i + 1;
                matched  = 1'b1;
            end
        end
    end

    if (!matched) begin
        if (index < exp_kind.size()) begin
            report_difference(index);
            exp_next = index + 1;
        end else begin
            check(1'b0, $sformatf("extra transmit frame %0d (%s)", tx_ended, captured_label()));
        end
    end

    $display("[%0t] transmit frame %0d ended (%s)", $time, tx_ended, captured_label());

    // the last datagram of a frame releases the output buffers
    if (tx_bytes.size() >= 60 && (tx_bytes[52] == 8'd1 || tx_bytes[52] == 8'd2) && tx_bytes[58][7])
        buffers_owned = 1'b0;

    tx_ended++;
    tx_last_end = $realtime;
    tx_bytes.delete();
endtask

always @(posedge eth_txc) begin
    tx_rise_ctl  = eth_tx_ctl;
    tx_rise_data = eth_txd;
end

always @(negedge eth_txc) begin
    if (tx_rise_ctl && (eth_tx_ctl ^ (mutation == "tx_er" && tx_bytes.size() == 20))) begin
        if (!tx_in_frame) begin
            tx_in_frame    = 1'b1;
            tx_frame_start = $realtime;
            if (tx_idle_count < ((mutation == "ifg") ? 1000 : 12) && !tx_reset_seen)
                check(1'b0, $sformatf("transmit frame %0d follows only %0d idle bytes", tx_started,
                                      tx_idle_count));
            if (tx_after_reset < ((mutation == "release_gap") ? 1 << 30 : 16))
                check(1'b0, $sformatf("transmit frame %0d starts %0d eth_tx cycles after a reset",
                                      tx_started, tx_after_reset + 1));
            tx_started++;
            tx_reset_seen = 1'b0;
        end
        tx_bytes.push_back({eth_txd, tx_rise_data}
                           ^ ((mutation == "tx_byte" && tx_bytes.size() == 30) ? 8'h01 : 8'h00));
        if (tx_bytes.size() == 53 && (tx_bytes[52] == 8'd1 || tx_bytes[52] == 8'd2)) begin
            buffers_owned = 1'b1;
            owned_frame   = tx_started - 1;
        end
    end else if (!tx_rise_ctl && !eth_tx_ctl) begin
        if (tx_in_frame) begin
            tx_in_frame   = 1'b0;
            tx_idle_count = 0;
            frame_done();
        end
        tx_idle_count++;
    end else begin
        check(1'b0, $sformatf("TX_ER signalled in transmit frame %0d", tx_started));
    end
end

// The framer owns the output buffers from the first map or cell datagram of a
// frame until its last one has left the pins, and an eth_tx reset frees them.
// Seen from the pins, this is a shorter window than the real ownership.
always @(posedge dut.proc_clk) begin
    if (dut.tx_rst)
        buffers_owned = 1'b0;
    if ((buffers_owned || mutation == "buffer_write") && (dut.map_we || dut.cell_we || dut.cvec_we)) begin
        check(1'b0, $sformatf("engine writes the output buffers while transmit frame %0d is sent",
                              buffers_owned ? owned_frame : tx_started));
        buffers_owned = 1'b0;
    end
end

// ---------------------------------------------------------------------------
// Pins around an eth_tx reset
// ---------------------------------------------------------------------------

// The byte that starts at the first tx_clk edge after the reset asserts and
// every byte up to the one at the release edge has eth_tx_ctl low and
// eth_txd zero, so the frame in progress ends at the edge the reset is
// seen. TX_ER is checked on every byte by the monitor above, and no frame
// starts in the first 16 cycles after the release, so no byte of a cut
// frame follows it.
always @(posedge dut.tx_rst) begin
    tx_reset_seen = 1'b1;
    tx_resets++;
end

// tx_rst still reads high at the edge where it is released
always @(posedge dut.tx_clk) begin
    tx_idle_byte = dut.tx_rst || mutation == "tx_reset";
    if (tx_idle_byte)
        tx_idle_bytes++;
    if (dut.tx_rst)
        tx_after_reset = 0;
    else
        tx_after_reset++;
end

always @(edge eth_txc) begin
    if (tx_idle_byte && (eth_tx_ctl !== 1'b0 || eth_txd !== 4'd0))
        check(1'b0, "eth_tx_ctl or eth_txd active in the idle window of an eth_tx reset");
end
