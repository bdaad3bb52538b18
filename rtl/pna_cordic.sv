// ------------------------------------------------------------------
// pna_cordic.sv  Pipelined vectoring CORDIC, sample phase
// ------------------------------------------------------------------

module pna_cordic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] in_i,
    input  logic [15:0] in_q,
    output logic        out_valid,
    output logic [15:0] out_phase
);

    localparam int ITERATIONS = 16;
    localparam int GUARD      = 4;
    localparam int FRACTION   = 4;
    localparam int WIDTH      = 18 + GUARD;
    localparam int Z_WIDTH    = 16 + FRACTION;

    // Arc table, round(2^20 * atan(2^-i) / (2 pi))
    localparam logic [Z_WIDTH-1:0] ANGLE [ITERATIONS] = '{
        20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
        20'd652,    20'd326,   20'd163,   20'd81,    20'd41,    20'd20,   20'd10,   20'd5
    };

    localparam logic [Z_WIDTH-1:0] HALF_TURN = Z_WIDTH'(1) << (Z_WIDTH - 1);
    localparam logic [Z_WIDTH-1:0] ROUND     = Z_WIDTH'(1) << (FRACTION - 1);

    // Register r holds the vector after iteration r - 1, register 0 the pre-rotation. The
    // vector is carried in full up to register 13, after which only the signs of y steer z.
    localparam int FULL = 13;

    // Low bits that are zero in every sample are not stored: in x and y the guard bits that no
    // shift has reached yet, in z the trailing zeros common to the arcs added so far.
    localparam int XY_LOW [FULL+1] = '{4, 4, 3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    localparam int Z_LOW  [FULL+1] = '{19, 17, 6, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};

    logic        [FULL:0]      valid;
    logic        [FULL:0]      zero;
    logic signed [WIDTH-1:0]   x [FULL+1];
    logic signed [WIDTH-1:0]   y [FULL+1];
    logic        [Z_WIDTH-1:0] z [FULL+1];
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [WIDTH-1:0]   x_next [FULL+1];
    logic signed [WIDTH-1:0]   y_next [FULL+1];
    logic        [Z_WIDTH-1:0] z_next [FULL+1];
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // Pre-rotation into the right half-plane
    // ------------------------------------------------------------------

    logic signed [WIDTH-1:0] in_x;
    logic signed [WIDTH-1:0] in_y;

    assign in_x      = WIDTH'(signed'(in_i)) <<< GUARD;
    assign in_y      = WIDTH'(signed'(in_q)) <<< GUARD;
    assign x_next[0] = in_x < 0 ? -in_x : in_x;
    assign y_next[0] = in_x < 0 ? -in_y : in_y;
    assign z_next[0] = in_x < 0 ? HALF_TURN : '0;

    // ------------------------------------------------------------------
    // Iterations 0 to 12
    // ------------------------------------------------------------------

    for (genvar i = 0; i < FULL; i++) begin : g_iteration
        logic signed [WIDTH-1:0] x_shift;
        logic signed [WIDTH-1:0] y_shift;

        assign x_shift     = x[i] >>> i;
        assign y_shift     = y[i] >>> i;
        assign x_next[i+1] = y[i][WIDTH-1] ? x[i] - y_shift : x[i] + y_shift;
        assign y_next[i+1] = y[i][WIDTH-1] ? y[i] + x_shift : y[i] - x_shift;
        assign z_next[i+1] = y[i][WIDTH-1] ? z[i] - ANGLE[i] : z[i] + ANGLE[i];
    end

    // ------------------------------------------------------------------
    // Registers 0 to 13
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            zero  <= '0;
        end else begin
            valid <= {valid[FULL-1:0], in_valid};
            zero  <= {zero[FULL-1:0], (in_i == 16'd0) && (in_q == 16'd0)};
        end
    end

    for (genvar r = 0; r <= FULL; r++) begin : g_register
        logic signed [WIDTH-1:XY_LOW[r]]  x_held;
        logic signed [WIDTH-1:XY_LOW[r]]  y_held;
        logic        [Z_WIDTH-1:Z_LOW[r]] z_held;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                x_held <= '0;
                y_held <= '0;
                z_held <= '0;
            end else begin
                x_held <= x_next[r][WIDTH-1:XY_LOW[r]];
                y_held <= y_next[r][WIDTH-1:XY_LOW[r]];
                z_held <= z_next[r][Z_WIDTH-1:Z_LOW[r]];
            end
        end

        assign x[r] = WIDTH'(x_held) <<< XY_LOW[r];
        assign y[r] = WIDTH'(y_held) <<< XY_LOW[r];
        assign z[r] = Z_WIDTH'(z_held) << Z_LOW[r];
    end

    // ------------------------------------------------------------------
    // Iterations 13 to 15
    // ------------------------------------------------------------------

    // Iterations 13 and 14 are worked out from register 13 in one cycle, and only the signs
    // of y are kept, the one after iteration 14 for a register longer.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [WIDTH-1:0]   x_next13;
    logic signed [WIDTH-1:0]   y_next13;
    logic signed [WIDTH-1:0]   y_next14;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                      valid14;
    logic                      zero14;
    logic                      y_negative14;
    logic                      y_negative15_early;
    logic        [Z_WIDTH-1:0] z14;
    logic                      valid15;
    logic                      zero15;
    logic                      y_negative15;
    logic        [Z_WIDTH-1:0] z15;

    assign x_next13 = y[FULL][WIDTH-1] ? x[FULL] - (y[FULL] >>> 13) : x[FULL] + (y[FULL] >>> 13);
    assign y_next13 = y[FULL][WIDTH-1] ? y[FULL] + (x[FULL] >>> 13) : y[FULL] - (x[FULL] >>> 13);
    assign y_next14 = y_next13[WIDTH-1] ? y_next13 + (x_next13 >>> 14) : y_next13 - (x_next13 >>> 14);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid14            <= 1'b0;
            zero14             <= 1'b0;
            y_negative14       <= 1'b0;
            y_negative15_early <= 1'b0;
            z14                <= '0;
            valid15            <= 1'b0;
            zero15             <= 1'b0;
            y_negative15       <= 1'b0;
            z15                <= '0;
        end else begin
            valid14            <= valid[FULL];
            zero14             <= zero[FULL];
            y_negative14       <= y_next13[WIDTH-1];
            y_negative15_early <= y_next14[WIDTH-1];
            z14                <= y[FULL][WIDTH-1] ? z[FULL] - ANGLE[13] : z[FULL] + ANGLE[13];
            valid15            <= valid14;
            zero15             <= zero14;
            y_negative15       <= y_negative15_early;
            z15                <= y_negative14 ? z14 - ANGLE[14] : z14 + ANGLE[14];
        end
    end

    // ------------------------------------------------------------------
    // Iteration 15 and rounding
    // ------------------------------------------------------------------

    // The last arc and the rounding half are added as one constant. A zero vector would
    // otherwise end at the sum of the arcs, and is forced to phase 0.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [Z_WIDTH-1:0] z_rounded;
    /* verilator lint_on UNUSEDSIGNAL */

    assign z_rounded = z15 + (y_negative15 ? ROUND - ANGLE[15] : ROUND + ANGLE[15]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_phase <= '0;
        end else begin
            out_valid <= valid15;
            out_phase <= zero15 ? 16'd0 : z_rounded[Z_WIDTH-1:FRACTION];
        end
    end

endmodule
