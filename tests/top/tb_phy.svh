// ============================================================================
// tb_phy.svh
// Clause 22 PHY model and the shell revision's host steps
// ============================================================================

// ---------------------------------------------------------------------------
// PHY figures and pins
// ---------------------------------------------------------------------------

`ifdef RDP_PHY_DEFAULTS
localparam real PHY_RESET_MIN_NS  = 10.0e6;
localparam real PHY_WAIT_NS       = 50.0e6;
`else
localparam real PHY_RESET_MIN_NS  = 8000.0;
localparam real PHY_WAIT_NS       = 12000.0;
`endif
localparam real MDC_HALF_MIN_NS   = 160.0;
localparam real MDIO_SETUP_NS     = 10.0;
localparam real MDIO_HOLD_NS      = 10.0;
localparam real PHY_DELAY_MAX_NS  = 300.0;
localparam real MDC_IDLE_NS       = 1000.0;     // MDC low this long ends a run of frames
localparam real MDC_IDLE_DRIVE_NS = 240.0;      // one MDC low time and a ctrl cycle

logic phy_drive_enable = 1'b0;
logic phy_drive_value  = 1'b1;

assign eth_mdio = phy_drive_enable ? phy_drive_value : 1'bz;

// ---------------------------------------------------------------------------
// Register file
// ---------------------------------------------------------------------------

int          phy_address  = 1;
real         phy_delay_ns = 100.0;
bit          phy_link     = 1'b0;
logic [15:0] phy_regs[0:31];

function automatic logic [15:0] phy_reset_value(input int index);
    case (index)
        0:       return 16'h1140;
        1:       return 16'h7949;
        2:       return 16'h2000;
        3:       return 16'h5C90;
        4:       return 16'h01E1;
        default: return 16'h0000;
    endcase
endfunction

// Link status follows the case's level directly, without the standard's
// latching low, so that every read returns the level last set
function automatic logic [15:0] phy_read_value(input int index);
    logic [15:0] value;
    value = phy_regs[index];
    if (index == 1)
        value[2] = phy_link;
    return value;
endfunction

// ---------------------------------------------------------------------------
// Frame state and log
// ---------------------------------------------------------------------------

int          phy_ones = 0;
int          phy_position = -1;          // bit after the preamble, -1 while hunting
bit          phy_read;
bit          phy_addressed;
logic [1:0]  phy_op;
logic [4:0]  phy_frame_address;
logic [4:0]  phy_frame_register;
logic [1:0]  phy_turnaround;
logic [15:0] phy_data;
int          phy_generation = 0;
event        phy_sampled;

real mdc_rise_time    = -1.0e9;
real mdc_fall_time    = -1.0e9;
real mdio_change_time = -1.0e9;
real phy_drive_time   = -1.0e9;
bit  station_bit      = 1'b0;
int  mdc_rises        = 0;
int  mdc_bursts       = 0;
real rise_ring[0:63];

// One entry per frame whose start field was seen, in order
real log_start[$];
bit  log_read[$];
int  log_address[$];
int  log_register[$];

// Counts since power-up, copied by phy_mark for phy_count
int  phy_resets = 0;
int  phy_reads  = 0;
int  phy_writes = 0;
int  phy_other  = 0;
int  mark_resets, mark_reads, mark_writes, mark_other, mark_rises, mark_frames;

bit  phy_in_reset    = 1'b1;
real phy_reset_start = 0.0;
real phy_rise_time   = 0.0;
real phy_ready_time  = 0.0;

function automatic bit phy_active();
    return !phy_in_reset && $realtime >= phy_ready_time;
endfunction

function automatic string access_name(input bit read);
    string name;
    name = read ? "read" : "write";
    return name;
endfunction

// ---------------------------------------------------------------------------
// Reset
// ---------------------------------------------------------------------------

task automatic phy_clear();
    foreach (phy_regs[i])
        phy_regs[i] = phy_reset_value(i);
    phy_ones     = 0;
    phy_position = -1;
    phy_generation++;
    phy_drive_time   = $realtime;
    phy_drive_enable = 1'b0;
endtask

initial phy_clear();

always @(negedge eth_rst_n) begin
    phy_in_reset    = 1'b1;
    phy_reset_start = $realtime;
    phy_clear();
end

always @(posedge eth_rst_n) begin
    real width;
    width          = $realtime - phy_reset_start;
    phy_in_reset   = 1'b0;
    phy_rise_time  = $realtime;
    phy_ready_time = $realtime + PHY_WAIT_NS;
    phy_resets++;
    $display("[%0t] PHY reset ends after %0.3f us", $time, width / 1000.0);
    check(width >= PHY_RESET_MIN_NS,
          $sformatf("eth_rst_n low for %0.3f us, the PHY needs %0.1f us", width / 1000.0,
                    PHY_RESET_MIN_NS / 1000.0));
end

// ---------------------------------------------------------------------------
// MDC and MDIO timing
// ---------------------------------------------------------------------------

// A ctrl reset abandons a frame with MDC low at once, which may cut an MDC
// high time short. The PHY is reset with it, so the pulse is excused.
function automatic bit timing_checked();
    return phy_active() && dut.ctrl_rst !== 1'b1;
endfunction

always @(negedge eth_mdc) begin
    real high;
    high          = $realtime - mdc_rise_time;
    mdc_fall_time = $realtime;
    if (timing_checked())
        check(high >= MDC_HALF_MIN_NS,
              $sformatf("MDC high for %0.1f ns, at least %0.0f ns", high, MDC_HALF_MIN_NS));
end

// The PHY's own drive changes are not the station's
always @(eth_mdio) begin
    if ($realtime != phy_drive_time) begin
        if (station_bit && eth_mdc && $realtime - mdc_rise_time < MDIO_HOLD_NS && timing_checked())
            check(1'b0, $sformatf("MDIO changed %0.1f ns after MDC rose, hold %0.0f ns",
                                  $realtime - mdc_rise_time, MDIO_HOLD_NS));
        mdio_change_time = $realtime;
    end
end

// The station drives MDIO only in a frame. Outside one MDC stays low, so
// an enable that has been set for longer than an MDC low time while MDC has
// been low for as long is a drive outside a frame, the ctrl reset included.
real mdio_enable_time = 0.0;
bit  idle_drive_seen  = 1'b0;

always @(posedge dut.eth_mdio_oe) mdio_enable_time = $realtime;

always @(negedge clk_ref) begin
    if (dut.eth_mdio_oe === 1'b1 && eth_mdc !== 1'b1 && !idle_drive_seen
        && $realtime - mdc_fall_time > MDC_IDLE_DRIVE_NS && $realtime - mdio_enable_time > MDC_IDLE_DRIVE_NS) begin
        idle_drive_seen = 1'b1;
        check(1'b0, $sformatf("station drives MDIO with no frame running (%s)",
                              dut.ctrl_rst === 1'b1 ? "in the ctrl reset" : "out of reset"));
    end
end

// ---------------------------------------------------------------------------
// Frames
// ---------------------------------------------------------------------------

// Output of the PHY, launched after the rising edge by the case's delay
task automatic phy_launch(input bit enable, input logic value, input real delay);
    int generation;
    generation = phy_generation;
    fork
        begin
            #(delay);
            if (generation == phy_generation) begin
                phy_drive_time   = $realtime;
                phy_drive_enable = enable;
                phy_drive_value  = value;
            end
        end
    join_none
endtask

task automatic phy_frame_end();
    if (!phy_addressed)
        phy_other++;
    else if (phy_read)
        phy_reads++;
    else if (phy_turnaround != 2'b10)
        check(1'b0, $sformatf("write frame to register %0d with turnaround %b, expected 10",
                              phy_frame_register, phy_turnaround));
    else if (phy_frame_register inside {[1:3]})
        phy_writes++;
    else begin
        phy_regs[phy_frame_register] = phy_data;
        phy_writes++;
    end
    $display("[%0t] MDIO %s PHY %0d register %0d data 0x%04x", $time, access_name(phy_read),
             phy_frame_address, phy_frame_register, phy_data);
    phy_position = -1;
    phy_ones     = 0;
endtask

task automatic phy_sample(input logic sample);
    if (phy_position < 0) begin
        if (sample) begin
            phy_ones++;
        end else if (phy_ones >= 32) begin
            phy_position = 1;
            log_start.push_back(rise_ring[(mdc_rises - 32) % 64]);
            log_read.push_back(1'b0);
            log_address.push_back(-1);
            log_register.push_back(-1);
        end else begin
            phy_ones = 0;
        end
        return;
    end

    case (phy_position)
        1: if (!sample) begin
               phy_position = -1;
               phy_ones     = 0;
               return;
           end
        2, 3:    phy_op = {phy_op[0], sample};
        4, 5, 6, 7, 8:      phy_frame_address  = {phy_frame_address[3:0], sample};
        9, 10, 11, 12, 13:  phy_frame_register = {phy_frame_register[3:0], sample};
        14, 15:  phy_turnaround = {phy_turnaround[0], sample};
        default: if (!phy_read) phy_data = {phy_data[14:0], sample};
    endcase

    if (phy_position == 3 && !(phy_op inside {2'b10, 2'b01})) begin
        log_start.delete(log_start.size() - 1);
        log_read.delete(log_read.size() - 1);
        log_address.delete(log_address.size() - 1);
        log_register.delete(log_register.size() - 1);
        phy_position = -1;
        phy_ones     = 0;
        return;
    end

    if (phy_position == 13) begin
        phy_read         = phy_op == 2'b10;
        phy_addressed    = int'(phy_frame_address) == phy_address;
        log_read[log_read.size() - 1]         = phy_read;
        log_address[log_address.size() - 1]   = int'(phy_frame_address);
        log_register[log_register.size() - 1] = int'(phy_frame_register);
        phy_data = phy_read_value(int'(phy_frame_register));
    end

    // Read: second turnaround bit low, then the data from bit 15 down. The
    // release after the last bit takes the same delay, so with a late PHY
    // it overlaps the first preamble bit of a frame that follows at once.
    if (phy_read && phy_addressed) begin
        if (phy_position == 14)
            phy_launch(1'b1, 1'b0, phy_delay_ns);
        else if (phy_position >= 15 && phy_position < 31)
            phy_launch(1'b1, phy_data[30 - phy_position], phy_delay_ns);
        else if (phy_position == 31)
            phy_launch(1'b0, 1'b1, phy_delay_ns);
    end

    if (phy_position == 31)
        phy_frame_end();
    else
        phy_position++;
endtask

always @(posedge eth_mdc) begin
    real  low;
    logic sample;
    sample        = eth_mdio;
    low           = $realtime - mdc_fall_time;
    mdc_rise_time = $realtime;
    mdc_rises++;
    rise_ring[mdc_rises % 64] = $realtime;

    // No frame may start in the PHY's reset or post-reset wait
    if (low > MDC_IDLE_NS) begin
        mdc_bursts++;
        if (phy_in_reset)
            check(1'b0, "MDC starts a frame while eth_rst_n is low");
        else if ($realtime < phy_ready_time)
            check(1'b0, $sformatf("MDC starts a frame %0.3f us into the PHY's post-reset wait",
                                  ($realtime - phy_ready_time + PHY_WAIT_NS) / 1000.0));
    end

    station_bit = 1'b0;
    if (phy_active()) begin
        station_bit = !(phy_read && phy_position >= 14);
        check(low >= MDC_HALF_MIN_NS,
              $sformatf("MDC low for %0.1f ns, at least %0.0f ns", low, MDC_HALF_MIN_NS));
        if (station_bit)
            check($realtime - mdio_change_time >= MDIO_SETUP_NS,
                  $sformatf("MDIO changed %0.1f ns before MDC rose, setup %0.0f ns",
                            $realtime - mdio_change_time, MDIO_SETUP_NS));
        else
            check(dut.eth_mdio_oe !== 1'b1,
                  $sformatf("station drives MDIO in bit %0d of a read frame", phy_position + 32));
        phy_sample(sample);
        -> phy_sampled;
    end
end

// ---------------------------------------------------------------------------
// Planted faults
// ---------------------------------------------------------------------------

// Deliberate faults at the MDIO pins once the PHY is ready: an MDC high
// time cut short, an MDIO change 5 ns before MDC rises in a write's data,
// the station driving through a read's turnaround and data, and a PHY
// reset of 1 us. A released pin keeps the forced level until its driver
// changes in this simulator, so the reset pulse ends with a forced high.
initial begin
    #1;
    if (mutation == "mdc_short" || mutation == "mdio_setup" || mutation == "mdio_drive_read"
        || mutation == "phy_reset_short") begin
        while (!phy_active()) #100;
        case (mutation)
            "mdc_short": begin
                @(posedge eth_mdc);
                #100 force eth_mdc = 1'b0;
                #40  release eth_mdc;
            end
            "mdio_setup": begin
                do @(phy_sampled); while (!(phy_position > 16 && !phy_read && phy_addressed));
                #415 force dut.eth_mdio_out = !dut.eth_mdio_out;
                #15  release dut.eth_mdio_out;
            end
            "mdio_drive_read": begin
                do @(phy_sampled); while (!(phy_position == 15 && phy_read && phy_addressed));
                force dut.eth_mdio_oe = 1'b1;
                wait (phy_position < 0);
                release dut.eth_mdio_oe;
            end
            "phy_reset_short": begin
                #1000 force eth_rst_n = 1'b0;
                #1000 force eth_rst_n = 1'b1;
                #1    release eth_rst_n;
            end
            default: ;
        endcase
    end
end

// ---------------------------------------------------------------------------
// Resets, lock loss and command timing
// ---------------------------------------------------------------------------

task automatic pll_b_loss(input int loss_ns);
    $display("[%0t] PLL B lock lost for %0d ns", $time, loss_ns);
    force dut.pll_b_locked = 1'b0;
    #(1.0 * loss_ns);
    release dut.pll_b_locked;
    trigger_time[0] = $realtime;
endtask

task automatic ctrl_reset_pulse(input string kind, input int hold_ns);
    if (kind == "pll_b") begin
        pll_b_loss(hold_ns);
    end else if (kind == "board") begin
        $display("[%0t] board reset for %0d ns", $time, hold_ns);
        rst_n = 1'b0;
        #(1.0 * hold_ns);
        rst_n = 1'b1;
        trigger_time[0] = $realtime;
    end else begin
        $fatal(1, "host.txt: no ctrl reset %s", kind);
    end
endtask

// A ctrl reset after the PHY samples the given bit of the next write frame
// addressed to it (0 is the first bit after the preamble, 16 the first
// data bit)
task automatic mdio_cut(input int position, input string kind, input int delay_ns, input int hold_ns);
    while (!(phy_position == position + 1 && !phy_read && phy_addressed))
        @(phy_sampled);
    #(1.0 * delay_ns);
    $display("[%0t] frame cut %0d ns after bit %0d", $time, delay_ns, position);
    ctrl_reset_pulse(kind, hold_ns);
endtask

// A reset armed on the toggle of an event, which flips in the source clock
// edge of the event's effect
task automatic event_reset(input int domain, input string event_name, input int delay_ps,
                           input int hold_ns);
    armed_busy = 1'b1;
    case (event_name)
        "output":      @(dut.frame_output_toggle);
        "dropped":     @(dut.frame_dropped_toggle);
        "restart":     @(dut.link_restart_toggle);
        "arp_dropped": @(dut.arp_dropped_toggle);
        default:       $fatal(1, "host.txt: no event %s", event_name);
    endcase
    $display("[%0t] %s event, %s reset in %0d ps", $time, event_name, domain_name[domain], delay_ps);
    #(delay_ps / 1000.0);
    domain_reset(domain, hold_ns);
    armed_busy = 1'b0;
endtask

real command_request = 0.0;

// Wait of a host command: from its SPI request to the first preamble bit
// of its frame at the PHY
task automatic mdio_wait(input bit read, input int address, input int register, input int min_ns,
                         input int max_ns);
    real limit, waited;
    int  found;
    limit = $realtime + 2.0e6;
    found = -1;
    while (found < 0 && $realtime < limit) begin
        foreach (log_start[i])
            if (found < 0 && log_start[i] > command_request && log_read[i] == read
                && log_address[i] == address && log_register[i] == register)
                found = i;
        if (found < 0) #100;
    end
    if (found < 0) begin
        check(1'b0, $sformatf("no %s frame to PHY %0d register %0d after the command",
                              access_name(read), address, register));
        return;
    end
    waited = log_start[found] - command_request;
    $display("[%0t] command waited %0.3f us for its frame", $time, waited / 1000.0);
    check(waited >= min_ns && waited <= max_ns,
          $sformatf("command waited %0.3f us for its frame, expected %0.3f to %0.3f us", waited / 1000.0,
                    min_ns / 1000.0, max_ns / 1000.0));
endtask

// ---------------------------------------------------------------------------
// Accesses with a stated outcome
// ---------------------------------------------------------------------------

// Outcome bits: 1 ignored (status 0x00, a frame begun in the ctrl reset),
// 2 refused in reset (0xA3), 4 done (0xA0, read data as expected), 8 error
// (0xA1)
function automatic string outcome_names(input int outcomes);
    string names[$], text;
    if (outcomes & 1) names.push_back("ignored");
    if (outcomes & 2) names.push_back("reset");
    if (outcomes & 4) names.push_back("done");
    if (outcomes & 8) names.push_back("error");
    text = "";
    foreach (names[i])
        text = {text, i == 0 ? "" : " or ", names[i]};
    return text;
endfunction

task automatic stated_check(input string what, input bit read, input logic [7:0] status,
                            input logic [31:0] data, input int allowed, input int value,
                            input int mask);
    int outcome;
    case (status)
        8'h00:   outcome = 1;
        8'hA3:   outcome = 2;
        8'hA0:   outcome = (!read || (data & mask) == (value & mask)) ? 4 : 0;
        8'hA1:   outcome = 8;
        default: outcome = 0;
    endcase
    $display("[%0t] %s: status 0x%02x data 0x%08x", $time, what, status, data);
    check((outcome & allowed) != 0,
          $sformatf("%s: status 0x%02x data 0x%08x, expected %s", what, status, data,
                    outcome_names(allowed)));
endtask

// Frame begun at an offset from the end of a board reset of 200 ns
task automatic ctrl_race(input bit read, input int addr, input int value, input int offset,
                         input int allowed, input int expected, input int mask);
    logic [31:0] data;
    logic [7:0]  status, turnaround;
    rst_n = 1'b0;
    if (offset < 0) begin
        #(200.0 + offset);
        fork
            begin
                #(-1.0 * offset);
                rst_n = 1'b1;
                trigger_time[0] = $realtime;
            end
        join_none
    end else begin
        #200;
        rst_n = 1'b1;
        trigger_time[0] = $realtime;
        #(1.0 * offset);
    end
    data = '0;
    if (read)
        spi_read(16'(addr), data, status, turnaround);
    else
        spi_write(16'(addr), value, status);
    stated_check($sformatf("%s 0x%04x begun at %0d ns from the board reset end", access_name(read), addr,
                           offset), read, status, data, allowed, expected, mask);
endtask

// A held read or write finished at an offset from a domain's release
task automatic finish_stated(input bit read, input int domain, input int offset, input int allowed,
                             input int expected, input int mask);
    real target;
    target = domain_trigger(domain) + release_delay[domain] + offset;
    check(target >= $realtime, $sformatf("access at %0d ns from the release of %s is %0.1f ns late",
                                         offset, domain_name[domain], $realtime - target));
    if (target > $realtime)
        #(target - $realtime);
    spi_end();
    stated_check($sformatf("%s at %0d ns from the release of %s", access_name(read), offset,
                           domain_name[domain]), read,
                 read ? spi_in[71 - 64 -: 8] : spi_in[71 - 56 -: 8], read ? spi_in[71 - 32 -: 32] : '0,
                 allowed, expected, mask);
endtask

// ---------------------------------------------------------------------------
// PHY reset and wait counts
// ---------------------------------------------------------------------------

// Ctrl cycles with eth_rst_n low since the ctrl reset ended, and cycles of
// the post-reset wait since eth_rst_n rose, as the ctrl edges sample them.
// The PHY_CONTROL hold bit is not looked at, so a case that counts leaves
// it clear. The wait is read from MDIO_STATUS bit 28 inside ctrl, which
// only the build with rdp_top's own counts probes.
int phy_low_cycles  = 0;
int phy_wait_cycles = 0;

function automatic bit phy_waiting();
`ifdef RDP_PHY_DEFAULTS
    return dut.u_ctrl.mdio_status[28];
