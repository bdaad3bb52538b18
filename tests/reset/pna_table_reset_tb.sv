// ------------------------------------------------------------------
// pna_table_reset_tb.sv  Core reset against table writes, timed netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The macros as the routed netlist names them
`define TWIDDLE_MACRO dut.\twiddle.u_sram
`define WINDOW_MACRO  dut.\window.u_sram

module pna_table_reset_tb;

    localparam realtime CLK_PERIOD  = 6.666;
    localparam realtime HOST_PERIOD = 10.0;

    localparam logic [7:0] CMD_TWIDDLE = 8'h02;
    localparam logic [7:0] CMD_WINDOW  = 8'h03;

    localparam int TWIDDLE = 0;
    localparam int WINDOW  = 1;

    // ------------------------------------------------------------------
    // Block under test
    // ------------------------------------------------------------------

    logic        clk;
    logic        host_clk;
    logic        rst_n;
    logic        host_rst_n;
    logic [31:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tuser;
    logic        s_axis_tlast;

    logic        trig_burst_start;
    logic        trig_burst_end;
    logic        trig_holdover;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tuser;
    logic [7:0]  scan_out;

    pna dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tlast     (s_axis_tlast),
        .trig_burst_start (trig_burst_start),
        .trig_burst_end   (trig_burst_end),
        .trig_holdover    (trig_holdover),
        .host_clk         (host_clk),
        .host_rst_n       (host_rst_n),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tready    (1'b1),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        host_clk = 1'b0;
        #(HOST_PERIOD / 4);
        forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
    end

    // ------------------------------------------------------------------
    // Writes seen at the macro pins
    // ------------------------------------------------------------------

    // The time of each write edge of a macro, and every write edge whose strobes, address or data are unknown.
    // The kit's macro model skips a write to an unknown address, so such an edge is counted here.
    bit     armed;
    realtime write_time [2];
    bit     model_write [2];
    int     unknown_writes;

    initial begin
        armed            = 1'b0;
        write_time       = '{-1.0, -1.0};
        model_write      = '{1'b0, 1'b0};
        unknown_writes   = 0;
    end

    task automatic macro_edge(int table_id, logic men, logic wen, logic [1:0] addr_and_data_parity);
        model_write[table_id] = men !== 1'b0 && wen !== 1'b0;
        if (!armed || !model_write[table_id])
            return;
        if (men === 1'b1 && wen === 1'b1 && !$isunknown(addr_and_data_parity)) begin
            write_time[table_id] = $realtime;
            return;
        end
        unknown_writes++;
        $display("WRONG %s write edge at %0.3f ns with men %b wen %b and unknown address or data",
                 table_name(table_id), $realtime, men, wen);
    endtask

    always @(posedge `TWIDDLE_MACRO.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
        macro_edge(TWIDDLE, `TWIDDLE_MACRO.i_SRAM_1P_behavioral_bm_bist.MEN_MUX,
                   `TWIDDLE_MACRO.i_SRAM_1P_behavioral_bm_bist.WEN_MUX,
                   {^`TWIDDLE_MACRO.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX,
                    ^`TWIDDLE_MACRO.i_SRAM_1P_behavioral_bm_bist.DIN_MUX});

    always @(posedge `WINDOW_MACRO.i_SRAM_1P_behavioral_bm_bist.CLK_MUX)
        macro_edge(WINDOW, `WINDOW_MACRO.i_SRAM_1P_behavioral_bm_bist.MEN_MUX,
                   `WINDOW_MACRO.i_SRAM_1P_behavioral_bm_bist.WEN_MUX,
                   {^`WINDOW_MACRO.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX,
                    ^`WINDOW_MACRO.i_SRAM_1P_behavioral_bm_bist.DIN_MUX});


    // ------------------------------------------------------------------
    // Setup and hold at the macro pins
    // ------------------------------------------------------------------

    // The macro model's own checks, conditioned on its strobes, let a strobe fall inside its hold time
    // unreported. So every pin of a write is checked here against the windows of the delay file, from setup
    // before to hold after the clock edge.
    localparam int MEN     = 0;
    localparam int WEN     = 1;
    localparam int ADDRESS = 2;
    localparam int DATA    = 3;

    realtime setup_limit [4];
    realtime hold_limit [4];
    realtime pin_change [2][4];
    logic    strobe_before [2][2];
    realtime clock_edge [2];
    bit      pin_write [2];
    int      window_violations;

    initial begin
        pin_change        = '{'{-1.0e9, -1.0e9, -1.0e9, -1.0e9}, '{-1.0e9, -1.0e9, -1.0e9, -1.0e9}};
        clock_edge        = '{-1.0e9, -1.0e9};
        pin_write         = '{1'b0, 1'b0};
        window_violations = 0;
    end

    function automatic string pin_name(int pin);
        case (pin)
            MEN     : return "A_MEN";
            WEN     : return "A_WEN";
            ADDRESS : return "A_ADDR";
            default : return "A_DIN";
        endcase
    endfunction

    task automatic window_violation(int table_id, int pin, realtime change);
        window_violations++;
        $display("WRONG %s %s changed %+0.3f ns from a write edge at %0.3f ns, window %+0.3f to %+0.3f ns",
                 table_name(table_id), pin_name(pin), change - clock_edge[table_id], clock_edge[table_id],
                 -setup_limit[pin], hold_limit[pin]);
    endtask

    // A strobe that is 1, or that fell within its setup time, may still write at this edge
    task automatic pin_edge(int table_id, logic men, logic wen);
        bit men_possible;
        bit wen_possible;
        clock_edge[table_id] = $realtime;
        men_possible = men !== 1'b0
                     || ($realtime - pin_change[table_id][MEN] < setup_limit[MEN]
                         && strobe_before[table_id][MEN] !== 1'b0);
        wen_possible = wen !== 1'b0
                     || ($realtime - pin_change[table_id][WEN] < setup_limit[WEN]
                         && strobe_before[table_id][WEN] !== 1'b0);
        pin_write[table_id] = armed && men_possible && wen_possible;
        if (!pin_write[table_id])
            return;
        for (int pin = 0; pin < 4; pin++)
            if ($realtime - pin_change[table_id][pin] < setup_limit[pin])
                window_violation(table_id, pin, pin_change[table_id][pin]);
    endtask

    task automatic pin_moved(int table_id, int pin, logic previous);
        realtime since_edge;
        pin_change[table_id][pin] = $realtime;
        if (pin <= WEN)
            strobe_before[table_id][pin] = previous;
        since_edge = $realtime - clock_edge[table_id];
        if (pin_write[table_id] && since_edge < hold_limit[pin] && since_edge > -setup_limit[pin])
            window_violation(table_id, pin, $realtime);
    endtask

    always @(posedge `TWIDDLE_MACRO.A_CLK)
        pin_edge(TWIDDLE, `TWIDDLE_MACRO.A_MEN, `TWIDDLE_MACRO.A_WEN);
    always @(`TWIDDLE_MACRO.A_MEN)
        pin_moved(TWIDDLE, MEN, !`TWIDDLE_MACRO.A_MEN);
    always @(`TWIDDLE_MACRO.A_WEN)
        pin_moved(TWIDDLE, WEN, !`TWIDDLE_MACRO.A_WEN);
    always @(`TWIDDLE_MACRO.A_ADDR)
        pin_moved(TWIDDLE, ADDRESS, 1'bx);
    always @(`TWIDDLE_MACRO.A_DIN)
        pin_moved(TWIDDLE, DATA, 1'bx);

    always @(posedge `WINDOW_MACRO.A_CLK)
        pin_edge(WINDOW, `WINDOW_MACRO.A_MEN, `WINDOW_MACRO.A_WEN);
    always @(`WINDOW_MACRO.A_MEN)
        pin_moved(WINDOW, MEN, !`WINDOW_MACRO.A_MEN);
    always @(`WINDOW_MACRO.A_WEN)
        pin_moved(WINDOW, WEN, !`WINDOW_MACRO.A_WEN);
    always @(`WINDOW_MACRO.A_ADDR)
        pin_moved(WINDOW, ADDRESS, 1'bx);
    always @(`WINDOW_MACRO.A_DIN)
        pin_moved(WINDOW, DATA, 1'bx);

    // ------------------------------------------------------------------
    // Table contents
    // ------------------------------------------------------------------

    logic [31:0] shadow [2][256];

    function automatic logic [31:0] entry(int table_id, int index);
        if (table_id == TWIDDLE)
            return `TWIDDLE_MACRO.i_SRAM_1P_behavioral_bm_bist.memory[index];
        return {16'd0, `WINDOW_MACRO.i_SRAM_1P_behavioral_bm_bist.memory[index]};
    endfunction

    function automatic logic [31:0] width_mask(int table_id);
        return table_id == TWIDDLE ? 32'hFFFF_FFFF : 32'h0000_FFFF;
    endfunction

    function automatic string table_name(int table_id);
        return table_id == TWIDDLE ? "twiddle" : "window";
    endfunction

    // Every entry against the shadow, where the cut entry may also hold its new value. Returns the wrong
    // entries and tells whether the cut entry took the new value.
    int wrong_entries;

    task automatic compare(int cut_table, int cut_index, logic [31:0] new_value, realtime offset, output bit landed);
        landed = 1'b0;
        for (int table_id = 0; table_id < 2; table_id++) begin
            for (int index = 0; index < 256; index++) begin
                logic [31:0] value;
                value = entry(table_id, index);
                if (value === shadow[table_id][index])
                    continue;
                if (table_id == cut_table && index == cut_index && value === new_value) begin
                    landed = 1'b1;
                    continue;
                end
                wrong_entries++;
                if (table_id == cut_table && index == cut_index)
                    $display("WRONG %s[%0d] = %h, old %h, new %h, reset at %+0.3f ns (cut entry)",
                             table_name(table_id), index, value, shadow[table_id][index], new_value, offset);
                else
                    $display("WRONG %s[%0d] = %h, old %h, reset at %+0.3f ns (load of %s[%0d] = %h)",
                             table_name(table_id), index, value, shadow[table_id][index], offset,
                             table_name(cut_table), cut_index, new_value);
                shadow[table_id][index] = value;
            end
        end
        if (landed)
            shadow[cut_table][cut_index] = new_value;
    endtask

    // ------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------

    // Inputs change at the falling edge, half a cycle from the edges that take them
    task automatic beat(logic user, logic last, logic [31:0] data);
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tuser  = user;
        s_axis_tlast  = last;
        s_axis_tdata  = data;
    endtask

    task automatic idle(int cycles);
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = 1'b0;
        s_axis_tlast  = 1'b0;
        s_axis_tdata  = '0;
        repeat (cycles - 1) @(negedge clk);
    endtask

    function automatic logic [7:0] command_of(int table_id);
        return table_id == TWIDDLE ? CMD_TWIDDLE : CMD_WINDOW;
    endfunction

    // A load of the whole table, entered in the shadow
    task automatic fill(int table_id);
        beat(1'b1, 1'b0, {command_of(table_id), 24'd0});
        for (int index = 0; index < 256; index++) begin
            logic [31:0] value;
            value = {8'(index * 7 + 3), 8'(~index), 8'(index ^ 8'h5A), 8'(index)} & width_mask(table_id);
            beat(1'b1, index == 255, value);
            shadow[table_id][index] = value;
        end
        idle(1);
    endtask

    // A load of one entry. Returns the time of the port edge that takes the data beat.
    task automatic load_one(int table_id, int index, logic [31:0] value, output realtime data_time);
        beat(1'b1, 1'b0, {command_of(table_id), 8'd0, 16'(index)});
        beat(1'b1, 1'b1, value);
        data_time = $realtime + CLK_PERIOD / 2;
        idle(1);
    endtask

    // The reset for at least 4 cycles of either clock, released between edges, and a sample beat once the
    // ingress accepts beats again, which ends the discarding of a cut packet.
    realtime reset_length;

    task automatic reset_pulse_tail();
        #(reset_length);
        @(negedge clk);
        rst_n = 1'b1;
        idle(5);
        beat(1'b0, 1'b0, 32'h0001_0001);
        idle(2);
    endtask

    // ------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------

    string   sdf_file;
    realtime first_offset;
    realtime last_offset;
    realtime step;
    int      latency [2];
    int      landed_count [2];
    int      kept_count [2];
    realtime first_landed [2];
    realtime last_kept [2];
    int      violated_count [2];
    realtime first_violated [2];
    realtime last_violated [2];

    initial begin
        int file;
        bit filled;
        int trials;
        int first_step;
        int last_step;

        rst_n         = 1'b0;
        host_rst_n    = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = 1'b0;
        s_axis_tlast  = 1'b0;
        s_axis_tdata  = '0;
        wrong_entries = 0;
        reset_length  = 42.0;

        // Delays and check windows
        if (!$value$plusargs("sdf=%s", sdf_file))
            $fatal(1, "FAIL no +sdf=FILE given");
        file = $fopen(sdf_file, "r");
        if (file == 0)
            $fatal(1, "FAIL %s is missing", sdf_file);
        $fclose(file);
        $sdf_annotate(sdf_file, dut);
        $display("SDF %s", sdf_file);
        for (int pin = 0; pin < 4; pin++) begin
            string name;
            name = pin_name(pin);
            if (!$value$plusargs({"setup_", name.substr(2, name.len() - 1), "=%f"}, setup_limit[pin])
                || !$value$plusargs({"hold_", name.substr(2, name.len() - 1), "=%f"}, hold_limit[pin]))
                $fatal(1, "FAIL no +setup_ or +hold_ window for %s given", name);
            $display("WINDOW %s %+0.3f to %+0.3f ns", name, -setup_limit[pin], hold_limit[pin]);
        end

        // Offsets of the fall of rst_n from the port edge whose write edge loads the entry. The default range
        // reaches two cycles back, where the mended block decides whether the write is still due, and past
        // the slow corner's insertion delay forward.
        if (!$value$plusargs("first_offset=%f", first_offset))
            first_offset = -2.0 * CLK_PERIOD - 3.5;
        if (!$value$plusargs("last_offset=%f", last_offset))
            last_offset = 3.0;
        if (!$value$plusargs("step=%f", step))
            step = 0.010;
        first_step = $rtoi(first_offset / step - 0.5);
        last_step  = $rtoi(last_offset / step + 0.5);

        // Both resets from unknown, then the tables filled
        #(20 * CLK_PERIOD);
        host_rst_n = 1'b1;
        reset_pulse_tail();
        armed = 1'b1;
        fill(TWIDDLE);
        fill(WINDOW);
        idle(8);
        compare(-1, -1, '0, 0.0, filled);
        if (wrong_entries != 0)
            $fatal(1, "FAIL the tables do not hold the fill, %0d wrong entries", wrong_entries);

        // Write latency, port edges from the data beat to the write edge
        for (int table_id = 0; table_id < 2; table_id++) begin
            realtime data_time;
            logic [31:0] value;
            bit landed;
            value = ~shadow[table_id][200] & width_mask(table_id);
            write_time[table_id] = -1.0;
            load_one(table_id, 200, value, data_time);
            idle(8);
            compare(table_id, 200, value, 0.0, landed);
            if (!landed || write_time[table_id] < data_time)
                $fatal(1, "FAIL the %s load without reset did not write", table_name(table_id));
            latency[table_id] = $rtoi((write_time[table_id] - data_time) / CLK_PERIOD + 0.001);
            $display("LATENCY %s write edge %0d port edges after the data beat", table_name(table_id),
                     latency[table_id]);
        end

        // Trials: each offset cuts a twiddle load and a window load
        trials = 0;
        for (int table_id = 0; table_id < 2; table_id++) begin
            landed_count[table_id] = 0;
            kept_count[table_id]   = 0;
            first_landed[table_id] = 1.0e9;
            last_kept[table_id]    = -1.0e9;
            violated_count[table_id] = 0;
            first_violated[table_id] = 1.0e9;
            last_violated[table_id]  = -1.0e9;
        end
        for (int position = first_step; position <= last_step; position++) begin
            realtime offset;
            offset = position * step;
            for (int table_id = 0; table_id < 2; table_id++) begin
                realtime data_time;
                realtime fall;
                int      index;
                int      violations_before;
                logic [31:0] value;
                bit landed;

                // Addresses with high bits set, so that a cleared address is another entry
                index = 8'h80 | 8'((trials * 37) % 128);
                violations_before = window_violations + unknown_writes;
                value = ~shadow[table_id][index] & width_mask(table_id);
                load_one(table_id, index, value, data_time);
                fall = data_time + latency[table_id] * CLK_PERIOD + offset;
                if (fall <= $realtime)
                    $fatal(1, "FAIL offset %0.3f ns falls before the load is under way", offset);
                #(fall - $realtime);
                rst_n = 1'b0;
                reset_pulse_tail();
                idle(4);
                compare(table_id, index, value, offset, landed);
                if (window_violations + unknown_writes != violations_before) begin
                    $display("WRONG %s load of entry %0d cut at %+0.3f ns: %0d faults at the macro pins, entry %s",
                             table_name(table_id), index, offset,
                             window_violations + unknown_writes - violations_before,
                             landed ? "new" : "old");
                    violated_count[table_id]++;
                    if (offset < first_violated[table_id])
                        first_violated[table_id] = offset;
                    if (offset > last_violated[table_id])
                        last_violated[table_id] = offset;
                end
                if (landed) begin
                    landed_count[table_id]++;
                    if (offset < first_landed[table_id])
                        first_landed[table_id] = offset;
                end else begin
                    kept_count[table_id]++;
                    if (offset > last_kept[table_id])
                        last_kept[table_id] = offset;
                end
                trials++;
            end
        end

        // Verdict
        $display("SWEEP %0d trials, offsets %+0.3f to %+0.3f ns in steps of %0.3f ns", trials,
                 first_step * step, last_step * step, step);
        for (int table_id = 0; table_id < 2; table_id++)
            $display("TABLE %s new value %4d, old value %4d, first new at %+0.3f ns, last old at %+0.3f ns",
                     table_name(table_id), landed_count[table_id], kept_count[table_id], first_landed[table_id],
                     last_kept[table_id]);
        for (int table_id = 0; table_id < 2; table_id++)
            if (violated_count[table_id] != 0)
                $display("TABLE %s pin faults in %0d trials, cut from %+0.3f to %+0.3f ns", table_name(table_id),
                         violated_count[table_id], first_violated[table_id], last_violated[table_id]);
        $display("WRONG ENTRIES %0d, unknown writes %0d, pin window violations %0d", wrong_entries, unknown_writes,
                 window_violations);
        for (int table_id = 0; table_id < 2; table_id++)
            if (landed_count[table_id] == 0 || kept_count[table_id] == 0)
                $fatal(1, "FAIL the sweep did not cross the %s write: both outcomes must occur",
                       table_name(table_id));
        if (wrong_entries != 0)
            $fatal(1, "FAIL a reset changed table entries that no load wrote");
        if (unknown_writes != 0 || window_violations != 0)
            $fatal(1, "FAIL a reset met a table write at the macro pins");
        $display("TABLE RESET PASS");
        $finish;
    end

endmodule
