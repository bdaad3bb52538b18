// ------------------------------------------------------------------
// pna_multiplier.sv  Signed multiplier in one or two pipeline stages
// ------------------------------------------------------------------

module pna_multiplier #(
    parameter int A_WIDTH   = 16,
    parameter int B_WIDTH   = 16,
    parameter bit SUM_STAGE = 1'b1
) (
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic signed [A_WIDTH-1:0]          a,
    input  logic signed [B_WIDTH-1:0]          b,
    output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

    localparam int LOW_WIDTH  = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
    localparam int P_WIDTH    = A_WIDTH + B_WIDTH;

    logic signed [A_WIDTH+LOW_WIDTH-1:0]  partial_low;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;
    logic signed [A_WIDTH+LOW_WIDTH-1:0]  low_next;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_next;
    logic signed [P_WIDTH-1:0]            product_next;

    assign low_next     = a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    assign high_next    = a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    assign product_next = (P_WIDTH'(partial_high) <<< LOW_WIDTH) + P_WIDTH'(partial_low);

    // Partial products of the low and high halves of b. The low half is below 2**LOW_WIDTH, so its product
    // needs no bit above A_WIDTH + LOW_WIDTH, which would only repeat the sign.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low  <= '0;
            partial_high <= '0;
        end else begin
            partial_low  <= low_next;
            partial_high <= high_next;
        end
    end

    // Sum of the partial products, registered or left to the adder that follows
    if (SUM_STAGE) begin : g_sum_stage
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                product <= '0;
            end else begin
                product <= product_next;
            end
        end
    end else begin : g_sum_open
        assign product = product_next;
    end

endmodule
