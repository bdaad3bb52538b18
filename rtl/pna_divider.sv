// ------------------------------------------------------------------
// pna_divider.sv  Restoring divider for the frequency correction
// ------------------------------------------------------------------

module pna_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [31:0] dividend,
    input  logic [23:0] divisor,
    output logic        done,
    output logic [27:0] quotient
);

    localparam int          BITS      = 28;
    localparam logic [27:0] LIMIT_POS = 28'h7FF_FFFF;
    localparam logic [27:0] LIMIT_NEG = 28'h800_0000;

    logic [31:0] magnitude;
    logic        overflow;
    logic [24:0] trial;
    logic [23:0] remainder;
    logic [27:0] shift;
    logic [23:0] divisor_held;
    logic        negative;
    logic        saturated;
    logic [4:0]  count;
    logic        finish;
    logic        step_load;
    logic        step_clk;
    logic        quotient_load;
    logic        quotient_clk;

    // ------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------

    // Quotient bits above bit 27 are found in one compare, since every such quotient is
    // clamped anyway. A zero divisor always lands here.
    assign magnitude = dividend[31] ? -dividend : dividend;
    assign overflow  = {20'd0, magnitude[31:28]} >= divisor;

    // ------------------------------------------------------------------
    // One quotient bit a cycle
    // ------------------------------------------------------------------

    assign trial     = {remainder, shift[BITS-1]} - {1'b0, divisor_held};
    assign step_load = start || count != 5'd0;

    // Every gate below also opens while rst_n is low. A reset that is already low at the first edge has no
    // falling edge, so registers behind a closed gate would keep their power-up values.
    pna_clock_gate u_step_gate (
        .clk     (clk),
        .enable  (step_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder    <= '0;
            shift        <= '0;
            divisor_held <= '0;
            negative     <= 1'b0;
            saturated    <= 1'b0;
            count        <= '0;
        end else if (step_load) begin
            if (start) begin
                remainder    <= {20'd0, magnitude[31:28]};
                shift        <= magnitude[27:0];
                divisor_held <= divisor;
                negative     <= dividend[31];
                saturated    <= overflow;
                count        <= 5'(BITS);
            end else begin
                if (!trial[24]) begin
                    remainder <= trial[23:0];
                    shift     <= {shift[BITS-2:0], 1'b1};
                end else begin
                    remainder <= {remainder[22:0], shift[BITS-1]};
                    shift     <= {shift[BITS-2:0], 1'b0};
                end
                count <= count - 5'd1;
            end
        end
    end

    // Finish stays on the free clock, since it clears on the cycle after the last step, when the step gate
    // is already closed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish <= 1'b0;
        end else if (start) begin
            finish <= 1'b0;
        end else if (count != 5'd0) begin
            finish <= (count == 5'd1);
        end else begin
            finish <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Sign and clamp
    // ------------------------------------------------------------------

    assign quotient_load = finish && !start;

    pna_clock_gate u_quotient_gate (
        .clk     (clk),
        .enable  (quotient_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (quotient_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= quotient_load;
        end
    end

    always_ff @(posedge quotient_clk or negedge rst_n) begin
        if (!rst_n) begin
            quotient <= '0;
        end else if (quotient_load) begin
            if (negative) begin
                quotient <= (saturated || shift > LIMIT_NEG) ? LIMIT_NEG : -shift;
            end else begin
                quotient <= (saturated || shift > LIMIT_POS) ? LIMIT_POS : shift;
            end
        end
    end

endmodule
