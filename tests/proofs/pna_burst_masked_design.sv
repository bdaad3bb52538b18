// ------------------------------------------------------------------
// pna_burst_masked_design.sv  Gated burst estimate read under est_valid
// ------------------------------------------------------------------

// The design side of tests/cases/unit_proof_burst_masked.sv. Scan shift is held off, since the unit of release
// 1.0.1 has no scan_en.
module pna_burst_masked (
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

    logic [15:0] phi_c;
    logic [27:0] f_pre;

    pna_burst #(.TAPS(24)) u_burst (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .pre_report (pre_report),
        .c1_re      (c1_re),
        .c1_im      (c1_im),
        .c2_re      (c2_re),
        .c2_im      (c2_im),
        .est_valid  (est_valid),
        .est_phi_c  (phi_c),
        .est_f_pre  (f_pre)
    );

    assign est_phi_c = est_valid ? phi_c : '0;
    assign est_f_pre = est_valid ? f_pre : '0;

endmodule
