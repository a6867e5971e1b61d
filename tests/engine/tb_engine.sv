// ============================================================================
// tb_engine.sv
// Engine testbench with a behavioural cube
// ============================================================================

`timescale 1ns / 1ps

module tb_engine;

    parameter int VARIANT = `RDP_VARIANT;

    // Set if a cube write registered before the proc reset must be
    // completed in the first reset cycle; clear if it may be left to the
    // cube writer's port ownership
    parameter bit RESET_WRITE_COMPLETES = 1'b0;

    localparam int NTX    = (VARIANT == 2) ? 3  : 2;
    localparam int ND     = (VARIANT == 2) ? 64 : (VARIANT == 1) ? 32  : 8;
    localparam int NR     = (VARIANT == 2) ? 64 : (VARIANT == 1) ? 192 : 8;
    localparam int WORDS  = 6144;
    localparam int LANES  = 8;
    localparam int USED   = NTX * ND * NR / 2;

    localparam logic [9:0] ADDR_STATUS = 10'h002;
    localparam logic [9:0] ADDR_COMMIT = 10'h004;

    // ---------------------------------------------------------------------------
    // Engine
    // ---------------------------------------------------------------------------

    logic           clk = 1'b0;
    logic           rst = 1'b1;
    logic           cfg_rst = 1'b1;
    logic [1:0]     geom_variant, geom_ntx;
    logic [6:0]     geom_nd;
    logic [7:0]     geom_nr, geom_nc;
    logic [12:0]    geom_map_words;
    logic           fill_start = 1'b0;
    logic           pass_start = 1'b0;
    logic           pass_done;
    logic [15:0]    cell_count, sat_count;
    logic [12:0]    cube_raddr, cube_waddr;
    logic [255:0]   cube_rdata, cube_wdata;
    logic [7:0]     cube_we;
    logic           map_we, cell_we, cvec_we;
    logic [12:0]    map_addr;
    logic [15:0]    map_data;
    logic [7:0]     cell_addr;
    logic [35:0]    cell_data;
    logic [9:0]     cvec_addr;
    logic [127:0]   cvec_data;
    logic [9:0]     reg_addr = '0;
    logic [31:0]    reg_wdata = '0;
    logic           reg_write = 1'b0;
    logic           reg_read = 1'b0;
    logic           reg_done, reg_error;
    logic [31:0]    reg_rdata;

    logic           map_we_out, cell_we_out, cvec_we_out, pass_done_out;

    // NETLIST selects the flattened Yosys netlist of the engine, without the
    // checks that look inside it
`ifdef NETLIST
    rdp_engine_netlist dut (
`else
    rdp_engine #(.VARIANT(VARIANT)) dut (
`endif
        .*,
        .map_we    (map_we_out),
        .cell_we   (cell_we_out),
        .cvec_we   (cvec_we_out),
        .pass_done (pass_done_out)
    );

    always #4.444 clk = !clk;

    // ---------------------------------------------------------------------------
    // Planted faults of the self-test, applied to the strobes as seen here
    // ---------------------------------------------------------------------------

    logic [3:0]     strobes_out;
    logic [3:0]     strobes_stretched = '0;
    logic           rst_seen = 1'b1;

    assign strobes_out = {map_we_out, cell_we_out, cvec_we_out, pass_done_out};

    // The strobes of the first proc reset cycle, repeated in the second
    always @(posedge clk) begin
        rst_seen          <= rst;
        strobes_stretched <= (rst && !rst_seen) ? strobes_out : 4'b0;
    end

`ifdef ENGINE_FAULT_GATED
    assign {map_we, cell_we, cvec_we, pass_done} = strobes_out & {4{!rst}};
`elsif ENGINE_FAULT_RESET_WRITE
    assign {map_we, cell_we, cvec_we, pass_done} = strobes_out | strobes_stretched;
`else
    assign {map_we, cell_we, cvec_we, pass_done} = strobes_out;
