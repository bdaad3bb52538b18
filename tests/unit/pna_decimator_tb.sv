// ------------------------------------------------------------------
// pna_decimator_tb.sv  Unit test of the CIC decimator
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module pna_decimator_tb;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic        rst_n;
    logic        run;
    logic        in_valid;
    logic [15:0] in_e;
    logic [8:0]  decim;
    logic [14:0] set_m;
    logic [5:0]  norm_shift;
    logic [15:0] norm_gain;

    logic        dec_valid       [2];
    logic [15:0] dec_data        [2];
    logic [8:0]  dec_index       [2];
    logic        dec_frame_first [2];
    logic        dec_frame_last  [2];
    logic [8:0]  dec_set_r       [2];
    logic [14:0] dec_set_m       [2];
    logic        dec_restart     [2];
    logic        enable          [2];
    logic        gated_clk;

    pna_clock_gate u_gate (.clk(clk), .enable(enable[0]), .scan_en(1'b0), .gclk(gated_clk));

    // Instance 0 runs on the gated clock, instance 1 on the free clock
    for (genvar c = 0; c < 2; c++) begin : g_dut
        pna_decimator u_dut (
            .clk (c == 0 ? gated_clk : clk), .ungated_clk (clk), .scan_en (1'b0), .rst_n (rst_n), .run (run), .in_valid (in_valid), .in_e (in_e),
            .decim (decim), .set_m (set_m), .norm_shift (norm_shift), .norm_gain (norm_gain),
            .dec_valid (dec_valid[c]), .dec_data (dec_data[c]), .dec_index (dec_index[c]),
            .dec_frame_first (dec_frame_first[c]), .dec_frame_last (dec_frame_last[c]),
            .dec_set_r (dec_set_r[c]), .dec_set_m (dec_set_m[c]), .dec_restart (dec_restart[c]),
            .clock_enable (enable[c])
        );
    end

    // ------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------

    function automatic longint wrap40(input longint x);
        return longint'({{24{x[39]}}, x[39:0]});
    endfunction

    longint integ1, integ2, integ3, s1, c1d, c2d;
    int     count, index, frame;
    int     set_r, set_frames, set_shift, set_gain;
    bit     set_restart;
    bit     run_prev;

    typedef struct packed {
        logic [15:0] data;
        logic [8:0]  index;
        logic        first;
        logic        last;
        logic [8:0]  r;
        logic [14:0] m;
        logic        restart;
    } dec_t;

    dec_t expected_queue [$];
    int   emitted [int];

    always @(posedge clk) begin
        if (!rst_n) begin
            run_prev = 1'b0;
        end else begin
            if (run && !run_prev) begin
                integ1 = 0; integ2 = 0; integ3 = 0; s1 = 0; c1d = 0; c2d = 0;
                count = 0; index = 0; frame = 0;
                set_r = int'(decim); set_frames = int'(set_m); set_shift = int'(norm_shift);
                set_gain = int'(norm_gain); set_restart = 1'b1;
            end else if (run && run_prev && in_valid) begin
                longint x, c1, c2, c3, t, p, d;
                dec_t   e;
                x      = longint'($signed(in_e));
                integ3 = wrap40(integ3 + integ2);
                integ2 = wrap40(integ2 + integ1);
                integ1 = wrap40(integ1 + x);
                count++;
                if (count == set_r) begin
                    count = 0;
                    c1  = wrap40(integ3 - s1);
                    s1  = integ3;
                    c2  = wrap40(c1 - c1d);
                    c1d = c1;
                    c3  = wrap40(c2 - c2d);
                    c2d = c2;
                    t   = c3 >>> set_shift;
                    t   = (t > 8388607) ? 8388607 : (t < -8388608) ? -8388608 : t;
                    p   = (t * longint'(set_gain)) >>> 15;
                    d   = (p > 32767) ? 32767 : (p < -32768) ? -32768 : p;
                    e.data    = 16'(d);
                    e.index   = 9'(index);
                    e.first   = (frame == 0);
                    e.last    = (frame == set_frames - 1);
                    e.r       = 9'(set_r);
                    e.m       = 15'(set_frames);
                    e.restart = set_restart;
                    expected_queue.push_back(e);
                    if (emitted.exists(set_r)) emitted[set_r]++; else emitted[set_r] = 1;
                    if (index == 511) begin
                        index = 0;
                        if (frame == set_frames - 1) begin
                            frame = 0;
                            set_r = int'(decim); set_frames = int'(set_m); set_shift = int'(norm_shift);
                            set_gain = int'(norm_gain); set_restart = 1'b0;
                        end else begin
                            frame++;
                        end
                    end else begin
                        index++;
                    end
                end
            end
            run_prev = run;
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    int errors;
    int outputs;
    int saturated;

    always @(negedge clk) begin
        if (rst_n) begin
            if (dec_valid[0] !== dec_valid[1]
                || (dec_valid[0] && {dec_data[0], dec_index[0], dec_frame_first[0], dec_frame_last[0], dec_set_r[0],
                                     dec_set_m[0], dec_restart[0]}
                                 !== {dec_data[1], dec_index[1], dec_frame_first[1], dec_frame_last[1], dec_set_r[1],
                                      dec_set_m[1], dec_restart[1]})) begin
                errors++;
                $display("ERROR gated and free-clock decimators differ at %0t", $time);
            end
            if (dec_valid[0]) begin
                dec_t got;
                got = {dec_data[0], dec_index[0], dec_frame_first[0], dec_frame_last[0], dec_set_r[0], dec_set_m[0],
                       dec_restart[0]};
                if (expected_queue.size() == 0) begin
                    errors++;
                    $display("ERROR unexpected decimated sample at %0t", $time);
                end else begin
                    dec_t e;
                    e = expected_queue.pop_front();
                    if (got !== e) begin
                        errors++;
                        if (errors < 20) begin
                            $display("ERROR sample %0d: got data %04x index %0d f%0d l%0d r%0d m%0d s%0d, expected %04x %0d f%0d l%0d r%0d m%0d s%0d",
                                     outputs, got.data, got.index, got.first, got.last, got.r, got.m, got.restart,
                                     e.data, e.index, e.first, e.last, e.r, e.m, e.restart);
                        end
                    end
                    if (e.data == 16'h7FFF || e.data == 16'h8000) saturated++;
                end
                outputs++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic samples(input int count_samples, input int amplitude, input int density);
        int n;
        n = 0;
        while (n < count_samples) begin
            if (($urandom % 100) < density) begin
                in_valid = 1'b1;
                in_e     = 16'(($urandom % (2 * amplitude + 1)) - amplitude);
                n++;
            end else begin
                in_valid = 1'b0;
            end
            idle(1);
        end
        in_valid = 1'b0;
    endtask

    task automatic configure(input int r, input int m, input int shift, input int gain);
        decim      = 9'(r);
        set_m      = 15'(m);
        norm_shift = 6'(shift);
        norm_gain  = 16'(gain);
    endtask

    initial begin
        errors    = 0;
        outputs   = 0;
        saturated = 0;
        run       = 1'b0;
        in_valid  = 1'b0;
        in_e      = '0;
        configure(16, 2, 12, 32768);

        // The reset falls after time 0, because banks behind closed gates are cleared by its edge alone
        rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        idle(4);
        rst_n = 1'b1;
        idle(4);

        // R = 16, two frames a set, with the next set's R written mid-set
        run = 1'b1;
        idle(3);
        samples(16 * 512 + 1000, 32767, 80);
        configure(100, 1, 19, 17180);
        samples(16 * 512 + 512 * 100 - 1000, 20000, 95);

        // R = 100, then a low shift that saturates sat24 and sat16
        configure(256, 1, 8, 40000);
        samples(512 * 100 / 2, 32767, 100);
        samples(512 * 100 / 2, 3000, 60);
        configure(256, 1, 24, 32768);
        samples(512 * 256, 32767, 90);

        // RUN cleared and set again: the decimator is cleared
        idle(40);
        run = 1'b0;
        samples(500, 32767, 50);
        configure(256, 2, 24, 65535);
        run = 1'b1;
        idle(3);
        samples(512 * 256 + 5000, 32767, 90);
        idle(40);

        if (expected_queue.size() != 0) begin
            errors++;
            $display("ERROR %0d decimated samples missing", expected_queue.size());
        end
        foreach (emitted[r]) begin
            $display("R = %0d: %0d decimated samples", r, emitted[r]);
        end
        $display("%0d decimated samples checked, %0d saturated", outputs, saturated);
        if (!emitted.exists(16) || !emitted.exists(100) || !emitted.exists(256) || saturated == 0) begin
            errors++;
            $display("ERROR a decimation factor or the saturation was not exercised");
        end
        if (errors == 0) begin
            $display("UNIT PASS pna_decimator_tb");
        end else begin
            $display("UNIT FAIL pna_decimator_tb (%0d errors)", errors);
        end
        $finish;
    end

endmodule
