// ------------------------------------------------------------------
// pna_burst.sv  Serial CORDIC burst phase and offset estimator
// ------------------------------------------------------------------

module pna_burst #(
    parameter int TAPS = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               pre_report,
    input  logic signed [11:0] c1_re,
    input  logic signed [11:0] c1_im,
    input  logic signed [11:0] c2_re,
    input  logic signed [11:0] c2_im,
    output logic               est_valid,
    output logic [15:0]        est_phi_c,
    output logic [27:0]        est_f_pre
);

    // ------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------

    // round(2^17 / T)
    localparam int OFFSET_GAIN = ((1 << 18) / TAPS + 1) / 2;

    // A 16-bit difference times a gain of b bits fits in 16 + b signed bits
    localparam int OFFSET_WIDTH = 16 + $clog2(OFFSET_GAIN + 1);

    localparam logic signed [27:0] F_MAX = 28'sh7FF_FFFF;
    localparam logic signed [27:0] F_MIN = -28'sh800_0000;

    localparam int GUARD    = 4;
    localparam int FRACTION = 4;
    localparam int WIDTH    = 18 + GUARD;
    localparam int Z_WIDTH  = 16 + FRACTION;

    localparam logic [Z_WIDTH-1:0] HALF_TURN = Z_WIDTH'(1) << (Z_WIDTH - 1);
    localparam logic [Z_WIDTH-1:0] ROUND     = Z_WIDTH'(1) << (FRACTION - 1);

    // Arc table, round(2^20 * atan(2^-i) / (2 pi))
    function automatic logic [Z_WIDTH-1:0] angle(input logic [3:0] step);
        case (step)
            4'd0    : angle = 20'd131072;
            4'd1    : angle = 20'd77376;
            4'd2    : angle = 20'd40884;
            4'd3    : angle = 20'd20753;
            4'd4    : angle = 20'd10417;
            4'd5    : angle = 20'd5213;
            4'd6    : angle = 20'd2607;
            4'd7    : angle = 20'd1304;
            4'd8    : angle = 20'd652;
            4'd9    : angle = 20'd326;
            4'd10   : angle = 20'd163;
            4'd11   : angle = 20'd81;
            4'd12   : angle = 20'd41;
            4'd13   : angle = 20'd20;
            4'd14   : angle = 20'd10;
            default : angle = 20'd5;
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    // The correlator holds C1 and C2 until its next report, so C2 is read from its outputs when its turn comes.
    logic       running;
    logic       second;
    logic [3:0] step;
    logic       last_step;
    logic       load_second;
    logic       theta2_done;

    assign last_step   = running & (step == 4'd15);
    assign load_second = last_step & ~second;
    assign theta2_done = last_step & second;

    // The sequencer, the iteration and both phases load only on a report or during a run, so one gate opened by
    // either serves them all. Each register keeps its own finer load condition behind it. The gate also opens
    // while rst_n is low, since a reset that is already low at the first edge has no falling edge, and the
    // registers behind a closed gate would keep their power-up values.
    logic run_load;
    logic run_clk;

    assign run_load = pre_report | running;

    pna_clock_gate u_run_gate (
        .clk     (clk),
        .enable  (run_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (run_clk)
    );

    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            second  <= 1'b0;
            step    <= '0;
        end else if (pre_report) begin
            running <= 1'b1;
            second  <= 1'b0;
            step    <= '0;
        end else if (running) begin
            step <= step + 4'd1;
            if (last_step) begin
                second  <= 1'b1;
                running <= ~second;
            end
        end
    end

    // ------------------------------------------------------------------
    // Pre-rotation
    // ------------------------------------------------------------------

    logic signed [17:0]        source_x;
    logic signed [17:0]        source_y;
    logic signed [WIDTH-1:0]   scaled_x;
    logic signed [WIDTH-1:0]   scaled_y;
    logic signed [WIDTH-1:0]   start_x;
    logic signed [WIDTH-1:0]   start_y;
    logic        [Z_WIDTH-1:0] start_z;

    assign source_x = pre_report ? 18'(c1_re) <<< 7 : 18'(c2_re) <<< 7;
    assign source_y = pre_report ? 18'(c1_im) <<< 7 : 18'(c2_im) <<< 7;
    assign scaled_x = WIDTH'(source_x) <<< GUARD;
    assign scaled_y = WIDTH'(source_y) <<< GUARD;
    assign start_x  = source_x[17] ? -scaled_x : scaled_x;
    assign start_y  = source_x[17] ? -scaled_y : scaled_y;
    assign start_z  = source_x[17] ? HALF_TURN : '0;

    // ------------------------------------------------------------------
    // Iteration
    // ------------------------------------------------------------------

    logic signed [WIDTH-1:0]   x;
    logic signed [WIDTH-1:0]   y;
    logic        [Z_WIDTH-1:0] z;
    logic                      zero_vector;
    logic signed [WIDTH-1:0]   x_shift;
    logic signed [WIDTH-1:0]   y_shift;
    logic signed [WIDTH-1:0]   x_next;
    logic signed [WIDTH-1:0]   y_next;
    logic        [Z_WIDTH-1:0] z_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [Z_WIDTH-1:0] z_rounded;
    /* verilator lint_on UNUSEDSIGNAL */

    assign x_shift   = x >>> step;
    assign y_shift   = y >>> step;
    assign x_next    = y[WIDTH-1] ? x - y_shift : x + y_shift;
    assign y_next    = y[WIDTH-1] ? y + x_shift : y - x_shift;
    assign z_next    = y[WIDTH-1] ? z - angle(step) : z + angle(step);
    assign z_rounded = z_next + ROUND;

    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            x           <= '0;
            y           <= '0;
            z           <= '0;
            zero_vector <= 1'b0;
        end else if (pre_report || load_second) begin
            x           <= start_x;
            y           <= start_y;
            z           <= start_z;
            zero_vector <= (source_x == 18'sd0) && (source_y == 18'sd0);
        end else if (running) begin
            x <= x_next;
            y <= y_next;
            z <= z_next;
        end
    end

    // ------------------------------------------------------------------
    // Phases, difference and offset
    // ------------------------------------------------------------------

    logic        [15:0] theta1;
    logic        [15:0] theta2;
    logic               theta_valid;
    logic signed [15:0]             delta;
    logic                           delta_valid;
    logic signed [OFFSET_WIDTH-1:0] offset;
    logic        [15:0] phi_c;
    logic               offset_valid;

    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            theta1 <= '0;
            theta2 <= '0;
        end else begin
            // The iterations would turn (0, 0) into the sum of the angles, so its phase is forced to 0.
            if (load_second) begin
                theta1 <= zero_vector ? 16'd0 : z_rounded[Z_WIDTH-1:FRACTION];
            end
            if (theta2_done) begin
                theta2 <= zero_vector ? 16'd0 : z_rounded[Z_WIDTH-1:FRACTION];
            end
        end
    end

    // A report that comes after the second run has ended does not stop the estimate. The new run loads theta1
    // only 16 cycles after its report, so the estimate finishes on the phases of its own preamble.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta_valid  <= 1'b0;
            delta        <= '0;
            delta_valid  <= 1'b0;
            offset       <= '0;
            phi_c        <= '0;
            offset_valid <= 1'b0;
        end else begin
            theta_valid  <= theta2_done;
            delta        <= theta2 - theta1;
            delta_valid  <= theta_valid;
            offset       <= OFFSET_WIDTH'(delta) * OFFSET_WIDTH'(OFFSET_GAIN);
            // theta1 loads only at the end of the first run, so it still holds the delta's value here
            phi_c        <= theta1 + 16'(delta >>> 1);
            offset_valid <= delta_valid;
        end
    end

    // ------------------------------------------------------------------
    // Estimate outputs
    // ------------------------------------------------------------------

    // The estimate is read only with est_valid. phi_c and offset then still hold the values of
    // the cycle before, because theta1 and theta2 cannot change again until 16 cycles after the
    // next report, so they drive the outputs without a register of their own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_valid <= 1'b0;
        end else begin
            est_valid <= offset_valid;
        end
    end

    assign est_phi_c = phi_c;

    always_comb begin
        if (32'(offset) > 32'(F_MAX)) begin
            est_f_pre = F_MAX;
        end else if (32'(offset) < 32'(F_MIN)) begin
            est_f_pre = F_MIN;
        end else begin
            est_f_pre = offset[27:0];
        end
    end

endmodule