`else
    return 1'b0;
`endif
endfunction

always @(posedge dut.ctrl_clk) begin
    if (dut.ctrl_rst !== 1'b0) begin
        phy_low_cycles  = 0;
        phy_wait_cycles = 0;
    end else if (eth_rst_n !== 1'b1) begin
        phy_low_cycles++;
        phy_wait_cycles = 0;
    end else if (phy_waiting()) begin
        phy_wait_cycles++;
    end
end

task automatic phy_low_count(input int expected);
    while (dut.ctrl_rst !== 1'b0 || eth_rst_n !== 1'b1) @(posedge dut.ctrl_clk);
    $display("[%0t] eth_rst_n rose %0d ctrl cycles (%0.3f ms) after the ctrl reset ended", $time,
             phy_low_cycles, (phy_rise_time - reset_changed) / 1.0e6);
    check(phy_low_cycles == expected,
          $sformatf("eth_rst_n low for %0d ctrl cycles after the ctrl reset, expected %0d", phy_low_cycles,
                    expected));
endtask

task automatic phy_wait_count(input int expected);
`ifdef RDP_PHY_DEFAULTS
    while (dut.ctrl_rst !== 1'b0 || eth_rst_n !== 1'b1) @(posedge dut.ctrl_clk);
    while (dut.ctrl_rst === 1'b0 && eth_rst_n === 1'b1 && phy_waiting()) @(posedge dut.ctrl_clk);
    $display("[%0t] PHY wait ends %0d ctrl cycles (%0.3f ms) after eth_rst_n rose", $time, phy_wait_cycles,
             ($realtime - phy_rise_time) / 1.0e6);
    check(dut.ctrl_rst === 1'b0 && eth_rst_n === 1'b1 && phy_wait_cycles == expected,
          $sformatf("PHY wait of %0d ctrl cycles after eth_rst_n rose, expected %0d", phy_wait_cycles,
                    expected));
`else
    check(1'b0, $sformatf("PHY wait of %0d ctrl cycles expected, but only the build with rdp_top's counts counts it",
                          expected));
`endif
endtask

// ---------------------------------------------------------------------------
// Host steps
// ---------------------------------------------------------------------------

task automatic phy_count_check(input string name, input int expected);
    int seen;
    case (name)
        "resets": seen = phy_resets - mark_resets;
        "reads":  seen = phy_reads - mark_reads;
        "writes": seen = phy_writes - mark_writes;
        "other":  seen = phy_other - mark_other;
        "rises":  seen = mdc_rises - mark_rises;
        "frames": seen = log_start.size() - mark_frames;
        default:  $fatal(1, "host.txt: no PHY count %s", name);
    endcase
    check(seen == expected, $sformatf("PHY %s since the mark: %0d, expected %0d", name, seen, expected));
endtask

task automatic phy_step(input string op, input int fd, output bit known);
    int    count, a, b, c, d, e, f, g;
    string name;
    known = 1'b1;
    case (op)
        "phy_set": begin
            count = $fscanf(fd, "%d %h", a, b);
            phy_regs[a] = 16'(b);
        end
        "phy_link": begin
            count = $fscanf(fd, "%d", a);
            phy_link = a != 0;
            $display("[%0t] PHY link %s", $time, phy_link ? "up" : "down");
        end
        "phy_delay": begin
            count = $fscanf(fd, "%d", a);
            if (a < 0 || a > PHY_DELAY_MAX_NS) $fatal(1, "host.txt: PHY delay %0d ns outside 0 to 300", a);
            phy_delay_ns = a;
        end
        "phy_address": begin
            count = $fscanf(fd, "%d", a);
            phy_address = a;
        end
        "phy_expect": begin
            count = $fscanf(fd, "%d %h %h", a, b, c);
            check((phy_read_value(a) & 16'(c)) == (16'(b) & 16'(c)),
                  $sformatf("PHY register %0d is 0x%04x, expected 0x%04x under mask 0x%04x", a,
                            phy_read_value(a), b, c));
        end
        "phy_mark": begin
            mark_resets = phy_resets;
            mark_reads  = phy_reads;
            mark_writes = phy_writes;
            mark_other  = phy_other;
            mark_rises  = mdc_rises;
            mark_frames = log_start.size();
        end
        "phy_count": begin
            count = $fscanf(fd, "%s %d", name, a);
            phy_count_check(name, a);
        end
        "phy_wait_burst": begin
            a = mdc_bursts;
            while (mdc_bursts == a) #10;
        end
        "phy_wait_ready": begin
            while (!phy_active()) #100;
        end
        "finish_write_timed": begin
            count = $fscanf(fd, "%h %h %h", a, b, c);
            command_request = $realtime + SPI_HALF_NS;
            spi_end();
            expect_status("timed write", spi_in[71 - 56 -: 8], a, b, c);
        end
        "mdio_wait": begin
            count = $fscanf(fd, "%d %d %d %d %d", a, b, c, d, e);
            mdio_wait(a != 0, b, c, d, e);
        end
        "mdio_cut": begin
            count = $fscanf(fd, "%d %s %d %d", a, name, b, c);
            mdio_cut(a, name, b, c);
        end
        "ctrl_reset": begin
            count = $fscanf(fd, "%s %d", name, a);
            ctrl_reset_pulse(name, a);
        end
        "pll_b_loss": begin
            count = $fscanf(fd, "%d", a);
            pll_b_loss(a);
        end
        "arm_event_reset": begin
            count = $fscanf(fd, "%d %s %d %d", a, name, b, c);
            reset_asserted = 1'b0;
            armed_busy     = 1'b1;
            fork
                event_reset(a, name, b, c);
            join_none
        end
        "wait_reset": begin
            wait (reset_asserted);
        end
        "ctrl_race": begin
            count = $fscanf(fd, "%d %h %h %d %d %h %h", a, b, c, d, e, f, g);
            ctrl_race(a != 0, b, c, d, e, f, g);
        end
        "finish_stated": begin
            count = $fscanf(fd, "%d %d %d %d %h %h", a, b, c, d, e, f);
            finish_stated(a != 0, b, c, d, e, f);
        end
        "toggles": begin
            count = $fscanf(fd, "%h", a);
            b = {dut.arp_dropped_toggle, dut.link_restart_toggle, dut.frame_dropped_toggle,
                 dut.frame_output_toggle};
            check(a == b, $sformatf("event toggles of IRQ_STATUS bits 3 to 0 are %04b, expected %04b", b, a));
        end
        "phy_low_count": begin
            count = $fscanf(fd, "%d", a);
            phy_low_count(a);
        end
        "phy_wait_count": begin
            count = $fscanf(fd, "%d", a);
            phy_wait_count(a);
        end
        "in_reset": begin
            count = $fscanf(fd, "%d %d", a, b);
            check(domain_in_reset(a) == 1'(b), $sformatf("%s %s reset", domain_name[a],
                                                         b != 0 ? "has left its" : "is in"));
        end
        default: known = 1'b0;
    endcase
endtask
