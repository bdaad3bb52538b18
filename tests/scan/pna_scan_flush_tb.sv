// ------------------------------------------------------------------
// pna_scan_flush_tb.sv  Scan chain flush of the pna netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module pna_scan_flush_tb;

    localparam int    CHAINS      = 8;
    localparam int    HEADER_BITS = 16;
    localparam int    BODY_BITS   = 48;
    localparam int    PATTERN     = HEADER_BITS + BODY_BITS;
    localparam int    CAP         = 16384;
    localparam realtime PERIOD    = 40.0;

    // ------------------------------------------------------------------
    // Shift mode
    // ------------------------------------------------------------------

    logic        clk        = 1'b0;
    logic        host_clk   = 1'b0;
    logic        rst_n      = 1'b1;
    logic        host_rst_n = 1'b1;
    logic        scan_en    = 1'b1;
    logic        test_mode  = 1'b1;
    logic [7:0]  scan_in    = '0;
    logic [7:0]  scan_out;

    logic        trig_burst_start;
    logic        trig_burst_end;
    logic        trig_holdover;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tuser;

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
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // The host clock runs a quarter period behind, as the clocks are asynchronous
    always #(PERIOD / 2) clk = ~clk;

    initial begin
        #(PERIOD / 4);
        forever #(PERIOD / 2) host_clk = ~host_clk;
    end

    // ------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------

    // Every chain gets its own header and body, so that a crossed or merged chain cannot match
    logic [PATTERN-1:0] pattern [CHAINS];
    logic [CHAINS-1:0]  inverted;
    int unsigned        limit;

    function automatic logic [PATTERN-1:0] make_pattern(int chain);
        logic [15:0]        lfsr;
        logic [PATTERN-1:0] bits;
        bits[PATTERN-1 -: HEADER_BITS] = 16'hF0C5 ^ {chain[3:0], 4'h0, chain[3:0], 4'h0};
        lfsr = 16'hACE1 + 16'(chain) * 16'h1357;
        for (int i = BODY_BITS - 1; i >= 0; i--) begin
            bits[i] = lfsr[0];
            lfsr    = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
        return bits;
    endfunction

    // Bit i of the stream that enters a chain: the pattern first, then zeros
    function automatic logic stream_bit(int chain, int i);
        if (i < PATTERN)
            return pattern[chain][PATTERN-1-i];
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Shift and capture
    // ------------------------------------------------------------------

    logic        received [CHAINS][CAP];
    int          edges    [CHAINS];
    int          length   [CHAINS];
    bit          flipped  [CHAINS];
    int          unknown  [CHAINS];
    bit          finished [CHAINS];

    // Arrival of the pattern, plain or inverted, ending at bit t of a chain's output
    function automatic bit arrived(int chain, int t, bit invert);
        int first = t - PATTERN + 1;
        if (first < 1)
            return 0;
        for (int i = 0; i < PATTERN; i++)
            if (received[chain][first + i] !== (stream_bit(chain, i) ^ invert))
                return 0;
        return 1;
    endfunction

    // A chain that inverts gets its stream inverted, so that the pattern leaves it plain.
    // Each chain shifts on its own clock. Scan data changes at the falling edge, and scan_out is read there, after
    // the rising edge t that shifted it, so a chain of n flops shows stream bit i at edge i + n.
    for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
        wire shift_clock = (chain == CHAINS - 1) ? host_clk : clk;

        initial begin
            edges[chain]  = 0;
            length[chain] = -1;
            unknown[chain] = 0;
            wait (limit != 0);
            scan_in[chain] = stream_bit(chain, 0) ^ inverted[chain];
            while (length[chain] < 0 && edges[chain] < limit) begin
                @(posedge shift_clock);
                edges[chain]++;
                @(negedge shift_clock);
                received[chain][edges[chain]] = scan_out[chain];
                if ($isunknown(scan_out[chain]))
                    unknown[chain]++;
                if (arrived(chain, edges[chain], 1'b0)) begin
                    length[chain]  = edges[chain] - PATTERN + 1;
                    flipped[chain] = 0;
                end else if (arrived(chain, edges[chain], 1'b1)) begin
                    length[chain]  = edges[chain] - PATTERN + 1;
                    flipped[chain] = 1;
                end
                scan_in[chain] = stream_bit(chain, edges[chain]) ^ inverted[chain];
            end
            finished[chain] = 1;
        end
    end

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------

    initial begin
        automatic int failures = 0;
        if (!$value$plusargs("limit=%d", limit))
            limit = 4096;
        if (!$value$plusargs("inverted=%h", inverted))
            inverted = '0;
        if (limit + 1 > CAP)
            $fatal(1, "SCAN limit %0d is above the capture depth %0d", limit, CAP - 1);
        for (int chain = 0; chain < CHAINS; chain++)
            pattern[chain] = make_pattern(chain);

        for (int chain = 0; chain < CHAINS; chain++)
            wait (finished[chain]);

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] < 0) begin
                $display("SCAN chain %0d no pattern within %0d shifts, %0d unknown bits seen", chain, limit,
                         unknown[chain]);
                failures++;
            end else if (flipped[chain]) begin
                $display("SCAN chain %0d length %0d arrived inverted against the traced polarity", chain,
                         length[chain]);
                failures++;
            end else begin
                $display("SCAN chain %0d length %0d polarity %s", chain, length[chain],
                         inverted[chain] ? "inverted" : "plain");
            end
        end

        if (failures != 0)
            $error("SCAN FLUSH FAIL, %0d chains", failures);
        else
            $display("SCAN FLUSH PASS");
        $finish;
    end

endmodule
