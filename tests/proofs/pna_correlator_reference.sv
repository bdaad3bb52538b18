// ------------------------------------------------------------------
// pna_correlator_reference.sv  Correlator of release 4.0 for its proof
// ------------------------------------------------------------------

module pna_correlator_proof (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               smp_valid,
    input  logic [15:0]        smp_i,
    input  logic [15:0]        smp_q,
    input  logic               detect,
    input  logic [7:0]         thresh,
    input  logic [47:0]        coef,
    input  logic [15:0]        burst_len,
    output logic               pre_report,
    output logic signed [11:0] c1_re,
    output logic signed [11:0] c1_im,
    output logic signed [11:0] c2_re,
    output logic signed [11:0] c2_im,
    output logic               trk_first,
    output logic               trk_in_burst,
    output logic               trk_last
);

    pna_correlator #(
        .TAPS (24)
    ) u_correlator (
        .clk          (clk),
        .rst_n        (rst_n),
        .smp_valid    (smp_valid),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .detect       (detect),
        .thresh       (thresh),
        .coef         (coef),
        .burst_len    (burst_len),
        .pre_report   (pre_report),
        .c1_re        (c1_re),
        .c1_im        (c1_im),
        .c2_re        (c2_re),
        .c2_im        (c2_im),
        .trk_first    (trk_first),
        .trk_in_burst (trk_in_burst),
        .trk_last     (trk_last)
    );

endmodule
