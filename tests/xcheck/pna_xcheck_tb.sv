// ------------------------------------------------------------------
// pna_xcheck_tb.sv  Unknown control outputs after reset from X
// ------------------------------------------------------------------

`timescale 1ns/1ps

module pna_xcheck_tb;

    localparam realtime CLK_PERIOD   = 6.666;
    localparam realtime HOST_PERIOD  = 10.0;
    localparam int      RESET_CYCLES = 4;

    // ------------------------------------------------------------------
    // Functional mode, idle inputs
    // ------------------------------------------------------------------

    // Nothing is initialized: the resets and every register start unknown.
    logic        clk;
    logic        host_clk;
    logic        rst_n;
    logic        host_rst_n;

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
        .s_axis_tdata     (32'd0),
        .s_axis_tvalid    (1'b0),
        .s_axis_tuser     (1'b0),
        .s_axis_tlast     (1'b0),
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

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        host_clk = 1'b0;
        forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
    end

    // ------------------------------------------------------------------
    // Resets at their minimum length
    // ------------------------------------------------------------------

    // Each reset is held over 4 rising edges of both clocks and released at a falling edge of its own clock.
    int core_edges = 0;
    int host_edges = 0;
    bit core_released = 0;
    bit host_released = 0;

    always @(posedge clk) core_edges++;
    always @(posedge host_clk) host_edges++;

    initial begin
        #1;
        rst_n = 1'b0;
        wait (core_edges >= RESET_CYCLES && host_edges >= RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1;
        $display("XCHECK rst_n released at %0.3f ns", $realtime);
    end

    initial begin
        #1;
        host_rst_n = 1'b0;
        wait (core_edges >= RESET_CYCLES && host_edges >= RESET_CYCLES);
        @(negedge host_clk);
        host_rst_n = 1'b1;
        host_released = 1;
        $display("XCHECK host_rst_n released at %0.3f ns", $realtime);
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    int core_checks  = 0;
    int host_checks  = 0;
    int words        = 0;
    int failures     = 0;

    function automatic void report(string name, logic [63:0] value);
        failures++;
        if (failures <= 20)
            $display("XCHECK %s unknown at %0.3f ns: %h", name, $realtime, value);
    endfunction

    function automatic void check_core();
        core_checks++;
        if ($isunknown(trig_burst_start)) report("trig_burst_start", 64'(trig_burst_start));
        if ($isunknown(trig_burst_end))   report("trig_burst_end", 64'(trig_burst_end));
        if ($isunknown(trig_holdover))    report("trig_holdover", 64'(trig_holdover));
    endfunction

    function automatic void check_host();
        host_checks++;
        if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", 64'(m_axis_tvalid));
        if ($isunknown(m_axis_tlast))  report("m_axis_tlast", 64'(m_axis_tlast));
        if ($isunknown(m_axis_tuser))  report("m_axis_tuser", 64'(m_axis_tuser));
        if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
            report("m_axis_tdata", m_axis_tdata);
    endfunction

    // Settled values at every falling edge, and every change between them
    always @(negedge clk)
        if (core_released)
            check_core();

    always @(negedge host_clk)
        if (host_released) begin
            check_host();
            if (m_axis_tvalid === 1'b1)
                words++;
        end

    always @(trig_burst_start or trig_burst_end or trig_holdover or core_released)
        if (core_released)
            check_core();

    always @(m_axis_tvalid or m_axis_tlast or m_axis_tuser or m_axis_tdata or host_released)
        if (host_released)
            check_host();

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------

    initial begin
        int cycles;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 400;
        wait (core_released && host_released);
        repeat (cycles) @(posedge clk);
        @(negedge clk);
        $display("XCHECK clk domain checks %0d, host_clk domain checks %0d, words offered %0d", core_checks,
                 host_checks, words);
        if (core_checks == 0 || host_checks == 0)
            $error("XCHECK FAIL, no check was made");
        else if (failures != 0)
            $error("XCHECK FAIL, %0d unknown outputs", failures);
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
