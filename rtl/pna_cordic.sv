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

    // Register k holds the vector after iteration 2k, so each stage runs two iterations.
    // Register 0 also takes the pre-rotation.
    localparam int STAGES = 7;

    // The result leaves after 9 registers and is then delayed to the 17 cycles of the phase path
    localparam int LATENCY = 17;
    localparam int DELAY   = LATENCY - STAGES - 2;

    // Low bits that are zero in every sample are not stored: in x and y the guard bits that no
    // shift has reached yet, in z the trailing zeros common to the arcs added so far.
    localparam int XY_LOW [STAGES] = '{4, 1, 0, 0, 0, 0, 0};
    localparam int Z_LOW  [STAGES] = '{17, 2, 0, 0, 0, 0, 0};

    // High bits are not stored where every input leaves them equal: x is never negative and
    // stays below 2^21, and y shrinks with each pair of iterations to the signed widths below.
    // make cordic-bounds checks both on all 2^32 inputs.
    localparam int X_WIDTH          = 21;
    localparam int Y_WIDTH [STAGES] = '{20, 19, 18, 16, 14, 12, 10};

    typedef struct packed {
        logic signed [WIDTH-1:0]   x;
        logic signed [WIDTH-1:0]   y;
        logic        [Z_WIDTH-1:0] z;
    } vector_t;

    // One iteration, steered by the sign of y
    function automatic vector_t rotate(vector_t v, int i);
        vector_t result;
        result.x = v.y[WIDTH-1] ? v.x - (v.y >>> i) : v.x + (v.y >>> i);
        result.y = v.y[WIDTH-1] ? v.y + (v.x >>> i) : v.y - (v.x >>> i);
        result.z = v.y[WIDTH-1] ? v.z - ANGLE[i]    : v.z + ANGLE[i];
        return result;
    endfunction

    logic    [STAGES-1:0] valid;
    logic    [STAGES-1:0] zero;
    vector_t              held [STAGES];
    /* verilator lint_off UNUSEDSIGNAL */
    vector_t              next [STAGES];
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // Pre-rotation into the right half-plane and iteration 0
    // ------------------------------------------------------------------

    logic signed [WIDTH-1:0] in_x;
    logic signed [WIDTH-1:0] in_y;
    vector_t                 turned;

    assign in_x     = WIDTH'(signed'(in_i)) <<< GUARD;
    assign in_y     = WIDTH'(signed'(in_q)) <<< GUARD;
    assign turned.x = in_x < 0 ? -in_x : in_x;
    assign turned.y = in_x < 0 ? -in_y : in_y;
    assign turned.z = in_x < 0 ? HALF_TURN : '0;
    assign next[0]  = rotate(turned, 0);

    // ------------------------------------------------------------------
    // Iterations 1 to 12, two a stage
    // ------------------------------------------------------------------

    for (genvar k = 1; k < STAGES; k++) begin : g_stage
        assign next[k] = rotate(rotate(held[k-1], 2 * k - 1), 2 * k);
    end

    // ------------------------------------------------------------------
    // Registers 0 to 6
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            zero  <= '0;
        end else begin
            valid <= {valid[STAGES-2:0], in_valid};
            zero  <= {zero[STAGES-2:0], (in_i == 16'd0) && (in_q == 16'd0)};
        end
    end

    for (genvar k = 0; k < STAGES; k++) begin : g_register
        logic        [X_WIDTH-1:XY_LOW[k]]    x_held;
        logic signed [Y_WIDTH[k]-1:XY_LOW[k]] y_held;
        logic        [Z_WIDTH-1:Z_LOW[k]]     z_held;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                x_held <= '0;
                y_held <= '0;
                z_held <= '0;
            end else begin
                x_held <= next[k].x[X_WIDTH-1:XY_LOW[k]];
                y_held <= next[k].y[Y_WIDTH[k]-1:XY_LOW[k]];
                z_held <= next[k].z[Z_WIDTH-1:Z_LOW[k]];
            end
        end

        assign held[k].x = WIDTH'(x_held) << XY_LOW[k];
        assign held[k].y = WIDTH'(y_held) <<< XY_LOW[k];
        assign held[k].z = Z_WIDTH'(z_held) << Z_LOW[k];
    end

    // ------------------------------------------------------------------
    // Iterations 13 and 14
    // ------------------------------------------------------------------

    // Only z and the signs of y are needed from here on, so x and y end in this stage and
    // iteration 15 keeps just the sign of y after iteration 14.
    /* verilator lint_off UNUSEDSIGNAL */
    vector_t            last;
    vector_t            after13;
    vector_t            after14;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               valid14;
    logic               zero14;
    logic               y_negative14;
    logic [Z_WIDTH-1:0] z14;

    assign last    = held[STAGES-1];
    assign after13 = rotate(last, 13);
    assign after14 = rotate(after13, 14);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid14      <= 1'b0;
            zero14       <= 1'b0;
            y_negative14 <= 1'b0;
            z14          <= '0;
        end else begin
            valid14      <= valid[STAGES-1];
            zero14       <= zero[STAGES-1];
            y_negative14 <= after14.y[WIDTH-1];
            z14          <= after14.z;
        end
    end

    // ------------------------------------------------------------------
    // Iteration 15, rounding and delay
    // ------------------------------------------------------------------

    // The last arc and the rounding half are added as one constant. A zero vector would
    // otherwise end at the sum of the arcs, and is forced to phase 0.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [Z_WIDTH-1:0] z_rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [DELAY:0]       phase_valid;
    logic [DELAY:0][15:0] phase;

    assign z_rounded = z14 + (y_negative14 ? ROUND - ANGLE[15] : ROUND + ANGLE[15]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = 0; d <= DELAY; d++) begin
                phase_valid[d] <= 1'b0;
                phase[d]       <= '0;
            end
        end else begin
            phase_valid[0] <= valid14;
            phase[0]       <= zero14 ? 16'd0 : z_rounded[Z_WIDTH-1:FRACTION];
            for (int d = 1; d <= DELAY; d++) begin
                phase_valid[d] <= phase_valid[d-1];
                phase[d]       <= phase[d-1];
            end
        end
    end

    assign out_valid = phase_valid[DELAY];
    assign out_phase = phase[DELAY];

endmodule
