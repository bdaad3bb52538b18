// ------------------------------------------------------------------
// pna_divider.sv  Restoring divider for the frequency correction
// ------------------------------------------------------------------

module pna_divider (
    input  logic        clk,
    input  logic        rst_n,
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

    assign trial = {remainder, shift[BITS-1]} - {1'b0, divisor_held};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder    <= '0;
            shift        <= '0;
            divisor_held <= '0;
            negative     <= 1'b0;
            saturated    <= 1'b0;
            count        <= '0;
            finish       <= 1'b0;
        end else if (start) begin
            remainder    <= {20'd0, magnitude[31:28]};
            shift        <= magnitude[27:0];
            divisor_held <= divisor;
            negative     <= dividend[31];
            saturated    <= overflow;
            count        <= 5'(BITS);
            finish       <= 1'b0;
        end else if (count != 5'd0) begin
            if (!trial[24]) begin
                remainder <= trial[23:0];
                shift     <= {shift[BITS-2:0], 1'b1};
            end else begin
                remainder <= {remainder[22:0], shift[BITS-1]};
                shift     <= {shift[BITS-2:0], 1'b0};
            end
            count  <= count - 5'd1;
            finish <= (count == 5'd1);
        end else begin
            finish <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Sign and clamp
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quotient <= '0;
            done     <= 1'b0;
        end else begin
            done <= finish && !start;
            if (finish && !start) begin
                if (negative) begin
                    quotient <= (saturated || shift > LIMIT_NEG) ? LIMIT_NEG : -shift;
                end else begin
                    quotient <= (saturated || shift > LIMIT_POS) ? LIMIT_POS : shift;
                end
            end
        end
    end

endmodule
