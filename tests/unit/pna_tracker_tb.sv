// ------------------------------------------------------------------
// pna_tracker_tb.sv  Tracker against its integer arithmetic
// ------------------------------------------------------------------

module pna_tracker_tb;

    localparam int     T       = 32;
    localparam longint GAP_MAX = 64'hFF_FFFF;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        uw_valid = 1'b0;
    logic [15:0] uw_phase = '0;
    logic [31:0] uw_turns = '0;
    logic        trk_first = 1'b0;
    logic        trk_in_burst = 1'b0;
    logic        trk_last = 1'b0;
    logic [3:0]  kp = 4'd4;
    logic [4:0]  kf = 5'd10;
    logic        est_valid = 1'b0;
    logic [15:0] est_phi_c = '0;
    logic [27:0] est_f_pre = '0;
    logic        res_valid;
    logic [15:0] res_e;
    logic        res_in_record;
    logic        mark_start;
    logic        mark_end;
    logic        mark_holdover;
    logic        rec_push;
    logic [63:0] rec_word0;
    logic [63:0] rec_word1;
    logic [63:0] rec_word2;
    logic [63:0] rec_word3;
    logic [63:0] rec_word4;

    pna_tracker #(.TAPS(T)) dut (.*);

    always #5 clk = ~clk;

    // ------------------------------------------------------------------
    // Integer transcription of the tracker and its corrections
    // ------------------------------------------------------------------

    function automatic longint wrap(longint x, int n);
        longint m;
        m = x & ((64'd1 << n) - 1);
        return (m >= (64'd1 << (n - 1))) ? m - (64'd1 << n) : m;
    endfunction

    function automatic longint sat28(longint x);
        return (x > 134217727) ? 134217727 : (x < -134217728) ? -134217728 : x;
    endfunction

    typedef struct {
        longint gap;
        bit     first;
        bit     saturated;
        bit     restarted;
        bit     abandoned;
        bit     resolved;
        bit     ended;
        longint f;
        longint eps;
        longint phi;
        longint count;
        longint e_first;
        longint e_last;
        longint squares;
        longint turns_first;
        longint turns_change;
    } record_t;

    longint  cycle = 0;
    longint  p = 0, f = 0, g = 0;
    bit      seen = 0, pending = 0, pending_load = 0, holdover = 0;
    longint  event_cycle = 0, apply_cycle = 0, p_centre = 0, gap_event = 0, processed = 0;
    longint  catchup_from = 1, catchup_to = 0, catchup_step = 0;
    longint  kp_held = 0, kf_held = 0;
    longint  latest_phi = 0, latest_f = 0, taken_phi = 0, taken_f = 0;
    record_t current;
    bit      current_open = 0;
    record_t records [$];
    longint  sequence_number = 0;

    // Residual stage expectations, two cycles deep
    typedef struct { bit valid; longint e; bit in_record; bit first; bit last; bit holdover; } residual_t;
    residual_t stage21, stage22;

    // Counters of what a run covered
    int loads = 0, divisions = 0, abandons = 0, in_record_samples = 0, pushes = 0, failures = 0;
    int saturated_loads = 0, first_loads = 0, across_samples = 0;

    function automatic void fail(string what);
        failures++;
        if (failures < 20) $display("tracker: cycle %0d: %s", cycle, what);
    endfunction

    function automatic void push_record();
        records.push_back(current);
        current_open = 0;
    endfunction

    // Phase and prediction on either side of half a turn, the short way round
    function automatic bit across_half_turn(longint phase, longint prediction);
        longint difference;
        difference = wrap(phase, 16) - wrap(prediction, 16);
        return difference != wrap(difference, 16);
    endfunction

    // Reference state at reset
    function automatic void reference_reset();
        p = 0; f = 0; g = 0;
        seen = 0; pending = 0; pending_load = 0; holdover = 0;
        event_cycle = 0; apply_cycle = 0; p_centre = 0; gap_event = 0; processed = 0;
        catchup_from = 1; catchup_to = 0; catchup_step = 0;
        kp_held = 0; kf_held = 0;
        latest_phi = 0; latest_f = 0; taken_phi = 0; taken_f = 0;
        current = '{default: 0};
        current_open = 0;
        sequence_number = 0;
        stage21 = '{default: 0};
        stage22 = '{default: 0};
    endfunction

    // One cycle of the reference, with the inputs of this cycle
    function automatic void reference_cycle();
        bit      v, event_now, apply, in_record, catchup;
        longint  e, add, np, nf, ng, q, eps, d, magnitude, f_new;
        residual_t r;
        v         = uw_valid;
        event_now = v && trk_first;

        if (pending && cycle == event_cycle + 31) begin
            taken_phi = latest_phi;
            taken_f   = latest_f;
        end

        apply     = pending && cycle == apply_cycle && !event_now;
        catchup   = cycle >= catchup_from && cycle <= catchup_to;
        in_record = v && trk_in_burst && !event_now && !pending && !catchup;
        e         = wrap(longint'(uw_phase) - ((p >> 16) & 16'hFFFF), 16);
        np = p; nf = f; ng = g;

        if (apply) begin
            if (pending_load) begin
                f_new = taken_f;
                np    = taken_phi * 65536 + ((f_new * (T + 1)) >>> 1) + (v ? f_new : 0);
                catchup_step = f_new;
                eps = 0;
                loads++;
            end else begin
                eps       = wrap(taken_phi - ((p_centre >> 16) & 16'hFFFF), 16);
                d         = gap_event - T / 2;
                magnitude = (eps < 0 ? -eps : eps) * 65536;
                q         = (d == 0) ? 64'd1 << 40 : magnitude / d;
                q         = (eps < 0) ? ((q > 134217728) ? -134217728 : -q) : ((q > 134217727) ? 134217727 : q);
                f_new     = sat28(f + q);
                np        = p + eps * 65536 + ((q * (T + 1)) >>> 1) + (v ? f_new : 0);
                catchup_step = q;
                divisions++;
            end
            nf           = f_new;
            catchup_from = cycle + 1;
            catchup_to   = cycle + processed;
            pending      = 0;
            current.resolved = 1;
            current.f        = f_new;
            current.eps      = eps;
            current.phi      = taken_phi;
        end else begin
            add = v ? f : 0;
            if (catchup) add += catchup_step;
            if (in_record) begin
                add += (e * 65536) >>> kp_held;
                nf = sat28(f + ((e * 65536) >>> kf_held));
            end
            np = p + add;
        end
        if (v) ng = in_record ? 0 : ((g < GAP_MAX) ? g + 1 : g);

        if (in_record && across_half_turn(longint'(uw_phase), p >> 16)) across_samples++;

        // Record statistics of the burst in progress
        if (current_open && in_record) begin
            if (current.count == 0) current.e_first = e;
            current.e_last  = e;
            current.count   = current.count + 1;
            current.squares = current.squares + e * e;
            in_record_samples++;
        end

        if (event_now) begin
            if (current_open) begin
                if (pending) begin
                    current.abandoned = 1;
                    abandons++;
                end
                push_record();
            end
            current = '{default: 0};
            current.gap       = g;
            current.first     = !seen;
            current.saturated = g == GAP_MAX;
            current.restarted = pending;
            current.turns_first = longint'(uw_turns);
            current_open      = 1;
            if (!seen) first_loads++;
            if (g == GAP_MAX) saturated_loads++;
            pending_load = !seen || g == GAP_MAX;
            p_centre     = wrap(p - ((f * (T + 1)) >>> 1), 32) & 32'hFFFF_FFFF;
            gap_event    = g;
            seen         = 1;
            pending      = 1;
            event_cycle  = cycle;
            apply_cycle  = cycle + (pending_load ? 32 : 64);
            processed    = 0;
            kp_held      = kp;
            kf_held      = kf;
        end
        if (pending && cycle < apply_cycle && v) processed++;

        if (current_open && v && trk_last) begin
            current.turns_change = wrap(longint'(uw_turns) - current.turns_first, 32);
            current.ended        = 1;
        end
        if (current_open && current.ended && !pending && !event_now) push_record();

        if (v) holdover = seen && !in_record;
        r.valid = v; r.e = e; r.in_record = in_record; r.first = event_now; r.last = v && trk_last;
        r.holdover = holdover;
        stage22 = stage21;
        stage21 = r;

        p = np & 32'hFFFF_FFFF;
        f = nf;
        g = ng;
        if (est_valid) begin
            latest_phi = est_phi_c;
            latest_f   = wrap(longint'(est_f_pre), 28);
        end
    endfunction

    // ------------------------------------------------------------------
    // Comparison, just before each edge
    // ------------------------------------------------------------------

    function automatic void compare();
        record_t     want;
        logic [63:0] w0, w1, w2, w3, w4;
        if (dut.p !== 32'(p) || dut.f !== 28'(f) || dut.gap !== 24'(g)) begin
            fail($sformatf("state p %h f %0d G %0d, expected p %h f %0d G %0d", dut.p, $signed(dut.f), dut.gap,
                           32'(p), f, g));
        end
        if (res_valid !== stage22.valid || mark_start !== stage22.first || mark_end !== stage22.last
            || mark_holdover !== stage22.holdover
            || (stage22.valid && (res_e !== 16'(stage22.e) || res_in_record !== stage22.in_record))) begin
            fail($sformatf("residual stage valid %b e %0d rec %b start %b end %b hold %b", res_valid, $signed(res_e),
                           res_in_record, mark_start, mark_end, mark_holdover));
        end
        if (rec_push) begin
            pushes++;
            if (records.size() == 0) begin
                fail("record pushed, none expected");
            end else begin
                want = records.pop_front();
                w0 = {8'hB7, 4'd0, want.abandoned, want.restarted, want.saturated, want.first, 24'(want.gap),
                      16'(sequence_number), 8'd0};
                w1 = want.abandoned ? 64'd0 : {32'(want.f), 16'(want.eps), 16'(want.phi)};
                w2 = {16'(want.e_first), 16'(want.e_last), 32'(want.count)};
                w3 = 64'(want.squares);
                w4 = {32'd0, 32'(want.turns_change)};
                if (rec_word0 !== w0 || rec_word1 !== w1 || rec_word2 !== w2 || rec_word3 !== w3 || rec_word4 !== w4) begin
                    fail($sformatf("record %0d:\n  got  %h %h %h %h %h\n  want %h %h %h %h %h", sequence_number,
                                   rec_word0, rec_word1, rec_word2, rec_word3, rec_word4, w0, w1, w2, w3, w4));
                end
            end
            sequence_number++;
        end
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            compare();
            reference_cycle();
            cycle <= cycle + 1;
        end
    end

    // The quotient must be ready before the apply cycle
    always @(posedge clk) begin
        if (rst_n && dut.divide_done && dut.pending && !dut.pending_load && dut.since_event > 7'd63) begin
            fail("quotient later than the apply cycle");
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    longint phase_acc = 0;
    longint phase_step = 0;
    int     bubble_rate = 8;

    // Phase at the preamble centre, delivered as the estimate in place of a random one
    bit     true_estimate = 0;
    longint centre_phase = 0;

    task automatic sample(bit valid, bit first, bit in_burst, bit last, bit noisy);
        @(negedge clk);
        uw_valid     = valid;
        trk_first    = valid && first;
        trk_in_burst = valid && in_burst;
        trk_last     = valid && last;
        est_valid    = 1'b0;
        if (valid) begin
            phase_acc = phase_acc + phase_step;
            uw_phase  = noisy ? 16'($urandom) : 16'((phase_acc >>> 16) + $urandom_range(0, 64) - 32);
            uw_turns  = uw_turns + 32'($urandom_range(0, 4000)) - 32'd2000;
        end else begin
            uw_phase = 16'($urandom);
        end
    endtask

    // Estimate delivery, a fixed number of cycles after each event
    int est_delay = 20;
    always @(negedge clk) begin : estimator
        if (uw_valid && trk_first) begin
            fork
                begin
                    automatic logic [15:0] phi = true_estimate ? 16'(centre_phase) : 16'($urandom);
                    automatic logic [27:0] fp  = true_estimate ? 28'(phase_step)
                                               : ($urandom_range(0, 9) == 0) ? 28'($urandom)
                                               : 28'($signed(20'($urandom)));
                    repeat (est_delay) @(negedge clk);
                    #1;
                    est_valid = 1'b1;
                    est_phi_c = phi;
                    est_f_pre = fp;
                end
            join_none
        end
    end

    // A phase sample within the noise of half a turn, on the far side of it from the prediction
    function automatic logic [15:0] far_side(longint prediction);
        return prediction[15] ? 16'(32767 - $urandom_range(0, 28)) : 16'(32768 + $urandom_range(0, 28));
    endfunction

    // Gap samples (with bubbles), a preamble of T samples, then a burst. Burst samples crossing - 1 and
    // crossing are drawn on the far side of half a turn from the prediction.
    task automatic drive(int gap_samples, int length, int bubbles, int crossing = -1);
        int n;
        n = 0;
        while (n < gap_samples + T) begin
            if (bubbles != 0 && $urandom_range(0, bubbles) == 0) begin
                sample(0, 0, 0, 0, 1);
            end else begin
                sample(1, 0, 0, 0, 1);
                n++;
            end
        end
        n = 0;
        while (n < length) begin
            if (bubbles != 0 && $urandom_range(0, bubbles * 4) == 0) begin
                sample(0, 0, 0, 0, 0);
            end else begin
                sample(1, n == 0, 1, n == length - 1, 0);
                if (n == crossing - 1 || n == crossing) uw_phase = far_side(p >> 16);
                n++;
            end
        end
    endtask

    task automatic burst(int gap_samples, int length, int bubbles);
        kp = 4'($urandom_range(0, 14));
        kf = 5'($urandom_range(kp + 1, 31));
        phase_step = longint'($signed(20'($urandom)));
        drive(gap_samples, length, bubbles);
    endtask

    task automatic idle(int cycles);
        repeat (cycles) sample(0, 0, 0, 0, 1);
    endtask

    // ------------------------------------------------------------------
    // Half-turn crossings
    // ------------------------------------------------------------------

    localparam int CROSSING_GAP = 8;

    int crossing_bursts = 0;
    int crossing_differ [16];

    task automatic restart();
        @(negedge clk);
        if (records.size() != 0) fail("record not pushed before the reset");
        rst_n        = 1'b0;
        uw_valid     = 1'b0;
        trk_first    = 1'b0;
        trk_in_burst = 1'b0;
        trk_last     = 1'b0;
        est_valid    = 1'b0;
        reference_reset();
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Each burst follows a reset, so that its preamble loads the true phase and frequency and the prediction
    // follows the phase from the first in-record sample. The phase passes half a turn between burst samples
    // crossing - 1 and crossing, half a step to either side, with the loop closed from about sample 66.
    task automatic crossing_burst(int gain_p, int gain_f, bit rising);
        int     crossing;
        int     failures_before;
        int     across_before;
        longint first_phase;
        crossing   = $urandom_range(80, 120);
        phase_step = longint'($urandom_range(65536, 262144));
        if (!rising) phase_step = -phase_step;
        restart();
        kp = 4'(gain_p);
        kf = 5'(gain_f);

        first_phase  = (longint'(1) << 31) - crossing * phase_step + phase_step / 2;
        centre_phase = (first_phase - ((phase_step * (T + 1)) >>> 1)) >>> 16;
        phase_acc    = first_phase - (CROSSING_GAP + T + 1) * phase_step;

        failures_before = failures;
        across_before   = across_samples;
        drive(CROSSING_GAP, crossing + 80, 8, crossing);
        idle(16);
        if (across_samples == across_before) begin
            fail($sformatf("KP %0d KF %0d: no in-record sample across half a turn", gain_p, gain_f));
        end
        if (failures != failures_before) crossing_differ[gain_p]++;
        crossing_bursts++;
    endtask

    // Directed expectations on the flags of a pushed record
    task automatic expect_flags(int number, bit first, bit saturated, bit restarted, bit abandoned, longint gap);
        @(posedge clk iff (rec_push && rec_word0[23:8] == 16'(number)));
        if (rec_word0[51:48] !== {abandoned, restarted, saturated, first} || rec_word0[47:24] !== 24'(gap)) begin
            fail($sformatf("record %0d flags %b gap %0d, expected %b gap %0d", number, rec_word0[51:48],
                           rec_word0[47:24], {abandoned, restarted, saturated, first}, gap));
        end
    endtask

    // ------------------------------------------------------------------
    // Gated clocks in scan shift
    // ------------------------------------------------------------------

    // With the unit idle every gate is closed. Scan enable must open them all and move no register.
    localparam int GATES = 11;

    int gate_edges [GATES];

    always @(posedge dut.estimate_clk)           gate_edges[0]++;
    always @(posedge dut.event_clk)              gate_edges[1]++;
    always @(posedge dut.progress_clk)           gate_edges[2]++;
    always @(posedge dut.terms_clk)              gate_edges[3]++;
    always @(posedge dut.catchup_clk)            gate_edges[4]++;
    always @(posedge dut.first_clk)              gate_edges[5]++;
    always @(posedge dut.last_clk)               gate_edges[6]++;
    always @(posedge dut.record_clk)             gate_edges[7]++;
    always @(posedge dut.sequence_clk)           gate_edges[8]++;
    always @(posedge dut.u_divider.step_clk)     gate_edges[9]++;
    always @(posedge dut.u_divider.quotient_clk) gate_edges[10]++;

    function automatic logic [563:0] gated_state();
        return {rec_word0, rec_word1, rec_word2, rec_word3, rec_word4, dut.estimate_phi, dut.estimate_f,
                dut.gap_event, dut.p_centre, dut.kp_event, dut.kf_event, dut.since_event, dut.apply_term,
                dut.catchup_step, dut.turns_first, dut.u_divider.shift, dut.u_divider.divisor_held};
    endfunction

    task automatic scan_clocks(logic shift, int cycles);
        logic [563:0] held;
        @(negedge clk);
        held    = gated_state();
        scan_en = shift;
        for (int k = 0; k < GATES; k++) gate_edges[k] = 0;
        repeat (cycles) @(negedge clk);
        scan_en = 1'b0;
        for (int k = 0; k < GATES; k++) begin
            if (gate_edges[k] != (shift ? cycles : 0)) begin
                fail($sformatf("gate %0d gave %0d edges in %0d idle cycles with scan_en %b", k, gate_edges[k], cycles,
                               shift));
            end
        end
        if (gated_state() !== held) fail($sformatf("gated registers moved with scan_en %b", shift));
    endtask

    string scenario = "random";

    initial begin
        void'($value$plusargs("scenario=%s", scenario));
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        if (scenario == "random") begin
            est_delay = $urandom_range(1, 30);
            for (int b = 0; b < 400; b++) begin
                case ($urandom_range(0, 5))
                    0:       burst($urandom_range(0, 3), $urandom_range(1, 40), 8);
                    1:       burst($urandom_range(0, 40), $urandom_range(1, 8), 0);
                    default: burst($urandom_range(0, 3000), $urandom_range(20, 600), 8);
                endcase
            end
            idle(200);
        end else if (scenario == "directed") begin
            fork
                begin
                    // First burst loads, then a zero-length gap gives G_e = T
                    expect_flags(0, 1, 0, 0, 0, 100 + T);
                    expect_flags(1, 0, 0, 0, 0, T);
                    // Abandoned before its apply cycle, then by an event in the apply cycle itself
                    expect_flags(2, 0, 0, 0, 1, T);
                    expect_flags(3, 0, 0, 1, 1, T + 39);
                    // An event one cycle after the apply cycle abandons nothing
                    expect_flags(4, 0, 0, 1, 0, T + 39 + 64);
                    expect_flags(5, 0, 0, 0, 0, T + 39 + 64 + 65);
                    expect_flags(6, 0, 0, 0, 0, T + 39 + 64 + 65 + 40 + 200 + T);
                end
                begin
                    burst(100, 200, 0);
                    burst(0, 300, 0);
                    burst(0, 5, 0);
                    burst(2, 5, 0);        // event 39 cycles after the previous one
                    burst(27, 5, 0);       // event 64 cycles after, in the apply cycle
                    burst(28, 40, 0);      // event 65 cycles after
                    burst(200, 100, 0);
                    idle(200);
                end
            join
        end else if (scenario == "wrap") begin
            // Every KP and KF, rising and falling, also the pairs with KF not above KP that the registers refuse
            true_estimate = 1;
            est_delay     = 20;
            for (int gain_p = 0; gain_p < 16; gain_p++) begin
                for (int gain_f = 0; gain_f < 32; gain_f++) begin
                    crossing_burst(gain_p, gain_f, 1);
                    crossing_burst(gain_p, gain_f, 0);
                end
            end
        end else if (scenario == "saturate") begin
            // Gap of 2^24 + 50 samples after a first burst, so the next preamble loads
            fork
                begin
                    expect_flags(0, 1, 0, 0, 0, 10 + T);
                    expect_flags(1, 0, 1, 0, 0, GAP_MAX);
                end
                begin
                    burst(10, 100, 0);
                    burst((1 << 24) + 50, 100, 0);
                    idle(200);
                end
            join
        end

        idle(32);
        scan_clocks(1'b0, 8);
        scan_clocks(1'b1, 8);

        $display("tracker %s: %0d cycles, %0d loads (%0d first, %0d saturated), %0d divisions, %0d abandoned, %0d records, %0d in-record samples",
                 scenario, cycle, loads, first_loads, saturated_loads, divisions, abandons, pushes, in_record_samples);
        if (scenario == "wrap") begin
            $display("tracker wrap: %0d bursts, %0d in-record samples across half a turn", crossing_bursts, across_samples);
            if (failures != 0) begin
                for (int k = 0; k < 16; k++) begin
                    $display("tracker wrap: KP %2d: %0d of %0d bursts differ", k, crossing_differ[k], crossing_bursts / 16);
                end
            end
        end
        if (failures != 0 || records.size() != 0 || pushes == 0 || (scenario == "random" && (abandons == 0 || divisions < 100))
            || (scenario == "saturate" && saturated_loads != 1)
            || (scenario == "wrap" && (crossing_bursts != 1024 || first_loads != crossing_bursts || pushes != crossing_bursts))) begin
            $display("UNIT FAIL pna_tracker %s: %0d failures, %0d records not pushed", scenario, failures, records.size());
            $fatal(1);
        end
        $display("UNIT PASS pna_tracker %s", scenario);
        $finish;
    end

endmodule
