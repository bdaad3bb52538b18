// ------------------------------------------------------------------
// pna_correlator.sv  Preamble correlator, threshold and burst framing
// ------------------------------------------------------------------

module pna_correlator #(
    parameter int TAPS = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               smp_valid,
    input  logic [15:0]        smp_i,
    input  logic [15:0]        smp_q,
    input  logic               detect,
    input  logic [7:0]         thresh,
    input  logic [47:0]        coef,
    input  logic [15:0]        burst_len,
    input  logic [3:0]         kp,
    input  logic [4:0]         kf,
    input  logic               gains_write,
    input  logic               burst_len_write,
    output logic               pre_report,
    output logic signed [11:0] c1_re,
    output logic signed [11:0] c1_im,
    output logic signed [11:0] c2_re,
    output logic signed [11:0] c2_im,
    output logic               trk_first,
    output logic               trk_in_burst,
    output logic               trk_last,
    output logic [3:0]         burst_kp,
    output logic [4:0]         burst_kf
);

    // ------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------

    localparam int HALF       = TAPS / 2;
    localparam int GROUPS     = (HALF + 3) / 4;
    localparam int PARTS      = (GROUPS + 3) / 4;
    localparam int HOLD_BITS  = $clog2(TAPS + 1);
    localparam int FLAG_DELAY = 11;

    // Widths from the largest values: a signed tap term is at most 8 in size, a sample's energy
    // at most 128. Each is capped at the width that wraps as before for larger TAPS.
    localparam int PART_TERMS      = HALF < 16 ? HALF : 16;
    localparam int PART_BOUND      = $clog2(8 * PART_TERMS + 1) + 1;
    localparam int PART_WIDTH      = PART_BOUND < 9 ? PART_BOUND : 9;
    localparam int HALF_BOUND      = $clog2(8 * HALF + 1) + 1;
    localparam int HALF_WIDTH      = HALF_BOUND < 9 ? HALF_BOUND : 9;
    localparam int CORR_BOUND      = $clog2(16 * HALF + 1) + 1;
    localparam int CORR_WIDTH      = CORR_BOUND < 10 ? CORR_BOUND : 10;
    localparam int SQUARE_BOUND    = $clog2(256 * HALF * HALF + 1);
    localparam int SQUARE_WIDTH    = SQUARE_BOUND < 18 ? SQUARE_BOUND : 18;
    localparam int POWER_BOUND     = $clog2(512 * HALF * HALF + 1);
    localparam int POWER_WIDTH     = POWER_BOUND < 19 ? POWER_BOUND : 19;
    localparam int ENERGY_BOUND    = $clog2(128 * TAPS + 1);
    localparam int ENERGY_WIDTH    = ENERGY_BOUND < 13 ? ENERGY_BOUND : 13;
    localparam int SCALED_BOUND    = $clog2(128 * TAPS * TAPS + 1);
    localparam int SCALED_WIDTH    = SCALED_BOUND < 19 ? SCALED_BOUND : 19;
    localparam int PRODUCT_BOUND   = $clog2(15 * 128 * TAPS * TAPS + 1);
    localparam int PRODUCT_WIDTH   = PRODUCT_BOUND < 23 ? PRODUCT_BOUND : 23;
    localparam int THRESHOLD_BOUND = $clog2(255 * 128 * TAPS * TAPS + 1);
    localparam int THRESHOLD_WIDTH = THRESHOLD_BOUND < 27 ? THRESHOLD_BOUND : 27;

    // Components of the four sums: C1 re, C1 im, C2 re, C2 im
    localparam int C1_RE = 0;
    localparam int C1_IM = 1;
    localparam int C2_RE = 2;
    localparam int C2_IM = 3;

    // ------------------------------------------------------------------
    // Active settings
    // ------------------------------------------------------------------

    logic                burst_active;
    logic [TAPS-1:0]     coef_active;
    logic [7:0]          thresh_active;
    logic                detect_active;
    logic                settings_load;
    logic                settings_clk;

    assign settings_load = ~burst_active;

    // Every gate below also opens while rst_n is low. A reset that is already low at the first edge has no
    // falling edge, so registers behind a closed gate would keep their power-up values.
    pna_clock_gate u_settings_gate (
        .clk     (clk),
        .enable  (settings_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_active   <= '0;
            thresh_active <= '0;
            detect_active <= 1'b0;
        end else if (settings_load) begin
            coef_active   <= coef[TAPS-1:0];
            thresh_active <= thresh;
            detect_active <= detect;
        end
    end

    // ------------------------------------------------------------------
    // Burst settings of the sample in stage 9
    // ------------------------------------------------------------------

    // A burst takes KP, KF and BURST_LEN as they stood at its first sample, so stage 9 reads them as they were
    // four edges earlier. A write whose data beat came just before the sample lands in the cycle after the
    // sample's stage 2. None can land in the two cycles after that, because a sample ends any open packet and a
    // write needs a header and a data beat, so the value four edges before stage 9 is the sample's own.
    // Each write keeps the value it replaced for four edges. A register is written at most twice in four edges,
    // since each write to it needs a packet of its own, so two held values cover it.
    localparam int HOLD_EDGES = 4;

    logic [1:0]  gains_valid;
    logic [1:0]  gains_age [2];
    logic [8:0]  gains_held [2];
    logic [1:0]  length_valid;
    logic [1:0]  length_age [2];
    logic [15:0] length_held [2];
    logic        hold_load;
    logic        hold_clk;
    logic [15:0] burst_len_taken;
    logic [3:0]  kp_taken;
    logic [4:0]  kf_taken;

    assign hold_load = gains_write | burst_len_write | (|gains_valid) | (|length_valid);

    pna_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (hold_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            gains_valid  <= '0;
            length_valid <= '0;
            for (int h = 0; h < 2; h++) begin
                gains_age[h]   <= '0;
                gains_held[h]  <= '0;
                length_age[h]  <= '0;
                length_held[h] <= '0;
            end
        end else begin
            for (int h = 0; h < 2; h++) begin
                if (gains_valid[h]) begin
                    gains_valid[h] <= gains_age[h] != 2'(HOLD_EDGES - 1);
                    gains_age[h]   <= gains_age[h] + 2'd1;
                end
                if (length_valid[h]) begin
                    length_valid[h] <= length_age[h] != 2'(HOLD_EDGES - 1);
                    length_age[h]   <= length_age[h] + 2'd1;
                end
            end
            if (gains_write) begin
                if (!gains_valid[0]) begin
                    gains_valid[0] <= 1'b1;
                    gains_age[0]   <= '0;
                    gains_held[0]  <= {kf, kp};
                end else begin
                    gains_valid[1] <= 1'b1;
                    gains_age[1]   <= '0;
                    gains_held[1]  <= {kf, kp};
                end
            end
            if (burst_len_write) begin
                if (!length_valid[0]) begin
                    length_valid[0] <= 1'b1;
                    length_age[0]   <= '0;
                    length_held[0]  <= burst_len;
                end else begin
                    length_valid[1] <= 1'b1;
                    length_age[1]   <= '0;
                    length_held[1]  <= burst_len;
                end
            end
        end
    end

    // The older of two held values is the one of four edges ago
    always_comb begin
        {kf_taken, kp_taken} = {kf, kp};
        if (gains_valid[0] && (!gains_valid[1] || gains_age[0] > gains_age[1])) begin
            {kf_taken, kp_taken} = gains_held[0];
        end else if (gains_valid[1]) begin
            {kf_taken, kp_taken} = gains_held[1];
        end
        burst_len_taken = burst_len;
        if (length_valid[0] && (!length_valid[1] || length_age[0] > length_age[1])) begin
            burst_len_taken = length_held[0];
        end else if (length_valid[1]) begin
            burst_len_taken = length_held[1];
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: quantizer, delay line and sliding energy
    // ------------------------------------------------------------------

    logic signed [3:0] new_i;
    logic signed [3:0] new_q;
    logic        [7:0] energy_new;
    logic        [7:0] energy_old;

    logic signed [3:0]  line_i [TAPS];
    logic signed [3:0]  line_q [TAPS];
    logic        [ENERGY_WIDTH-1:0] energy;
    logic               valid2;

    assign new_i      = smp_i[15:12];
    assign new_q      = smp_q[15:12];
    assign energy_new = 8'(new_i * new_i) + 8'(new_q * new_q);
    assign energy_old = 8'(line_i[0] * line_i[0]) + 8'(line_q[0] * line_q[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < TAPS; k++) begin
                line_i[k] <= '0;
                line_q[k] <= '0;
            end
            energy <= '0;
            valid2 <= 1'b0;
        end else begin
            valid2 <= smp_valid;
            if (smp_valid) begin
                for (int k = 0; k < TAPS - 1; k++) begin
                    line_i[k] <= line_i[k+1];
                    line_q[k] <= line_q[k+1];
                end
                line_i[TAPS-1] <= new_i;
                line_q[TAPS-1] <= new_q;
                energy         <= energy + ENERGY_WIDTH'(energy_new) - ENERGY_WIDTH'(energy_old);
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: signed taps, sums of four and sixteen
    // ------------------------------------------------------------------

    logic signed [4:0] term [4][HALF];

    always_comb begin
        for (int k = 0; k < HALF; k++) begin
            term[C1_RE][k] = coef_active[k]        ? -5'(line_i[k])        : 5'(line_i[k]);
            term[C1_IM][k] = coef_active[k]        ? -5'(line_q[k])        : 5'(line_q[k]);
            term[C2_RE][k] = coef_active[HALF + k] ? -5'(line_i[HALF + k]) : 5'(line_i[HALF + k]);
            term[C2_IM][k] = coef_active[HALF + k] ? -5'(line_q[HALF + k]) : 5'(line_q[HALF + k]);
        end
    end

    logic signed [4:0] quad_term [4][GROUPS][4];
    logic signed [6:0] group_next [4][GROUPS];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            for (int g = 0; g < GROUPS; g++) begin
                for (int m = 0; m < 4; m++) begin
                    quad_term[s][g][m] = (4 * g + m < HALF) ? term[s][(4 * g + m) % HALF] : 5'sd0;
                end
                group_next[s][g] = (7'(quad_term[s][g][0]) + 7'(quad_term[s][g][1])) +
                                   (7'(quad_term[s][g][2]) + 7'(quad_term[s][g][3]));
            end
        end
    end

    logic signed [6:0]            part_term [4][PARTS][4];
    logic signed [PART_WIDTH-1:0] part_next [4][PARTS];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            for (int p = 0; p < PARTS; p++) begin
                for (int m = 0; m < 4; m++) begin
                    part_term[s][p][m] = (4 * p + m < GROUPS) ? group_next[s][(4 * p + m) % GROUPS] : 7'sd0;
                end
                part_next[s][p] = (PART_WIDTH'(part_term[s][p][0]) + PART_WIDTH'(part_term[s][p][1])) +
                                  (PART_WIDTH'(part_term[s][p][2]) + PART_WIDTH'(part_term[s][p][3]));
            end
        end
    end

    // The sums of sixteen are formed here and only delayed in stage 4, because they are
    // narrower than the groups of four.
    logic signed [PART_WIDTH-1:0] part_early [4][PARTS];
    logic                         valid3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                for (int p = 0; p < PARTS; p++) begin
                    part_early[s][p] <= '0;
                end
            end
            valid3 <= 1'b0;
        end else begin
            part_early <= part_next;
            valid3     <= valid2;
        end
    end

    // ------------------------------------------------------------------
    // Stage 4: sums of sixteen, delayed
    // ------------------------------------------------------------------

    logic signed [PART_WIDTH-1:0] part_sum [4][PARTS];
    logic                         valid4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                for (int p = 0; p < PARTS; p++) begin
                    part_sum[s][p] <= '0;
                end
            end
            valid4 <= 1'b0;
        end else begin
            part_sum <= part_early;
            valid4   <= valid3;
        end
    end

    // ------------------------------------------------------------------
    // Stage 5: half sums and the full correlation
    // ------------------------------------------------------------------

    logic signed [HALF_WIDTH-1:0] half_next [4];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            half_next[s] = part_sum[s][0];
            for (int p = 1; p < PARTS; p++) begin
                half_next[s] = half_next[s] + part_sum[s][p];
            end
        end
    end

    logic signed [HALF_WIDTH-1:0] half5 [4];
    logic signed [CORR_WIDTH-1:0] corr_re5;
    logic signed [CORR_WIDTH-1:0] corr_im5;
    logic              valid5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                half5[s] <= '0;
            end
            corr_re5 <= '0;
            corr_im5 <= '0;
            valid5   <= 1'b0;
        end else begin
            half5    <= half_next;
            corr_re5 <= CORR_WIDTH'(half_next[C1_RE]) + CORR_WIDTH'(half_next[C2_RE]);
            corr_im5 <= CORR_WIDTH'(half_next[C1_IM]) + CORR_WIDTH'(half_next[C2_IM]);
            valid5   <= valid4;
        end
    end

    // ------------------------------------------------------------------
    // Stages 6 and 7: correlation power
    // ------------------------------------------------------------------

    logic signed [HALF_WIDTH-1:0] half6 [4];
    logic        [SQUARE_WIDTH-1:0] square_re6;
    logic        [SQUARE_WIDTH-1:0] square_im6;
    logic               valid6;

    logic signed [HALF_WIDTH-1:0] half7 [4];
    logic        [POWER_WIDTH-1:0] power7;
    logic               valid7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                half6[s] <= '0;
                half7[s] <= '0;
            end
            square_re6 <= '0;
            square_im6 <= '0;
            valid6     <= 1'b0;
            power7     <= '0;
            valid7     <= 1'b0;
        end else begin
            half6      <= half5;
            square_re6 <= SQUARE_WIDTH'(corr_re5 * corr_re5);
            square_im6 <= SQUARE_WIDTH'(corr_im5 * corr_im5);
            valid6     <= valid5;
            half7      <= half6;
            power7     <= POWER_WIDTH'(square_re6) + POWER_WIDTH'(square_im6);
            valid7     <= valid6;
        end
    end

    // ------------------------------------------------------------------
    // Stages 3 to 7: threshold THRESH * T * E
    // ------------------------------------------------------------------

    logic [ENERGY_WIDTH-1:0]    energy3;
    logic [ENERGY_WIDTH-1:0]    energy4;
    logic [SCALED_WIDTH-1:0]    scaled5;
    logic [PRODUCT_WIDTH-1:0]   product_low6;
    logic [PRODUCT_WIDTH-1:0]   product_high6;
    logic [THRESHOLD_WIDTH-1:0] threshold7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy3       <= '0;
            energy4       <= '0;
            scaled5       <= '0;
            product_low6  <= '0;
            product_high6 <= '0;
            threshold7    <= '0;
        end else begin
            energy3       <= energy;
            energy4       <= energy3;
            scaled5       <= SCALED_WIDTH'(energy4 * SCALED_WIDTH'(TAPS));
            product_low6  <= PRODUCT_WIDTH'(scaled5 * thresh_active[3:0]);
            product_high6 <= PRODUCT_WIDTH'(scaled5 * thresh_active[7:4]);
            threshold7    <= THRESHOLD_WIDTH'(product_low6) + THRESHOLD_WIDTH'({product_high6, 4'd0});
        end
    end

    // ------------------------------------------------------------------
    // Stage 8: threshold test and neighbour comparisons
    // ------------------------------------------------------------------

    logic [POWER_WIDTH-1:0] power_last;
    logic              above8;
    logic              rising8;
    logic              falling8;
    logic signed [HALF_WIDTH-1:0] half8 [4];
    logic              valid8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_last <= '0;
            above8     <= 1'b0;
            rising8    <= 1'b0;
            falling8   <= 1'b0;
            for (int s = 0; s < 4; s++) begin
                half8[s] <= '0;
            end
            valid8     <= 1'b0;
        end else begin
            above8   <= (32'({power7, 8'd0}) > 32'(threshold7));
            rising8  <= (power7 >= power_last);
            falling8 <= (power_last > power7);
            half8    <= half7;
            valid8   <= valid7;
            if (valid7) begin
                power_last <= power7;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 9: peak pick, hold-off and burst count
    // ------------------------------------------------------------------

    // The candidate is the window of the previous sample, reported with this one if this one falls below it.
    logic                 candidate_peak;
    logic                 candidate_eligible;
    logic signed [HALF_WIDTH-1:0] candidate_half [4];
    logic [15:0]          remaining;
    logic [HOLD_BITS-1:0] quiet;

    logic burst_start;
    logic sample_in_burst;
    logic sample_last;
    logic sample_eligible;

    assign burst_start     = valid8 & candidate_peak & candidate_eligible & falling8;
    assign sample_in_burst = burst_active | burst_start;
    assign sample_last     = burst_start ? (burst_len_taken == 16'd1) : (burst_active & (remaining == 16'd1));
    assign sample_eligible = ~sample_in_burst & detect_active & (quiet >= HOLD_BITS'(TAPS - 1));

    logic first9;
    logic in_burst9;
    logic last9;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_peak     <= 1'b0;
            candidate_eligible <= 1'b0;
            for (int s = 0; s < 4; s++) begin
                candidate_half[s] <= '0;
            end
            burst_active       <= 1'b0;
            remaining          <= '0;
            quiet              <= HOLD_BITS'(TAPS);
            first9             <= 1'b0;
            in_burst9          <= 1'b0;
            last9              <= 1'b0;
        end else begin
            first9    <= burst_start;
            in_burst9 <= valid8 & sample_in_burst;
            last9     <= valid8 & sample_last;
            if (valid8) begin
                candidate_peak     <= above8 & rising8;
                candidate_eligible <= sample_eligible;
                candidate_half     <= half8;
                burst_active       <= sample_in_burst & ~sample_last;
                if (burst_start) begin
                    remaining <= burst_len_taken - 16'd1;
                end else if (burst_active) begin
                    remaining <= remaining - 16'd1;
                end
                if (sample_in_burst) begin
                    quiet <= '0;
                end else if (quiet != HOLD_BITS'(TAPS)) begin
                    quiet <= quiet + 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Preamble report
    // ------------------------------------------------------------------

    // The sums stay until the next report, and the burst estimator reads C2 from them during its run.
    // They are held at the width of a half sum and sign-extended at the ports. KP and KF of the burst are held
    // with them for the tracker, which takes them at its event twelve cycles later, long before the next report.
    logic signed [HALF_WIDTH-1:0] report_half [4];
    logic                         report_clk;

    pna_clock_gate u_report_gate (
        .clk     (clk),
        .enable  (burst_start | ~rst_n),
        .scan_en (scan_en),
        .gclk    (report_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pre_report <= 1'b0;
        end else begin
            pre_report <= burst_start;
        end
    end

    always_ff @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                report_half[s] <= '0;
            end
            burst_kp <= '0;
            burst_kf <= '0;
        end else if (burst_start) begin
            report_half <= candidate_half;
            burst_kp    <= kp_taken;
            burst_kf    <= kf_taken;
        end
    end

    assign c1_re = 12'(report_half[C1_RE]);
    assign c1_im = 12'(report_half[C1_IM]);
    assign c2_re = 12'(report_half[C2_RE]);
    assign c2_im = 12'(report_half[C2_IM]);

    // ------------------------------------------------------------------
    // Stages 10 to 20: flag alignment
    // ------------------------------------------------------------------

    logic [2:0] flag_line [FLAG_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = 0; d < FLAG_DELAY; d++) begin
                flag_line[d] <= '0;
            end
        end else begin
            flag_line[0] <= {first9, in_burst9, last9};
            for (int d = 1; d < FLAG_DELAY; d++) begin
                flag_line[d] <= flag_line[d-1];
            end
        end
    end

    assign trk_first    = flag_line[FLAG_DELAY-1][2];
    assign trk_in_burst = flag_line[FLAG_DELAY-1][1];
    assign trk_last     = flag_line[FLAG_DELAY-1][0];

endmodule