`endif

    // ---------------------------------------------------------------------------
    // Behavioural cube: read data 4 cycles after the address, writes land
    // at the end of the second cycle after the write port
    // ---------------------------------------------------------------------------

    logic [31:0]    cube [LANES * WORDS];
    logic [12:0]    read_1;
    logic           read_live_1;
    logic [255:0]   read_2, read_3;
    logic [12:0]    write_addr_1, write_addr_2;
    logic [7:0]     write_en_1, write_en_2;
    logic [255:0]   write_data_1, write_data_2;
    int             errors = 0;
    bit             in_pass = 1'b0;
    int             written [LANES][WORDS];
    longint         cycle = 0;
    string          dir;

    always @(posedge clk)
        cycle++;

    always @(posedge clk) begin
        read_1      <= cube_raddr;
`ifdef NETLIST
        read_live_1 <= 1'b0;
`else
        read_live_1 <= dut.stream_sample[1] || dut.gather_valid[2];
`endif
        for (int l = 0; l < LANES; l++)
            read_2[32*l +: 32] <= cube[l * WORDS + int'(read_1)];
        read_3     <= read_2;
        cube_rdata <= read_3;

        write_addr_1 <= cube_waddr;
        write_en_1   <= cube_we;
        write_data_1 <= cube_wdata;
        write_addr_2 <= write_addr_1;
        write_en_2   <= write_en_1;
        write_data_2 <= write_data_1;
        for (int l = 0; l < LANES; l++) begin
            if (write_en_2[l]) begin
                cube[l * WORDS + int'(write_addr_2)] <= write_data_2[32*l +: 32];
                if (write_addr_2 == read_1 && read_live_1) begin
                    errors++;
                    $display("ERROR cube read and write of address %0d in one edge", read_1);
                end
            end
        end
    end

    // Read-phase reads must never see a written address, and every cube
    // word of the frame is written exactly once
    always @(posedge clk) begin
`ifndef NETLIST
        if (dut.stream_sample[1]) begin
            for (int l = 0; l < LANES; l++) begin
                if (written[l][cube_raddr] != 0) begin
                    errors++;
                    $display("ERROR read of written address %0d lane %0d", cube_raddr, l);
                end
            end
        end
`endif
        for (int l = 0; l < LANES; l++) begin
            if (cube_we[l]) begin
                if (!in_pass) begin
                    errors++;
                    $display("ERROR cube write outside a pass");
                end
                written[l][cube_waddr]++;
            end
        end
    end

    // The engine's fixed latencies of the correction and magnitude units
    // must match the units, and every lane must run in step with lane 0
`ifndef NETLIST
    // The lanes register the proc reset, so their flags may trail it
    int since_reset = 0;

    always @(posedge clk) begin
        since_reset = rst ? 0 : since_reset + 1;
        for (int l = 0; l < LANES && since_reset > 2; l++) begin
            if (dut.fixed_valid[l] !== dut.writeback_valid[dut.AT_FIXED]
                || dut.mag_valid[l] !== dut.slots[dut.AT_MAG].valid
                || dut.fft_valid[l] !== dut.fft_valid[0]
                || (dut.fft_valid[0] && dut.fft_pos[l] !== dut.fft_pos[0])) begin
                errors++;
                $display("ERROR lane %0d out of step with the slot timing at cycle %0d", l, cycle);
            end
        end
    end
`endif

    // Both profile entries of a pair are read in its first round, and must
    // be in place at the pair's first check, whatever the host reads
`ifndef NETLIST
    always @(posedge clk) begin
        if (!rst && dut.check_slot.valid && dut.check_slot.last_tx
            && (dut.profile_loading
                || dut.u_profile.pair_held != dut.check_slot.pair[dut.PROFILE_INDEX-2:0])) begin
            errors++;
            $display("ERROR profile entries of pair %0d not loaded at its check, cycle %0d",
                     dut.check_slot.pair, cycle);
        end
    end
`endif

    // ---------------------------------------------------------------------------
    // Write strobes and pass_done are registered levels
    // ---------------------------------------------------------------------------

    // Every change must fall on a rising clock edge, so none follows the
    // proc reset or any other input within a cycle
    realtime        edge_time = 0.0;

    always @(posedge clk)
        edge_time = $realtime;

    always @(map_we, cell_we, cvec_we, pass_done, cube_we) begin
        if (cycle > 0 && $realtime != edge_time) begin
            errors++;
            $display("ERROR strobe change between clock edges at cycle %0d: map %b cell %b cvec %b done %b cube %b",
                     cycle, map_we, cell_we, cvec_we, pass_done, cube_we);
        end
    end

    // ---------------------------------------------------------------------------
    // Writes in the proc reset
    // ---------------------------------------------------------------------------

    // What the engine presents just after each edge outside the reset is
    // held. The first reset cycle may carry only that, and it is recorded
    // for the model check. No write and no pass_done follow. The power-up
    // reset is not checked.
    logic [7:0]     held_we;
    logic [12:0]    held_addr;
    logic [255:0]   held_data;
    logic           held_map, held_cell, held_cvec, held_done;
    logic [12:0]    held_map_addr;
    logic [15:0]    held_map_data;
    logic [7:0]     held_cell_addr;
    logic [35:0]    held_cell_data;
    logic [9:0]     held_cvec_addr;
    logic [127:0]   held_cvec_data;
    int             reset_cycles = 0;
    bit             released_once = 1'b0;
    string          reset_records [$];

    // A write strobe in the first reset cycle must be the held one
    function automatic void check_held(input string what, input logic we, input logic held,
                                       input int addr, input int held_addr,
                                       input logic [255:0] data, input logic [255:0] held_data);
        if (we !== held || (we && (addr != held_addr || data !== held_data))) begin
            errors++;
            $display("ERROR first proc reset cycle %s write %b at %0d, held %b at %0d",
                     what, we, addr, held, held_addr);
        end
        if (we)
            reset_records.push_back($sformatf("%s 0 %0d %0h", what, addr, data));
    endfunction

    always @(posedge clk) begin
        if (rst && released_once) begin
            reset_cycles++;
            if (reset_cycles == 1) begin
                if (cube_we != 0 && (cube_we !== held_we || cube_waddr !== held_addr
                                     || cube_wdata !== held_data)) begin
                    errors++;
                    $display("ERROR first proc reset cycle writes lanes %b at %0d, held write lanes %b at %0d",
                             cube_we, cube_waddr, held_we, held_addr);
                end
                if (RESET_WRITE_COMPLETES && cube_we !== held_we) begin
                    errors++;
                    $display("ERROR write held at the proc reset (lanes %b at %0d) not completed in its first cycle",
                             held_we, held_addr);
                end
                check_held("map", map_we, held_map, map_addr, held_map_addr, 256'(map_data),
                           256'(held_map_data));
                check_held("cell", cell_we, held_cell, cell_addr, held_cell_addr, 256'(cell_data),
                           256'(held_cell_data));
                check_held("cvec", cvec_we, held_cvec, cvec_addr, held_cvec_addr, 256'(cvec_data),
                           256'(held_cvec_data));
                if (pass_done !== held_done) begin
                    errors++;
                    $display("ERROR first proc reset cycle pass_done %b, held %b", pass_done, held_done);
                end

                if (cube_we != 0)
                    reset_records.push_back($sformatf("cube %02h %0d %064h", cube_we, cube_waddr, cube_wdata));
                if (pass_done)
                    reset_records.push_back("done 0 0 0");
            end else if (cube_we != 0 || map_we || cell_we || cvec_we || pass_done) begin
                errors++;
                $display("ERROR proc reset cycle %0d: map %b cell %b cvec %b done %b cube %b",
                         reset_cycles, map_we, cell_we, cvec_we, pass_done, cube_we);
            end
        end else begin
            reset_cycles = 0;
        end
        #1;
        if (!rst) begin
            released_once  = 1'b1;
            held_we        = cube_we;
            held_addr      = cube_waddr;
            held_data      = cube_wdata;
            held_map       = map_we;
            held_map_addr  = map_addr;
            held_map_data  = map_data;
            held_cell      = cell_we;
            held_cell_addr = cell_addr;
            held_cell_data = cell_data;
            held_cvec      = cvec_we;
            held_cvec_addr = cvec_addr;
            held_cvec_data = cvec_data;
            held_done      = pass_done;
        end
    end

    // ---------------------------------------------------------------------------
    // Output buffers
    // ---------------------------------------------------------------------------

    logic [15:0]    map_mem  [8192];
    int             map_hits [8192];
    logic [35:0]    cell_mem [256];
    int             cell_hits[256];
    logic [127:0]   cvec_mem [1024];
    int             cvec_hits[1024];
    int             late_writes = 0;

    always @(posedge clk) begin
        if (map_we) begin
            map_mem[map_addr] <= map_data;
            map_hits[map_addr]++;
        end
        if (cell_we) begin
            cell_mem[cell_addr] <= cell_data;
            cell_hits[cell_addr]++;
        end
        if (cvec_we) begin
            cvec_mem[cvec_addr] <= cvec_data;
            cvec_hits[cvec_addr]++;
        end
        if (!in_pass && (map_we || cell_we || cvec_we || cube_we != 0 || pass_done)) begin
            late_writes++;
            $display("late write at cycle %0d: map %b cell %b cvec %b cube %b done %b",
                     cycle, map_we, cell_we, cvec_we, cube_we, pass_done);
        end
    end

    task automatic clear_outputs();
        for (int l = 0; l < LANES; l++)
            for (int a = 0; a < WORDS; a++)
                written[l][a] = 0;
        for (int a = 0; a < 8192; a++) begin
            map_mem[a]  = '0;
            map_hits[a] = 0;
        end
        for (int i = 0; i < 256; i++) begin
            cell_mem[i]  = '0;
            cell_hits[i] = 0;
        end
        for (int i = 0; i < 1024; i++) begin
            cvec_mem[i]  = '0;
            cvec_hits[i] = 0;
        end
    endtask

    // ---------------------------------------------------------------------------
    // Register access, done exactly three cycles after the strobe
    // ---------------------------------------------------------------------------

    // Edge that timed measurements count from: the strobe edge of the last
    // accepted commit, or the first edge after the last reset
    longint         mark = 0;
    longint         strobe_edge;
    int             measured [string];

    // A read armed by the script strobes in the first cycle after the next
    // reset, so its access skips the wait for a falling edge
    bit             armed = 1'b0;
    bit             strobe_now = 1'b0;
    logic [9:0]     armed_addr;
    logic [31:0]    armed_value;
    logic           armed_error;

    task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error);
        if (!strobe_now)
            @(negedge clk);
        strobe_now = 1'b0;
        reg_addr  = addr;
        reg_wdata = data;
        reg_write = write;
        reg_read  = !write;
        strobe_edge = cycle + 1;
        @(negedge clk);
        reg_write = 1'b0;
        reg_read  = 1'b0;
        reg_addr  = 10'h3FF;
        reg_wdata = 32'hDEADBEEF;
        if (reg_done) begin
            errors++;
            $display("ERROR reg_done one cycle after the strobe");
        end
        @(negedge clk);
        if (reg_done) begin
            errors++;
            $display("ERROR reg_done two cycles after the strobe");
        end
        @(negedge clk);
        if (!reg_done) begin
            errors++;
            $display("ERROR reg_done missing three cycles after the strobe, address %h", addr);
        end
        rdata = reg_rdata;
        error = reg_error;
        @(negedge clk);
        if (reg_done) begin
            errors++;
            $display("ERROR reg_done longer than one cycle");
        end
    endtask

    task automatic expect_read(input logic [9:0] addr, input logic [31:0] value,
                               input logic error_expected);
        logic [31:0] rdata;
        logic        error;
        access(1'b0, addr, '0, rdata, error);
        if (error !== error_expected || (!error_expected && rdata !== value)) begin
            errors++;
            $display("ERROR read %h at cycle %0d: got %h error %b, expected %h error %b",
                     addr, cycle, rdata, error, value, error_expected);
        end
    endtask

    task automatic expect_write(input logic [9:0] addr, input logic [31:0] value,
                                input logic error_expected);
        logic [31:0] rdata;
        logic        error;
        access(1'b1, addr, value, rdata, error);
        if (error !== error_expected) begin
            errors++;
            $display("ERROR write %h at cycle %0d: error %b, expected %b", addr, cycle, error,
                     error_expected);
        end
        if (addr == ADDR_COMMIT && error === 1'b0)
            mark = strobe_edge;
    endtask

    // Status read in every cycle until it matches; the strobe edge of the
    // first matching read, counted from the mark, is measured
    task automatic watch(input string name, input logic [31:0] mask, input logic [31:0] value,
                         input int limit);
        longint strobes [$];
        bit     found = 1'b0;
        for (int i = 0; i < limit + 3 && !found; i++) begin
            @(negedge clk);
            if (i >= 3) begin
                if (reg_done !== 1'b1 || reg_error !== 1'b0) begin
                    errors++;
                    $display("ERROR status read of cycle %0d: done %b error %b", strobes[i - 3],
                             reg_done, reg_error);
                end
                if ((reg_rdata & mask) == value) begin
                    measured[name] = int'(strobes[i - 3] - mark);
                    found = 1'b1;
                end
            end
            reg_addr = ADDR_STATUS;
            reg_read = (i < limit) && !found;
            if (reg_read)
                strobes.push_back(cycle + 1);
        end
        reg_read = 1'b0;
        reg_addr = 10'h3FF;
        if (!found) begin
            errors++;
            $display("ERROR %s: status never %h under mask %h within %0d cycles", name, value, mask,
                     limit);
        end
        repeat (3) @(negedge clk);
    endtask

    // Called at the falling edge that ends a reset
    task automatic read_armed();
        if (!armed)
            return;
        armed      = 1'b0;
        strobe_now = 1'b1;
        expect_read(armed_addr, armed_value, armed_error);
        if (strobe_edge != mark) begin
            errors++;
            $display("ERROR armed read at edge %0d, first edge after the reset %0d", strobe_edge, mark);
        end
    endtask

    task automatic pulse_fill();
        @(negedge clk);
        fill_start = 1'b1;
        @(negedge clk);
        fill_start = 1'b0;
    endtask

    // ---------------------------------------------------------------------------
    // Resets and passes
    // ---------------------------------------------------------------------------

    // Called at a falling edge; the reset covers the next `hold` rising edges
    task automatic apply_reset(input string kind, input int hold);
        rst = 1'b1;
        if (kind == "ctrl")
            cfg_rst = 1'b1;
        repeat (hold) @(negedge clk);
        rst     = 1'b0;
        cfg_rst = 1'b0;
        mark    = cycle + 1;
        read_armed();
    endtask

    // Reset whose first edge is `offset` edges after the mark, plus a
    // measured interval unless the base is "-"
    task automatic reset_at(input string kind, input string base, input int offset,
                            input int hold);
        longint target;
        target = mark + offset;
        if (base != "-") begin
            if (!measured.exists(base)) begin
                errors++;
                $display("ERROR reset_at: nothing measured as %s", base);
                return;
            end
            target += measured[base];
        end
        if (cycle + 1 > target) begin
            errors++;
            $display("ERROR reset_at: edge %0d has passed, now %0d", target, cycle);
            return;
        end
        while (cycle + 1 < target)
            @(negedge clk);
        apply_reset(kind, hold);
    endtask

    longint         start_cycle;

    task automatic start_pass();
        $readmemh({dir, "/cube_in.hex"}, cube);
        clear_outputs();
        @(negedge clk);
        in_pass     = 1'b1;
        pass_start  = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        pass_start = 1'b0;
    endtask

    task automatic run_pass(input string name);
        longint done_cycle;
        start_pass();
        while (!pass_done) begin
            if (cycle - start_cycle > 200000) begin
                errors++;
                $display("ERROR %s: pass_done missing", name);
                break;
            end
            @(negedge clk);
        end
        done_cycle = cycle;
        @(negedge clk);
        if (pass_done) begin
            errors++;
            $display("ERROR %s: pass_done longer than one cycle", name);
        end
        repeat (4) @(negedge clk);
        in_pass = 1'b0;
        measured[{"cycles.", name}] = int'(done_cycle - start_cycle);
        dump_results(name);
    endtask

    // Waits `count` cycles, or up to the falling edge after the count-th
    // cube write, the count-th map, cell or cell-vector write or pass_done
    task automatic wait_event(input string name, input string point, input int count);
        int seen;
        bit hit;
        seen = 0;
        if (point == "cycles") begin
            repeat (count) @(negedge clk);
            return;
        end
        for (int guard = 0; seen < count && guard < 200000; guard++) begin
            @(negedge clk);
            case (point)
                "writes": hit = cube_we != 0;
                "map":    hit = map_we;
                "cell":   hit = cell_we;
                "cvec":   hit = cvec_we;
                "done":   hit = pass_done;
                default:  hit = 1'b1;
            endcase
            if (hit)
                seen++;
        end
        if (seen < count) begin
            errors++;
            $display("ERROR %s: %0d of %0d %s events", name, seen, count, point);
        end
    endtask

    // Pass cut by a proc reset held for `hold` edges. The reset asserts
    // `delay` cycles after the event that wait_event waits for, in the
    // cycle of that write or pass_done with no delay.
    task automatic abort_pass(input string name, input string point, input int count,
                              input int hold, input int delay);
        int  f;
        start_pass();
        wait_event(name, point, count);
        repeat (delay) @(negedge clk);

        reset_records.delete();
        rst = 1'b1;
        @(posedge clk);
        #1;
        in_pass = 1'b0;
        late_writes = 0;
        repeat (hold) @(negedge clk);
        rst  = 1'b0;
        mark = cycle + 1;
        read_armed();

        f = $fopen({dir, "/", name, "/reset_writes.txt"}, "w");
        foreach (reset_records[i])
            $fdisplay(f, "%s", reset_records[i]);
        $fclose(f);

        repeat (USED + 2000) @(negedge clk);
        if (late_writes != 0) begin
            errors++;
            $display("ERROR %s: %0d writes or pass_done after the proc reset", name, late_writes);
        end
    endtask

    // ---------------------------------------------------------------------------
    // Script
    // ---------------------------------------------------------------------------

    task automatic run_script();
        int          f, fields;
        string       command, name, kind, base;
        logic [31:0] addr, value, mask, error;
        int          count, offset, hold, limit;

        f = $fopen({dir, "/script.txt"}, "r");
        if (f == 0) begin
            errors++;
            $display("ERROR cannot open %s/script.txt", dir);
            return;
        end
        while ($fscanf(f, "%s", command) == 1) begin
            case (command)
                "read": begin
                    fields = $fscanf(f, "%h %h %h", addr, value, error);
                    expect_read(10'(addr), value, error[0]);
                end
                "write": begin
                    fields = $fscanf(f, "%h %h %h", addr, value, error);
                    expect_write(10'(addr), value, error[0]);
                end
                "fill":
                    pulse_fill();
                "fill_commit": begin
                    fields = $fscanf(f, "%h", error);
                    fork
                        pulse_fill();
                        expect_write(ADDR_COMMIT, 0, error[0]);
                    join
                end
                "fill_write": begin
                    fields = $fscanf(f, "%h %h %h", addr, value, error);
                    fork
                        pulse_fill();
                        expect_write(10'(addr), value, error[0]);
                    join
                end
                "pass_write": begin
                    fields = $fscanf(f, "%s %s %d %d %h %h %h", name, kind, count, offset, addr,
                                     value, error);
                    fork
                        run_pass(name);
                        begin
                            wait_event(name, kind, count);
                            repeat (offset) @(negedge clk);
                            expect_write(10'(addr), value, error[0]);
                        end
                    join
                end
                "pass_reads": begin
                    fields = $fscanf(f, "%s %h %h %d", name, addr, value, count);
                    fork
                        run_pass(name);
                        repeat (count)
                            expect_read(10'(addr), value, 1'b0);
                    join
                end
                "idle": begin
                    fields = $fscanf(f, "%d", count);
                    repeat (count) @(negedge clk);
                end
                "reset": begin
                    fields = $fscanf(f, "%s %d", kind, hold);
                    apply_reset(kind, hold);
                end
                "reset_at": begin
                    fields = $fscanf(f, "%s %s %d %d", kind, base, offset, hold);
                    reset_at(kind, base, offset, hold);
                end
                "watch": begin
                    fields = $fscanf(f, "%s %h %h %d", name, mask, value, limit);
                    watch(name, mask, value, limit);
                end
                "pass": begin
                    fields = $fscanf(f, "%s", name);
                    run_pass(name);
                end
                "abort": begin
                    fields = $fscanf(f, "%s %s %d %d %d", name, kind, count, hold, offset);
                    abort_pass(name, kind, count, hold, offset);
                end
                "arm_read": begin
                    fields = $fscanf(f, "%h %h %h", addr, value, error);
                    armed       = 1'b1;
                    armed_addr  = 10'(addr);
                    armed_value = value;
                    armed_error = error[0];
                end
                default: begin
                    errors++;
                    $display("ERROR unknown script command %s", command);
                    break;
                end
            endcase
        end
        $fclose(f);
    endtask

    initial begin
        int f;

        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR no +dir");
            $finish;
        end

        repeat (4) @(negedge clk);
        rst     = 1'b0;
        cfg_rst = 1'b0;
        repeat (2) @(negedge clk);

`ifndef NETLIST
        if (dut.FFT_LATENCY != dut.g_lane[0].u_lane.u_fft.LATENCY
            || dut.CORRECT_LATENCY != dut.g_lane[0].u_lane.u_correct.LATENCY
            || dut.MAGNITUDE_LATENCY != dut.g_lane[0].u_lane.u_magnitude.LATENCY) begin
            errors++;
            $display("ERROR engine latencies differ from the units'");
        end
`endif

        if (geom_variant != 2'(VARIANT) || geom_ntx != 2'(NTX) || geom_nd != 7'(ND)
            || geom_nr != 8'(NR) || geom_nc != 8'(NTX * ND) || geom_map_words != 13'(NR * ND)) begin
            errors++;
            $display("ERROR geometry outputs");
        end

        run_script();
        if (armed) begin
            errors++;
            $display("ERROR read of %h armed for a reset that never came", armed_addr);
        end

        f = $fopen({dir, "/tb_result.txt"}, "w");
        $fdisplay(f, "errors %0d", errors);
        foreach (measured[name])
            $fdisplay(f, "%s %0d", name, measured[name]);
        $fclose(f);
        $display("testbench errors %0d", errors);
        $finish;
    end

    // ---------------------------------------------------------------------------
    // Result files
    // ---------------------------------------------------------------------------

    task automatic dump_results(input string name);
        int    f;
        string path;
        path = {dir, "/", name};

        f = $fopen({path, "/cube_out.hex"}, "w");
        for (int l = 0; l < LANES; l++)
            for (int a = 0; a < WORDS; a++)
                $fdisplay(f, "%08h %0d", cube[l * WORDS + a], written[l][a]);
        $fclose(f);

        f = $fopen({path, "/map.hex"}, "w");
        for (int a = 0; a < NR * ND; a++)
            $fdisplay(f, "%04h %0d", map_mem[a], map_hits[a]);
        for (int a = NR * ND; a < 8192; a++)
            if (map_hits[a] != 0) begin
                errors++;
                $display("ERROR map write beyond the map at %0d", a);
            end
        $fclose(f);

        f = $fopen({path, "/cells.hex"}, "w");
        for (int i = 0; i < 256; i++)
            $fdisplay(f, "%09h %0d", cell_mem[i], cell_hits[i]);
        $fclose(f);

        f = $fopen({path, "/cvec.hex"}, "w");
        for (int i = 0; i < 1024; i++)
            $fdisplay(f, "%032h %0d", cvec_mem[i], cvec_hits[i]);
        $fclose(f);

        f = $fopen({path, "/counts.txt"}, "w");
        $fdisplay(f, "cell_count %0d", cell_count);
        $fdisplay(f, "sat_count %0d", sat_count);
        $fclose(f);
    endtask

endmodule
