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

    // Arc table, round(65536 * atan(2^-i) / (2 pi))
    localparam logic [15:0] ANGLE [ITERATIONS] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
        16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
    };

    // Register r holds the vector after iteration r - 1, register 0 the pre-rotation. The
    // vector is carried in full up to register 13, after which only the sign of y steers z.
    localparam int FULL = 13;

    logic        [FULL:0] valid;
    logic        [FULL:0] zero;
    logic signed [17:0]   x [FULL+1];
    logic signed [17:0]   y [FULL+1];
    logic        [15:0]   z [FULL+1];

    // ------------------------------------------------------------------
    // Pre-rotation into the right half-plane
    // ------------------------------------------------------------------

    logic signed [17:0] in_x;
    logic signed [17:0] in_y;

    assign in_x = 18'(signed'(in_i));
    assign in_y = 18'(signed'(in_q));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid[0] <= 1'b0;
            zero[0]  <= 1'b0;
            x[0]     <= '0;
            y[0]     <= '0;
            z[0]     <= '0;
        end else begin
            valid[0] <= in_valid;
            zero[0]  <= (in_i == 16'd0) && (in_q == 16'd0);
            if (in_x < 0) begin
                x[0] <= -in_x;
                y[0] <= -in_y;
                z[0] <= 16'd32768;
            end else begin
                x[0] <= in_x;
                y[0] <= in_y;
                z[0] <= 16'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Iterations 0 to 12
    // ------------------------------------------------------------------

    for (genvar i = 0; i < FULL; i++) begin : g_iteration
        logic signed [17:0] x_shift;
        logic signed [17:0] y_shift;

        assign x_shift = x[i] >>> i;
        assign y_shift = y[i] >>> i;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid[i+1] <= 1'b0;
                zero[i+1]  <= 1'b0;
                x[i+1]     <= '0;
                y[i+1]     <= '0;
                z[i+1]     <= '0;
            end else begin
                valid[i+1] <= valid[i];
                zero[i+1]  <= zero[i];
                if (!y[i][17]) begin
                    x[i+1] <= x[i] + y_shift;
                    y[i+1] <= y[i] - x_shift;
                    z[i+1] <= z[i] + ANGLE[i];
                end else begin
                    x[i+1] <= x[i] - y_shift;
                    y[i+1] <= y[i] + x_shift;
                    z[i+1] <= z[i] - ANGLE[i];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Iterations 13 to 15
    // ------------------------------------------------------------------

    // Only the sign of the last full y is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0] y_next13;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               valid14;
    logic               zero14;
    logic               y_negative14;
    logic        [15:0] z14;
    logic               valid15;
    logic               zero15;
    logic        [15:0] z15;

    assign y_next13 = y[FULL][17] ? y[FULL] + (x[FULL] >>> 13) : y[FULL] - (x[FULL] >>> 13);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid14      <= 1'b0;
            zero14       <= 1'b0;
            y_negative14 <= 1'b0;
            z14          <= '0;
            valid15      <= 1'b0;
            zero15       <= 1'b0;
            z15          <= '0;
        end else begin
            valid14      <= valid[FULL];
            zero14       <= zero[FULL];
            y_negative14 <= y_next13[17];
            z14          <= y[FULL][17] ? z[FULL] - ANGLE[13] : z[FULL] + ANGLE[13];
            valid15      <= valid14;
            zero15       <= zero14;
            z15          <= y_negative14 ? z14 - ANGLE[14] : z14 + ANGLE[14];
        end
    end

    // The last arc rounds to 0, so iteration 15 leaves z as it is. A zero vector would
    // otherwise end at the sum of the arcs, and is forced to phase 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_phase <= '0;
        end else begin
            out_valid <= valid15;
            out_phase <= zero15 ? 16'd0 : z15;
        end
    end

endmodule
