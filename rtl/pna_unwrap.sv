// ------------------------------------------------------------------
// pna_unwrap.sv  Phase unwrap into turns and fraction
// ------------------------------------------------------------------

module pna_unwrap (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] in_phase,
    output logic        out_valid,
    output logic [15:0] out_phase,
    output logic [31:0] out_turns
);

    logic        valid19;
    logic [15:0] phase19;
    logic [15:0] step19;
    logic [15:0] phase_previous;

    // ------------------------------------------------------------------
    // Stage 19, phase step
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid19        <= 1'b0;
            phase19        <= '0;
            step19         <= '0;
            phase_previous <= '0;
        end else begin
            valid19 <= in_valid;
            phase19 <= in_phase;
            step19  <= in_phase - phase_previous;
            if (in_valid) begin
                phase_previous <= in_phase;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage 20, accumulation
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_phase <= '0;
            out_turns <= '0;
        end else begin
            out_valid <= valid19;
            out_phase <= phase19;
            if (valid19) begin
                out_turns <= out_turns + 32'(signed'(step19));
            end
        end
    end

endmodule
