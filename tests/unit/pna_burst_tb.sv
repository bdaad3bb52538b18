// ------------------------------------------------------------------
// pna_burst_tb.sv  Unit testbench of the burst estimator
// ------------------------------------------------------------------

module pna_burst_tb #(
    parameter int TAPS = 32
);

    // The correlator reports 11 cycles before the event, and the estimate is due 30 cycles after it.
    localparam int LATENCY_LIMIT = 11 + 30;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               scan_en = 1'b0;
    logic               pre_report = 1'b0;
    logic signed [11:0] c1_re = '0;
    logic signed [11:0] c1_im = '0;
    logic signed [11:0] c2_re = '0;
    logic signed [11:0] c2_im = '0;
    logic               est_valid;
    logic [15:0]        est_phi_c;
    logic [27:0]        est_f_pre;

    pna_burst #(.TAPS(TAPS)) dut (.*);

    always #5 clk = ~clk;

    typedef struct {
        int c1_re;
        int c1_im;
        int c2_re;
        int c2_im;
        int phi_c;
        int f_pre;
    } vector_t;

    vector_t vectors [$];
    int      errors = 0;
    int      run_edges = 0;
    int      latency_max = 0;
    int      latency_min = 1000;

    task automatic load(input string path);
        int      fd;
        int      fields;
        string   line;
        vector_t v;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "UNIT FAIL: cannot open %s", path);
        end
        while ($fgets(line, fd) != 0) begin
            if (line[0] == "#") begin
                continue;
            end
            fields = $sscanf(line, "%d %d %d %d %d %d", v.c1_re, v.c1_im, v.c2_re, v.c2_im, v.phi_c, v.f_pre);
            if (fields == 6) begin
                vectors.push_back(v);
            end else if (fields > 0) begin
                $fatal(1, "UNIT FAIL: bad line in %s", path);
            end
        end
        $fclose(fd);
    endtask

    // Drives one report and holds its sums, as the correlator does
    task automatic report(input vector_t v);
        @(posedge clk);
        #1;
        pre_report = 1'b1;
        c1_re      = 12'(v.c1_re);
        c1_im      = 12'(v.c1_im);
        c2_re      = 12'(v.c2_re);
        c2_im      = 12'(v.c2_im);
        @(posedge clk);
        #1;
        pre_report = 1'b0;
    endtask

    // Waits for the estimate and checks it, and that no second one follows
    task automatic expect_estimate(input vector_t v, input int elapsed);
        int cycles;
        cycles = elapsed;
        while (!est_valid && cycles < 100) begin
            @(posedge clk);
            #1;
            cycles++;
        end
        if (!est_valid) begin
            errors++;
            $display("no estimate for (%0d %0d %0d %0d)", v.c1_re, v.c1_im, v.c2_re, v.c2_im);
            return;
        end
        if (cycles > latency_max) begin
            latency_max = cycles;
        end
        if (cycles < latency_min) begin
            latency_min = cycles;
        end
        if (int'(est_phi_c) != v.phi_c || int'(signed'(est_f_pre)) != v.f_pre) begin
            errors++;
            if (errors < 20) begin
                $display("(%0d %0d %0d %0d): phi_c %0d f_pre %0d, expected %0d %0d", v.c1_re, v.c1_im, v.c2_re,
                         v.c2_im, est_phi_c, signed'(est_f_pre), v.phi_c, v.f_pre);
            end
        end
        @(posedge clk);
        #1;
        if (est_valid) begin
            errors++;
            $display("est_valid longer than one cycle");
        end
    endtask

    always @(posedge dut.run_clk) begin
        run_edges++;
    end

    // Counts the edges of the run clock over ten edges of clk
    task automatic expect_run_edges(input string when, input int expected);
        run_edges = 0;
        repeat (10) @(posedge clk);
        #1;
        if (run_edges != expected) begin
            errors++;
            $display("run clock %s: %0d edges in 10, expected %0d", when, run_edges, expected);
        end
    endtask

    string path;

    initial begin
        if (!$value$plusargs("case=%s", path)) begin
            $fatal(1, "UNIT FAIL: no +case=");
        end
        load(path);
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // one report at a time
        foreach (vectors[k]) begin
            report(vectors[k]);
            expect_estimate(vectors[k], 1);
            repeat (k % 5) @(posedge clk);
        end

        // a new report restarts the estimator, at every point of its run, and one after the second run has ended
        // leaves the estimate before it to finish first
        for (int gap = 1; gap <= 35; gap++) begin
            vector_t first;
            vector_t second;
            first  = vectors[(3 * gap) % vectors.size()];
            second = vectors[(7 * gap + 1) % vectors.size()];
            report(first);
            for (int c = 1; c < gap; c++) begin
                @(posedge clk);
                #1;
                if (est_valid) begin
                    errors++;
                    $display("restart gap %0d: estimate of the abandoned report", gap);
                end
            end
            report(second);
            if (gap >= 31 && gap <= 34) begin
                expect_estimate(first, gap + 2);
                expect_estimate(second, 36 - gap);
            end else begin
                expect_estimate(second, 1);
            end
        end

        // Run clock closed while idle, and open on every edge in scan, where a report still gives its estimate
        repeat (40) @(posedge clk);
        #1;
        expect_run_edges("while idle", 0);
        scan_en = 1'b1;
        expect_run_edges("in scan", 10);
        report(vectors[0]);
        expect_estimate(vectors[0], 1);
        scan_en = 1'b0;

        $display("%0d vectors, latency %0d to %0d cycles from the report (limit %0d)", vectors.size(), latency_min,
                 latency_max, LATENCY_LIMIT);
        if (latency_max > LATENCY_LIMIT) begin
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "UNIT FAIL: pna_burst TAPS=%0d, %0d errors", TAPS, errors);
        end
        $display("UNIT PASS: pna_burst TAPS=%0d", TAPS);
        $finish;
    end

endmodule
