// ============================================================================
// tb_link.svh
// Sensor link driver for the top-level testbench
// ============================================================================

// ---------------------------------------------------------------------------
// Stream and events
// ---------------------------------------------------------------------------

localparam real BIT_NS = 1000.0 / 480.0;

int           stream_kind[$];           // 0 idle run, 1 word, 2 hold
int           stream_arg[$];
logic [127:0] stream_words[$];          // pair 0 in bits 31..0

int           event_word[$];
int           event_kind[$];            // 0 stop, 1 corrupt, 2 slip
int           event_a[$];               // corrupt: pair, 4 the frame pair
int           event_b[$];

int           frame_last_sample[$];
int           frame_number[$];
bit           frame_passes[$];

int           event_cursor         = 0;
int           link_word            = -1;
real          link_word_start      = 0.0;      // first bit of link_word
bit           link_done            = 1'b0;
bit           go_flag[0:63];
int           link_stop_request_ns = 0;
bit           link_stopped         = 1'b0;
real          link_resume_time     = 0.0;
real          pass_reference[$];
int           pass_reference_frame[$];

real          link_bit_start;
real          link_ppm_start;
real          link_ppm_end;
int           stream_total;

task automatic load_stream(input string dir);
    int    fd, count;
    string token;
    logic [31:0] w0, w1, w2, w3;

    fd = $fopen({dir, "/link.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/link.txt", dir);
    forever begin
        count = $fscanf(fd, "%s", token);
        if (count != 1) begin
            check(1'b0, "link.txt ends without its end line");
            break;
        end
        if (token == "E") break;
        if (token == "I") begin
            count = $fscanf(fd, "%d", w0);
            stream_kind.push_back(0); stream_arg.push_back(int'(w0)); stream_words.push_back('0);
        end else if (token == "W") begin
            count = $fscanf(fd, "%h %h %h %h", w0, w1, w2, w3);
            if (count != 4) $fatal(1, "link.txt: bad word line");
            stream_kind.push_back(1); stream_arg.push_back(0); stream_words.push_back({w3, w2, w1, w0});
        end else if (token == "H") begin
            count = $fscanf(fd, "%d", w0);
            if (w0 > 63) $fatal(1, "link.txt: hold %0d outside 0 to 63", w0);
            stream_kind.push_back(2); stream_arg.push_back(int'(w0)); stream_words.push_back('0);
        end else begin
            $fatal(1, "link.txt: unknown line kind %s", token);
        end
    end
    $fclose(fd);

    fd = $fopen({dir, "/events.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/events.txt", dir);
    forever begin
        int word, a, b;
        count = $fscanf(fd, "%d %s", word, token);
        if (count != 2) begin
            check(1'b0, "events.txt ends without its end line");
            break;
        end
        if (token == "end") break;
        if (token == "stop") begin
            count = $fscanf(fd, "%d", a);
            event_word.push_back(word); event_kind.push_back(0); event_a.push_back(a); event_b.push_back(0);
        end else if (token == "corrupt") begin
            count = $fscanf(fd, "%d %d", a, b);
            if (count != 2 || a < 0 || a > 4 || b < 0 || b > 31)
                $fatal(1, "events.txt: corrupt needs a pair 0 to 4 and a bit 0 to 31");
            event_word.push_back(word); event_kind.push_back(1); event_a.push_back(a); event_b.push_back(b);
        end else if (token == "slip") begin
            count = $fscanf(fd, "%d", a);
            event_word.push_back(word); event_kind.push_back(2); event_a.push_back(a); event_b.push_back(0);
        end else begin
            $fatal(1, "events.txt: unknown event %s", token);
        end
    end
    $fclose(fd);

    fd = $fopen({dir, "/frames.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/frames.txt", dir);
    forever begin
        int index, number, last, passes;
        count = $fscanf(fd, "%s", token);
        if (count != 1 || token == "E") break;
        count = $fscanf(fd, "%d %d %d %d", index, number, last, passes);
        frame_number.push_back(number);
        frame_last_sample.push_back(last);
        frame_passes.push_back(passes != 0);
    end
    $fclose(fd);
endtask

// ---------------------------------------------------------------------------
// Bit timing
// ---------------------------------------------------------------------------

// Every bit is placed on an absolute time grid, so rounding to the time
// precision never accumulates into a frequency error.
function automatic real link_bit_ns(input int word);
    real ppm;
    ppm = link_ppm_start;
    if (stream_total > 0)
        ppm = link_ppm_start + (link_ppm_end - link_ppm_start) * word / stream_total;
    return BIT_NS / (1.0 + ppm * 1.0e-6);
endfunction

task automatic link_send_bit(input logic frame, input logic [3:0] data, input real bit_ns);
    if (link_bit_start > $realtime)
        #(link_bit_start - $realtime);
    link_frame = frame;
    link_data  = data;
    #(link_bit_start + bit_ns / 2.0 - $realtime);
    link_clk = ~link_clk;
    link_bit_start = link_bit_start + bit_ns;
endtask

task automatic link_send_word(input logic [127:0] words, input logic [31:0] frame, input int word);
    real bit_ns;
    bit_ns = link_bit_ns(word);
    for (int i = 0; i < 32; i++)
        link_send_bit(frame[31 - i], {words[127 - i], words[95 - i], words[63 - i], words[31 - i]}, bit_ns);
endtask

// Extra bit times with the frame pair low, which move every later word
// boundary on the pins by that many bits
task automatic link_slip(input int bits, input int word);
    $display("[%0t] link slips by %0d bits before word %0d", $time, bits, word);
    for (int i = 0; i < bits; i++)
        link_send_bit(1'b0, 4'd0, link_bit_ns(word));
endtask

// The resume time is known when the stop begins, so host steps can be timed
// against it while the clock is still stopped
task automatic link_stop(input int ns);
    if (link_bit_start > $realtime)
        #(link_bit_start - $realtime);
    link_resume_time = $realtime + ns;
    link_stopped = 1'b1;
    #(ns * 1.0);
    link_bit_start   = $realtime;
    link_stopped = 1'b0;
endtask

// ---------------------------------------------------------------------------
// Driver
// ---------------------------------------------------------------------------

localparam logic [127:0] IDLE_WORDS = {4{32'h5A5A5A5A}};
localparam logic [31:0]  FRAME_WORD = 32'hFFFF0000;

task automatic link_word_at(input logic [127:0] clean, input int word);
    logic [127:0] words;
    logic [31:0]  frame;
    words = clean;
    frame = FRAME_WORD;

    while (event_cursor < event_word.size() && event_word[event_cursor] == word) begin
        if (event_kind[event_cursor] == 0) begin
            $display("[%0t] link clock stopped at word %0d for %0d ns", $time, word,
                     event_a[event_cursor]);
            link_stop(event_a[event_cursor]);
        end else if (event_kind[event_cursor] == 2) begin
            link_slip(event_a[event_cursor], word);
        end else if (event_a[event_cursor] == 4) begin
            frame[event_b[event_cursor]] ^= 1'b1;
        end else begin
            words[32 * event_a[event_cursor] + event_b[event_cursor]] ^= 1'b1;
        end
        event_cursor++;
    end
    if (link_stop_request_ns > 0) begin
        $display("[%0t] link clock stopped by the host at word %0d for %0d ns", $time, word,
                 link_stop_request_ns);
        link_stop(link_stop_request_ns);
        link_stop_request_ns = 0;
    end

    link_word       = word;
    link_word_start = link_bit_start;
    link_send_word(words, frame, word);

    for (int f = 0; f < frame_last_sample.size(); f++) begin
        if (frame_last_sample[f] == word && frame_passes[f]) begin
            if (pass_reference.size() != 0)
                check(1'b0, $sformatf("frame %0d was expected to pass before frame %0d ended",
                                      pass_reference_frame[0], frame_number[f]));
            pass_reference.delete();
            pass_reference_frame.delete();
            pass_reference.push_back(link_bit_start);
            pass_reference_frame.push_back(frame_number[f]);
        end
    end
endtask

task automatic link_driver();
    int word;
    word = 0;
    link_bit_start = $realtime + link_phase_ps / 1000.0;
    for (int item = 0; item < stream_kind.size(); item++) begin
        case (stream_kind[item])
            0: for (int n = 0; n < stream_arg[item]; n++) begin
                   link_word_at(IDLE_WORDS, word);
                   word++;
               end
            1: begin
                   link_word_at(stream_words[item], word);
                   word++;
               end
            default: begin
                   $display("[%0t] link holds at word %0d for go %0d", $time, word, stream_arg[item]);
                   while (!go_flag[stream_arg[item]]) begin
                       if (link_stop_request_ns > 0) begin
                           link_stop(link_stop_request_ns);
                           link_stop_request_ns = 0;
                       end
                       link_send_word(IDLE_WORDS, FRAME_WORD, word);
                   end
               end
        endcase
    end
    if (event_cursor != event_word.size())
        check(1'b0, $sformatf("link event at word %0d was never reached", event_word[event_cursor]));
    link_done = 1'b1;
    $display("[%0t] link stream done, %0d words", $time, word);

    // the clock keeps running after the stream
    forever begin
        if (link_stop_request_ns > 0) begin
            link_stop(link_stop_request_ns);
            link_stop_request_ns = 0;
        end
        link_send_word(IDLE_WORDS, FRAME_WORD, word);
    end
endtask

// ---------------------------------------------------------------------------
// Gearing faults
// ---------------------------------------------------------------------------

// The primitive models see every clock edge alike, so a runt pulse on the
// pins cannot put the gearing out of step. Its effect is injected instead:
// a pulse on ALIGNWD holds the divider for one edge clock period, or moves
// one IDDRX2F word one bit later. The forced 0 is never released, because
// a release leaves the forced 1 on a port tied to a constant in this
// simulator.
wire link_eclk    = dut.u_link.u_rx.link_eclk;
wire gearing_stop = dut.u_link.eclk_stop;

int  startup_fault_delay = -1;

task automatic gearing_fault(input int pin);
    case (pin)
        0:       force dut.u_link.u_rx.g_gear[0].u_iddr.ALIGNWD = 1'b1;
        1:       force dut.u_link.u_rx.g_gear[1].u_iddr.ALIGNWD = 1'b1;
        2:       force dut.u_link.u_rx.g_gear[2].u_iddr.ALIGNWD = 1'b1;
        3:       force dut.u_link.u_rx.g_gear[3].u_iddr.ALIGNWD = 1'b1;
        4:       force dut.u_link.u_rx.g_gear[4].u_iddr.ALIGNWD = 1'b1;
        default: force dut.u_link.u_rx.u_clkdiv.ALIGNWD = 1'b1;
    endcase
    repeat (2) @(negedge link_eclk);
    case (pin)
        0:       force dut.u_link.u_rx.g_gear[0].u_iddr.ALIGNWD = 1'b0;
        1:       force dut.u_link.u_rx.g_gear[1].u_iddr.ALIGNWD = 1'b0;
        2:       force dut.u_link.u_rx.g_gear[2].u_iddr.ALIGNWD = 1'b0;
        3:       force dut.u_link.u_rx.g_gear[3].u_iddr.ALIGNWD = 1'b0;
        4:       force dut.u_link.u_rx.g_gear[4].u_iddr.ALIGNWD = 1'b0;
        default: force dut.u_link.u_rx.u_clkdiv.ALIGNWD = 1'b0;
    endcase
    if (pin < 0) begin
        repeat (2) @(posedge dut.u_link.link_sclk);
        #1;
        check(dut.u_link.u_rx.g_gear[0].u_iddr.transfer_clash === 1'b1,
              "divider hold did not put the gearing out of step");
        $display("[%0t] divider held for one edge clock period", $time);
    end else begin
        $display("[%0t] word of link pin %0d moved one bit later", $time, pin);
    end
endtask

// Armed by the host: once the edge clock restarts at the end of the next
// gearing start-up, wait the delay and hold the divider
always @(negedge gearing_stop) begin
    if (startup_fault_delay >= 0) begin
        int delay_ns;
        delay_ns = startup_fault_delay;
        startup_fault_delay = -1;
        $display("[%0t] edge clock restarts, divider hold in %0d ns", $time, delay_ns);
        #(1.0 * delay_ns);
        check(dut.u_link.link_rst === 1'b1, "divider hold came after the link left reset");
        gearing_fault(-1);
    end
end
