// ------------------------------------------------------------------
// pna_burst_reference.sv  Burst estimator of release 4.0 for its proof
// ------------------------------------------------------------------

module pna_burst_proof (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               pre_report,
    input  logic signed [11:0] c1_re,
    input  logic signed [11:0] c1_im,
    input  logic signed [11:0] c2_re,
    input  logic signed [11:0] c2_im,
    output logic               est_valid,
    output logic [15:0]        est_phi_c,
    output logic [27:0]        est_f_pre
);

    pna_burst #(
        .TAPS (24)
    ) u_burst (
        .clk        (clk),
        .rst_n      (rst_n),
        .pre_report (pre_report),
        .c1_re      (c1_re),
        .c1_im      (c1_im),
        .c2_re      (c2_re),
        .c2_im      (c2_im),
        .est_valid  (est_valid),
        .est_phi_c  (est_phi_c),
        .est_f_pre  (est_f_pre)
    );

endmodule
