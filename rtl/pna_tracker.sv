// ------------------------------------------------------------------
// pna_tracker.sv  Second-order phase tracker with holdover
// ------------------------------------------------------------------

module pna_tracker #(
    parameter int TAPS = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        uw_valid,
    input  logic [15:0] uw_phase,
    input  logic [31:0] uw_turns,
    input  logic        trk_first,
    input  logic        trk_in_burst,
    input  logic        trk_last,
    input  logic [3:0]  kp,
    input  logic [4:0]  kf,
    input  logic        est_valid,
    input  logic [15:0] est_phi_c,
    input  logic [27:0] est_f_pre,
    output logic        res_valid,
    output logic [15:0] res_e,
    output logic        res_in_record,
    output logic        mark_start,
    output logic        mark_end,
    output logic        mark_holdover,
    output logic        rec_push,
    output logic [63:0] rec_word0,
    output logic [63:0] rec_word1,
    output logic [63:0] rec_word2,
    output logic [63:0] rec_word3,
    output logic [63:0] rec_word4
);

    localparam logic signed [34:0] SCALE         = 35'(TAPS + 1);
    localparam logic        [23:0] HALF_TAPS     = 24'(TAPS / 2);
    localparam logic        [23:0] GAP_MAX       = 24'hFF_FFFF;
    localparam logic        [6:0]  LOAD_APPLY    = 7'd32;
    localparam logic        [6:0]  DIVIDE_APPLY  = 7'd64;
    localparam logic        [6:0]  TAKE_ESTIMATE = 7'd31;
    localparam logic        [6:0]  DIVIDE_START  = 7'd32;

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    logic [31:0] p;
    logic [27:0] f;
    logic [23:0] gap;
    logic        seen;
    logic [3:0]  kp_event;
    logic [4:0]  kf_event;

    // Correction in progress
    logic        pending;
    logic        pending_load;
    logic [6:0]  since_event;
    logic [6:0]  processed;
    logic [23:0] gap_event;
    logic [15:0] p_centre;
    logic [15:0] estimate_phi;
    logic [27:0] estimate_f;
    logic [15:0] eps;
    logic [15:0] phi_c;
    logic [31:0] apply_term;
    logic [27:0] f_apply;
    logic [6:0]  catchup_left;
    logic [27:0] catchup_step;
    logic        apply_due;
    logic        catchup_active;

    // ------------------------------------------------------------------
    // Sample classes
    // ------------------------------------------------------------------

    logic event_now;
    logic apply_now;
    logic load_now;
    logic catchup_now;
    logic in_record;

    assign event_now   = uw_valid && trk_first;
    assign apply_now   = apply_due && !event_now;
    assign load_now    = apply_now && pending_load;
    assign catchup_now = catchup_active && !apply_now;
    assign in_record   = uw_valid && trk_in_burst && !trk_first && !pending && !catchup_active;

    // ------------------------------------------------------------------
    // Loop error and gain selectors
    // ------------------------------------------------------------------

    logic        [15:0] e;
    logic signed [31:0] e_wide;
    logic        [31:0] gain_p;
    logic        [31:0] gain_f;
    logic        [15:0] kp_hot;
    logic        [31:0] kf_hot;

    assign e      = uw_phase - p[31:16];
    assign e_wide = {e, 16'd0};

    // The gains taken at the last event are decoded from their registers, beside the error
    // subtract and off the loop path. Before the first event both selectors are empty.
    assign kp_hot = seen ? 16'(1) << kp_event : '0;
    assign kf_hot = seen ? 32'(1) << kf_event : '0;

    // The gain shifts are one-hot AND-OR selectors, which keep the loop to a subtract, a
    // carry-save stage and one adder.
    always_comb begin
        gain_p = '0;
        for (int k = 0; k < 16; k++) begin
            gain_p = gain_p | ({32{kp_hot[k] && in_record}} & 32'(e_wide >>> k));
        end
        gain_f = '0;
        for (int k = 0; k < 32; k++) begin
            gain_f = gain_f | ({32{kf_hot[k]}} & 32'(e_wide >>> k));
        end
    end

    // ------------------------------------------------------------------
    // Phase update, one carry-save stage and one adder
    // ------------------------------------------------------------------

    logic [31:0] addend_p;
    logic [31:0] addend_f;
    logic [31:0] addend_x;
    logic [31:0] carry_save_sum;
    logic [31:0] carry_save_carry;
    logic [31:0] p_next;

    assign addend_p = load_now ? 32'd0 : p;
    assign addend_f = !uw_valid ? 32'd0 : 32'(signed'(apply_now ? f_apply : f));
    assign addend_x = gain_p
                    | (apply_now   ? apply_term                 : 32'd0)
                    | (catchup_now ? 32'(signed'(catchup_step)) : 32'd0);

    assign carry_save_sum   = addend_p ^ addend_f ^ addend_x;
    assign carry_save_carry = {(addend_p[30:0] & addend_f[30:0])
                             | (addend_p[30:0] & addend_x[30:0])
                             | (addend_f[30:0] & addend_x[30:0]), 1'b0};
    assign p_next           = carry_save_sum + carry_save_carry;

    // ------------------------------------------------------------------
    // Frequency update, saturated to the range of f
    // ------------------------------------------------------------------

    logic [32:0] f_sum;
    logic [27:0] f_loop;

    assign f_sum  = 33'(signed'(f)) + 33'(signed'(gain_f));
    assign f_loop = (f_sum[32:27] == 6'b000000 || f_sum[32:27] == 6'b111111) ? f_sum[27:0]
                  : f_sum[32] ? 28'h800_0000 : 28'h7FF_FFFF;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p   <= '0;
            f   <= '0;
            gap <= '0;
        end else begin
            p <= p_next;
            if (apply_now) begin
                f <= f_apply;
            end else if (in_record) begin
                f <= f_loop;
            end
            if (in_record) begin
                gap <= '0;
            end else if (uw_valid && gap != GAP_MAX) begin
                gap <= gap + 24'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Event, estimate and correction terms
    // ------------------------------------------------------------------

    logic signed [34:0] f_scaled;
    logic signed [34:0] estimate_scaled;
    logic signed [34:0] quotient_scaled;
    logic        [27:0] quotient;
    logic        [28:0] f_corrected;
    logic        [27:0] f_divided;
    logic               divide_start;
    logic               divide_done;
    logic               estimate_take;
    logic               quotient_take;
    logic               progress_load;
    logic               terms_load;
    logic               catchup_load;
    logic               estimate_clk;
    logic               event_clk;
    logic               progress_clk;
    logic               terms_clk;
    logic               catchup_clk;
    // Only the turn fraction of the prediction at the preamble centre is kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [31:0] p_at_centre;
    /* verilator lint_on UNUSEDSIGNAL */

    assign f_scaled        = 35'(signed'(f)) * SCALE;
    assign estimate_scaled = 35'(signed'(estimate_f)) * SCALE;
    assign quotient_scaled = 35'(signed'(quotient)) * SCALE;
    assign f_corrected     = 29'(signed'(f)) + 29'(signed'(quotient));
    assign f_divided       = (f_corrected[28] == f_corrected[27]) ? f_corrected[27:0]
                           : f_corrected[28] ? 28'h800_0000 : 28'h7FF_FFFF;
    assign divide_start    = pending && !pending_load && since_event == DIVIDE_START;

    assign p_at_centre     = p - 32'(f_scaled >>> 1);

    // Estimate of the burst
    // Every gate below also opens while rst_n is low. A reset that is already low at the first edge has no
    // falling edge, so registers behind a closed gate would keep their power-up values.
    pna_clock_gate u_estimate_gate (
        .clk     (clk),
        .enable  (est_valid | ~rst_n),
        .scan_en (scan_en),
        .gclk    (estimate_clk)
    );

    always_ff @(posedge estimate_clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_phi <= '0;
            estimate_f   <= '0;
        end else if (est_valid) begin
            estimate_phi <= est_phi_c;
            estimate_f   <= est_f_pre;
        end
    end

    // Apply cycle and catch-up flags are decoded a cycle ahead, off the loop path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_due      <= 1'b0;
            catchup_active <= 1'b0;
        end else begin
            apply_due      <= pending && !event_now && !apply_now
                           && since_event == (pending_load ? LOAD_APPLY : DIVIDE_APPLY) - 7'd1;
            catchup_active <= apply_now || catchup_left > 7'd1;
        end
    end

    // Event, which abandons a correction not yet applied
    pna_clock_gate u_event_gate (
        .clk     (clk),
        .enable  (event_now | ~rst_n),
        .scan_en (scan_en),
        .gclk    (event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            seen         <= 1'b0;
            kp_event     <= '0;
            kf_event     <= '0;
            pending_load <= 1'b0;
            gap_event    <= '0;
            p_centre     <= '0;
        end else if (event_now) begin
            seen         <= 1'b1;
            kp_event     <= kp;
            kf_event     <= kf;
            pending_load <= !seen || gap == GAP_MAX;
            gap_event    <= gap;
            p_centre     <= p_at_centre[31:16];
        end
    end

    // Correction progress
    assign progress_load = event_now || apply_now || pending;

    pna_clock_gate u_progress_gate (
        .clk     (clk),
        .enable  (progress_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (progress_clk)
    );

    always_ff @(posedge progress_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= 1'b0;
            since_event <= '0;
            processed   <= '0;
        end else if (progress_load) begin
            if (event_now) begin
                pending     <= 1'b1;
                since_event <= 7'd1;
                processed   <= 7'd1;
            end else if (apply_now) begin
                pending <= 1'b0;
            end else begin
                since_event <= since_event + 7'd1;
                processed   <= processed + 7'(uw_valid);
            end
        end
    end

    // Correction terms. A quotient of an abandoned correction ends before the next start or is cut
    // off by it, so the done pulse is taken only after the start.
    assign estimate_take = pending && !event_now && since_event == TAKE_ESTIMATE;
    assign quotient_take = pending && !pending_load && !event_now && divide_done && since_event > DIVIDE_START;
    assign terms_load    = estimate_take || quotient_take;

    pna_clock_gate u_terms_gate (
        .clk     (clk),
        .enable  (terms_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (terms_clk)
    );

    always_ff @(posedge terms_clk or negedge rst_n) begin
        if (!rst_n) begin
            eps        <= '0;
            phi_c      <= '0;
            apply_term <= '0;
            f_apply    <= '0;
        end else if (terms_load) begin
            if (estimate_take) begin
                phi_c <= estimate_phi;
                if (pending_load) begin
                    eps        <= '0;
                    apply_term <= {estimate_phi, 16'd0} + 32'(estimate_scaled >>> 1);
                    f_apply    <= estimate_f;
                end else begin
                    eps <= estimate_phi - p_centre;
                end
            end
            if (quotient_take) begin
                apply_term <= {eps, 16'd0} + 32'(quotient_scaled >>> 1);
                f_apply    <= f_divided;
            end
        end
    end

    // Catch-up, restarted by every applied correction
    assign catchup_load = apply_now || catchup_left != 7'd0;

    pna_clock_gate u_catchup_gate (
        .clk     (clk),
        .enable  (catchup_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (catchup_clk)
    );

    always_ff @(posedge catchup_clk or negedge rst_n) begin
        if (!rst_n) begin
            catchup_left <= '0;
            catchup_step <= '0;
        end else if (catchup_load) begin
            if (apply_now) begin
                catchup_left <= processed;
                catchup_step <= pending_load ? f_apply : quotient;
            end else begin
                catchup_left <= catchup_left - 7'd1;
            end
        end
    end

    pna_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (divide_start),
        .dividend ({eps, 16'd0}),
        .divisor  (gap_event - HALF_TAPS),
        .done     (divide_done),
        .quotient (quotient)
    );

    // ------------------------------------------------------------------
    // Stage 21 register
    // ------------------------------------------------------------------

    logic        valid21;
    logic [15:0] e21;
    logic        in_record21;
    logic        first21;
    logic        last21;
    logic [31:0] turns21;
    logic        holdover21;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid21     <= 1'b0;
            e21         <= '0;
            in_record21 <= 1'b0;
            first21     <= 1'b0;
            last21      <= 1'b0;
            turns21     <= '0;
            holdover21  <= 1'b0;
        end else begin
            valid21     <= uw_valid;
            e21         <= e;
            in_record21 <= in_record;
            first21     <= event_now;
            last21      <= uw_valid && trk_last;
            turns21     <= uw_turns;
            if (uw_valid) begin
                holdover21 <= (seen || trk_first) && !in_record;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 22, residual register and markers
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid     <= 1'b0;
            res_e         <= '0;
            res_in_record <= 1'b0;
            mark_start    <= 1'b0;
            mark_end      <= 1'b0;
            mark_holdover <= 1'b0;
        end else begin
            res_valid     <= valid21;
            res_e         <= e21;
            res_in_record <= in_record21;
            mark_start    <= first21;
            mark_end      <= last21;
            mark_holdover <= holdover21;
        end
    end

    // ------------------------------------------------------------------
    // Residual square, one stage after the residual register
    // ------------------------------------------------------------------

    logic        square_valid;
    logic [30:0] square;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            square       <= '0;
        end else begin
            square_valid <= res_in_record;
            square       <= 31'($signed(res_e) * $signed(res_e));
        end
    end

    // ------------------------------------------------------------------
    // Burst statistics
    // ------------------------------------------------------------------

    // The statistics clear one cycle after the event, so that a record pushed at the event
    // still shows the burst before. The in-record count stays under 2^16 and the sum of
    // squares under 2^46 because a burst holds at most 65535 samples.
    logic [15:0] count;
    logic [15:0] e_first;
    logic [15:0] e_last;
    logic [45:0] square_sum;
    logic [31:0] turns_first;
    logic [31:0] turns_change;
    logic        last_b;
    logic        first_load;
    logic        first_clk;
    logic        last_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= '0;
            e_last     <= '0;
            square_sum <= '0;
            last_b     <= 1'b0;
        end else begin
            if (first21) begin
                count      <= '0;
                e_last     <= '0;
                square_sum <= '0;
            end else begin
                if (in_record21) begin
                    count  <= count + 16'd1;
                    e_last <= e21;
                end
                if (square_valid) begin
                    square_sum <= square_sum + 46'(square);
                end
            end
            last_b <= mark_end;
        end
    end

    // Start of the burst and its first in-record sample
    assign first_load = first21 || (in_record21 && count == 16'd0);

    pna_clock_gate u_first_gate (
        .clk     (clk),
        .enable  (first_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            e_first     <= '0;
            turns_first <= '0;
        end else if (first_load) begin
            e_first <= first21 ? '0 : e21;
            if (first21) begin
                turns_first <= turns21;
            end
        end
    end

    // Turns at the last sample
    pna_clock_gate u_last_gate (
        .clk     (clk),
        .enable  (last21 | ~rst_n),
        .scan_en (scan_en),
        .gclk    (last_clk)
    );

    always_ff @(posedge last_clk or negedge rst_n) begin
        if (!rst_n) begin
            turns_change <= '0;
        end else if (last21) begin
            turns_change <= turns21 - (first21 ? turns21 : turns_first);
        end
    end

    // ------------------------------------------------------------------
    // Burst record
    // ------------------------------------------------------------------

    logic        burst_open;
    logic        burst_ended;
    logic        burst_first;
    logic        burst_saturated;
    logic        burst_restarted;
    logic        push;
    logic [23:0] record_gap;
    logic        record_first;
    logic        record_saturated;
    logic        record_restarted;
    logic        record_abandoned;
    logic [15:0] sequence_number;
    logic        record_clk;
    logic        sequence_clk;

    // A record is pushed once its burst has ended and its correction was applied, or at the
    // next event, which abandons the correction if it is still pending.
    assign push = burst_open && (event_now || (burst_ended && !pending));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_open  <= 1'b0;
            burst_ended <= 1'b0;
            rec_push    <= 1'b0;
        end else begin
            rec_push <= push;
            if (event_now) begin
                burst_open  <= 1'b1;
                burst_ended <= 1'b0;
            end else begin
                if (push) begin
                    burst_open <= 1'b0;
                end
                if (last_b) begin
                    burst_ended <= 1'b1;
                end
            end
        end
    end

    // Burst flags, on the event gate
    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_first     <= 1'b0;
            burst_saturated <= 1'b0;
            burst_restarted <= 1'b0;
        end else if (event_now) begin
            burst_first     <= !seen;
            burst_saturated <= gap == GAP_MAX;
            burst_restarted <= pending;
        end
    end

    // Record fields
    pna_clock_gate u_record_gate (
        .clk     (clk),
        .enable  (push | ~rst_n),
        .scan_en (scan_en),
        .gclk    (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_gap       <= '0;
            record_first     <= 1'b0;
            record_saturated <= 1'b0;
            record_restarted <= 1'b0;
            record_abandoned <= 1'b0;
        end else if (push) begin
            record_gap       <= gap_event;
            record_first     <= burst_first;
            record_saturated <= burst_saturated;
            record_restarted <= burst_restarted;
            record_abandoned <= pending;
        end
    end

    // Sequence number
    pna_clock_gate u_sequence_gate (
        .clk     (clk),
        .enable  (rec_push | ~rst_n),
        .scan_en (scan_en),
        .gclk    (sequence_clk)
    );

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_number <= '0;
        end else if (rec_push) begin
            sequence_number <= sequence_number + 16'd1;
        end
    end

    assign rec_word0 = {8'hB7, 3'd0, 1'b0, record_abandoned, record_restarted, record_saturated, record_first,
                        record_gap, sequence_number, 8'd0};
    assign rec_word1 = record_abandoned ? 64'd0 : {32'(signed'(f_apply)), eps, phi_c};
    assign rec_word2 = {e_first, e_last, 16'd0, count};
    assign rec_word3 = {18'd0, square_sum};
    assign rec_word4 = {32'd0, turns_change};

endmodule
