// ------------------------------------------------------------------
// pna_correlator_tb.sv  Unit testbench of the preamble correlator
// ------------------------------------------------------------------

module pna_correlator_tb #(
    parameter int TAPS = 32
);

    localparam int FLAG_LATENCY = 19;
    localparam int REPORT_LEAD  = 2;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               scan_en = 1'b0;
    logic               smp_valid = 1'b0;
    logic [15:0]        smp_i = '0;
    logic [15:0]        smp_q = '0;
    logic               detect = 1'b0;
    logic [7:0]         thresh = '0;
    logic [47:0]        coef = '0;
    logic [15:0]        burst_len = 16'd1;
    logic [3:0]         kp = 4'd4;
    logic [4:0]         kf = 5'd10;
    logic               gains_write = 1'b0;
    logic               burst_len_write = 1'b0;
    logic               pre_report;
    logic signed [11:0] c1_re;
    logic signed [11:0] c1_im;
    logic signed [11:0] c2_re;
    logic signed [11:0] c2_im;
    logic               trk_first;
    logic               trk_in_burst;
    logic               trk_last;
    logic [3:0]         burst_kp;
    logic [4:0]         burst_kf;

    pna_correlator #(.TAPS(TAPS)) dut (.*);

    always #5 clk = ~clk;

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    typedef struct {
        logic        valid;
        logic [15:0] i;
        logic [15:0] q;
        logic        detect;
        logic [7:0]  thresh;
        logic [47:0] coef;
        logic [15:0] burst_len;
        logic [3:0]  kp;
        logic [4:0]  kf;
        logic [2:0]  flags;
    } vector_t;

    typedef struct {
        int cycle;
        int c1_re;
        int c1_im;
        int c2_re;
        int c2_im;
        int kp;
        int kf;
    } report_t;

    vector_t vectors [$];
    report_t reports [$];

    task automatic load(input string prefix);
        int      fd;
        int      fields;
        string   line;
        vector_t v;
        report_t r;
        logic    first;
        logic    in_burst;
        logic    last;
        fd = $fopen({prefix, ".vec"}, "r");
        if (fd == 0) begin
            $fatal(1, "UNIT FAIL: cannot open %s.vec", prefix);
        end
        while ($fgets(line, fd) != 0) begin
            if (line[0] == "#") begin
                continue;
            end
            fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h", v.valid, v.i, v.q, v.detect, v.thresh,
                             v.coef, v.burst_len, v.kp, v.kf, first, in_burst, last);
            if (fields == 12) begin
                v.flags = {first, in_burst, last};
                vectors.push_back(v);
            end else if (fields > 0) begin
                $fatal(1, "UNIT FAIL: bad line in %s.vec", prefix);
            end
        end
        $fclose(fd);
        fd = $fopen({prefix, ".rep"}, "r");
        if (fd == 0) begin
            $fatal(1, "UNIT FAIL: cannot open %s.rep", prefix);
        end
        while ($fgets(line, fd) != 0) begin
            if (line[0] == "#") begin
                continue;
            end
            fields = $sscanf(line, "%d %d %d %d %d %d %d", r.cycle, r.c1_re, r.c1_im, r.c2_re, r.c2_im, r.kp,
                             r.kf);
            if (fields == 7) begin
                reports.push_back(r);
            end else if (fields > 0) begin
                $fatal(1, "UNIT FAIL: bad line in %s.rep", prefix);
            end
        end
        $fclose(fd);
    endtask

    // ------------------------------------------------------------------
    // Run and checks
    // ------------------------------------------------------------------

    int    errors = 0;
    int    report_index = 0;
    int    report_cycle [$];
    int    first_count = 0;
    int    last_count = 0;
    int    lead_min = 1000;
    int    gains_checked = 0;
    string prefix;

    // ------------------------------------------------------------------
    // Gated clocks
    // ------------------------------------------------------------------

    // Edges of each gated clock, and the edges of clk on which its enable was high
    int report_edges = 0;
    int settings_edges = 0;
    int idle_edges = 0;

    always @(posedge clk) begin
        if (rst_n && !dut.burst_active) begin
            idle_edges++;
        end
    end

    always @(posedge dut.report_clk) begin
        if (rst_n) begin
            report_edges++;
        end
    end

    always @(posedge dut.settings_clk) begin
        if (rst_n) begin
            settings_edges++;
        end
    end

    // In scan both gated clocks run on every edge of clk
    task automatic expect_scan_edges();
        scan_en        = 1'b1;
        report_edges   = 0;
        settings_edges = 0;
        repeat (10) @(posedge clk);
        #1;
        scan_en = 1'b0;
        if (report_edges != 10 || settings_edges != 10) begin
            errors++;
            $display("scan: report clock %0d and settings clock %0d edges in 10", report_edges, settings_edges);
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", prefix)) begin
            $fatal(1, "UNIT FAIL: no +case=");
        end
        load(prefix);
        $display("case %s: %0d cycles, %0d reports expected", prefix, vectors.size(), reports.size());

        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // The register block raises a write strobe in the cycle before the setting changes
        if (vectors.size() != 0) begin
            gains_write     = {vectors[0].kf, vectors[0].kp} != {kf, kp};
            burst_len_write = vectors[0].burst_len != burst_len;
        end

        for (int c = 0; c < vectors.size() + FLAG_LATENCY + 4; c++) begin
            @(posedge clk);
            #1;
            if (c < vectors.size()) begin
                smp_valid = vectors[c].valid;
                smp_i     = vectors[c].i;
                smp_q     = vectors[c].q;
                detect    = vectors[c].detect;
                thresh    = vectors[c].thresh;
                coef      = vectors[c].coef;
                burst_len = vectors[c].burst_len;
                kp        = vectors[c].kp;
                kf        = vectors[c].kf;
            end else begin
                smp_valid = 1'b0;
            end
            if (c + 1 < vectors.size()) begin
                gains_write     = {vectors[c + 1].kf, vectors[c + 1].kp} != {vectors[c].kf, vectors[c].kp};
                burst_len_write = vectors[c + 1].burst_len != vectors[c].burst_len;
            end else begin
                gains_write     = 1'b0;
                burst_len_write = 1'b0;
            end

            // flags of the sample driven FLAG_LATENCY cycles ago
            if (c >= FLAG_LATENCY && c - FLAG_LATENCY < vectors.size()) begin
                if ({trk_first, trk_in_burst, trk_last} !== vectors[c - FLAG_LATENCY].flags) begin
                    errors++;
                    if (errors < 20) begin
                        $display("cycle %0d: flags %b%b%b, expected %b for input cycle %0d", c, trk_first,
                                 trk_in_burst, trk_last, vectors[c - FLAG_LATENCY].flags, c - FLAG_LATENCY);
                    end
                end
            end else if ({trk_first, trk_in_burst, trk_last} !== 3'b000) begin
                errors++;
                $display("cycle %0d: flags %b%b%b outside the vectors", c, trk_first, trk_in_burst, trk_last);
            end
            first_count += int'(trk_first);
            last_count  += int'(trk_last);

            // gains of the burst as the tracker takes them with its first sample
            if (trk_first) begin
                if (report_index == 0 || reports[report_index - 1].cycle != c - FLAG_LATENCY) begin
                    errors++;
                    $display("cycle %0d: first sample of input cycle %0d without its report", c, c - FLAG_LATENCY);
                end else if (int'(burst_kp) != reports[report_index - 1].kp ||
                             int'(burst_kf) != reports[report_index - 1].kf) begin
                    errors++;
                    $display("cycle %0d: gains KP %0d KF %0d, expected KP %0d KF %0d for input cycle %0d", c,
                             burst_kp, burst_kf, reports[report_index - 1].kp, reports[report_index - 1].kf,
                             c - FLAG_LATENCY);
                end else begin
                    gains_checked++;
                end
            end

            // report contents and lead on the event
            if (pre_report) begin
                if (report_index >= reports.size()) begin
                    errors++;
                    $display("cycle %0d: unexpected report", c);
                end else begin
                    report_t r;
                    r = reports[report_index];
                    if (int'(c1_re) != r.c1_re || int'(c1_im) != r.c1_im ||
                        int'(c2_re) != r.c2_re || int'(c2_im) != r.c2_im) begin
                        errors++;
                        $display("cycle %0d: report (%0d %0d %0d %0d), expected (%0d %0d %0d %0d)", c, c1_re, c1_im,
                                 c2_re, c2_im, r.c1_re, r.c1_im, r.c2_re, r.c2_im);
                    end
                    if (c < r.cycle || c > r.cycle + FLAG_LATENCY - REPORT_LEAD) begin
                        errors++;
                        $display("cycle %0d: report for input cycle %0d outside its window", c, r.cycle);
                    end
                    if (r.cycle + FLAG_LATENCY - c < lead_min) begin
                        lead_min = r.cycle + FLAG_LATENCY - c;
                    end
                    report_index++;
                end
            end
        end

        if (report_edges != report_index || settings_edges != idle_edges) begin
            errors++;
            $display("report clock %0d edges for %0d reports, settings clock %0d edges for %0d idle edges",
                     report_edges, report_index, settings_edges, idle_edges);
        end
        expect_scan_edges();

        if (report_index != reports.size()) begin
            errors++;
            $display("%0d reports seen, %0d expected", report_index, reports.size());
        end
        if (gains_checked != reports.size()) begin
            errors++;
            $display("gains of %0d bursts matched, %0d expected", gains_checked, reports.size());
        end
        $display("reports %0d, burst starts %0d, burst ends %0d, gains matched %0d, report lead %0d cycles",
                 report_index, first_count, last_count, gains_checked, lead_min);
        if (errors != 0) begin
            $fatal(1, "UNIT FAIL: pna_correlator TAPS=%0d %s, %0d errors", TAPS, prefix, errors);
        end
        $display("UNIT PASS: pna_correlator TAPS=%0d %s", TAPS, prefix);
        $finish;
    end

endmodule
