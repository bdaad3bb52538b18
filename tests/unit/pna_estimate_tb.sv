// ------------------------------------------------------------------
// pna_estimate_tb.sv  Burst estimator feeding the tracker's corrections
// ------------------------------------------------------------------

module pna_estimate_tb;

    localparam int T = 24;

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
    logic               uw_valid = 1'b0;
    logic [15:0]        uw_phase = '0;
    logic [31:0]        uw_turns = '0;
    logic               trk_first = 1'b0;
    logic               trk_in_burst = 1'b0;
    logic               trk_last = 1'b0;
    logic [3:0]         kp = 4'd4;
    logic [4:0]         kf = 5'd10;
    logic               res_valid;
    logic [15:0]        res_e;
    logic               res_in_record;
    logic               mark_start;
    logic               mark_end;
    logic               mark_holdover;
    logic               rec_push;
    logic [63:0]        rec_word0;
    logic [63:0]        rec_word1;
    logic [63:0]        rec_word2;
    logic [63:0]        rec_word3;
    logic [63:0]        rec_word4;

    pna_burst #(.TAPS(T)) u_burst (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .pre_report (pre_report),
        .c1_re      (c1_re),
        .c1_im      (c1_im),
        .c2_re      (c2_re),
        .c2_im      (c2_im),
        .est_valid  (est_valid),
        .est_phi_c  (est_phi_c),
        .est_f_pre  (est_f_pre)
    );

    pna_tracker #(.TAPS(T)) u_tracker (.*);

    always #5 clk = ~clk;

    // ------------------------------------------------------------------
    // Vectors and expected records
    // ------------------------------------------------------------------

    typedef struct {
        logic        valid;
        logic [15:0] phase;
        logic [31:0] turns;
        logic        first;
        logic        in_burst;
        logic        last;
        logic        report;
        logic [11:0] c1_re;
        logic [11:0] c1_im;
        logic [11:0] c2_re;
        logic [11:0] c2_im;
    } vector_t;

    typedef logic [63:0] record_t [5];

    vector_t vectors [$];
    record_t records [$];

    task automatic load(input string prefix);
        int      fd;
        int      fields;
        string   line;
        vector_t v;
        record_t r;
        fd = $fopen({prefix, ".vec"}, "r");
        if (fd == 0) begin
            $fatal(1, "UNIT FAIL: cannot open %s.vec", prefix);
        end
        while ($fgets(line, fd) != 0) begin
            if (line[0] == "#") begin
                continue;
            end
            fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", v.valid, v.phase, v.turns, v.first, v.in_burst,
                             v.last, v.report, v.c1_re, v.c1_im, v.c2_re, v.c2_im);
            if (fields == 11) begin
                vectors.push_back(v);
            end else if (fields > 0) begin
                $fatal(1, "UNIT FAIL: bad line in %s.vec", prefix);
            end
        end
        $fclose(fd);
        fd = $fopen({prefix, ".rec"}, "r");
        if (fd == 0) begin
            $fatal(1, "UNIT FAIL: cannot open %s.rec", prefix);
        end
        while ($fgets(line, fd) != 0) begin
            if (line[0] == "#") begin
                continue;
            end
            fields = $sscanf(line, "%h %h %h %h %h", r[0], r[1], r[2], r[3], r[4]);
            if (fields == 5) begin
                records.push_back(r);
            end else if (fields > 0) begin
                $fatal(1, "UNIT FAIL: bad line in %s.rec", prefix);
            end
        end
        $fclose(fd);
        if (vectors.size() == 0 || records.size() == 0) begin
            $fatal(1, "UNIT FAIL: %s holds no vectors or no records", prefix);
        end
    endtask

    // ------------------------------------------------------------------
    // Run and checks
    // ------------------------------------------------------------------

    int    errors = 0;
    int    pushed = 0;
    string prefix;

    task automatic check_push(input int cycle);
        logic [63:0] words [5];
        words = '{rec_word0, rec_word1, rec_word2, rec_word3, rec_word4};
        if (pushed >= records.size()) begin
            errors++;
            $display("cycle %0d: record %0d pushed, %0d expected", cycle, pushed, records.size());
        end else begin
            for (int w = 0; w < 5; w++) begin
                if (words[w] !== records[pushed][w]) begin
                    errors++;
                    $display("cycle %0d: record %0d word %0d %016h, expected %016h", cycle, pushed, w, words[w],
                             records[pushed][w]);
                end
            end
        end
        $display("record %0d: word 0 %016h, word 1 %016h", pushed, rec_word0, rec_word1);
        pushed++;
    endtask

    initial begin
        if (!$value$plusargs("case=%s", prefix)) begin
            $fatal(1, "UNIT FAIL: no +case=");
        end
        load(prefix);
        $display("case %s: %0d cycles, %0d records expected", prefix, vectors.size(), records.size());

        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        for (int c = 0; c < vectors.size(); c++) begin
            @(posedge clk);
            #1;
            if (rec_push) begin
                check_push(c);
            end
            uw_valid     = vectors[c].valid;
            uw_phase     = vectors[c].phase;
            uw_turns     = vectors[c].turns;
            trk_first    = vectors[c].first;
            trk_in_burst = vectors[c].in_burst;
            trk_last     = vectors[c].last;
            pre_report   = vectors[c].report;
            c1_re        = vectors[c].c1_re;
            c1_im        = vectors[c].c1_im;
            c2_re        = vectors[c].c2_re;
            c2_im        = vectors[c].c2_im;
        end

        if (pushed != records.size()) begin
            errors++;
            $display("%0d records pushed, %0d expected", pushed, records.size());
        end
        if (errors != 0) begin
            $fatal(1, "UNIT FAIL: pna_estimate %s, %0d errors", prefix, errors);
        end
        $display("UNIT PASS: pna_estimate %s", prefix);
        $finish;
    end

endmodule
