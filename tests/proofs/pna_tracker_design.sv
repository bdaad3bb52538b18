// ------------------------------------------------------------------
// pna_tracker_design.sv  Tracker with clock gates for its proof
// ------------------------------------------------------------------

module pna_tracker_proof (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        uw_valid,
    input  logic [15:0] uw_phase,
    input  logic [31:0] uw_turns,
    input  logic        trk_first,
    input  logic        trk_in_burst,
    input  logic        trk_last,
    input  logic [3:0]  kp,
    input  logic [4:0]  kf,
    input  logic        est_valid,
    input  logic [15:0] est_phi_c,
    input  logic [27:0] est_f_pre,
    output logic        res_valid,
    output logic [15:0] res_e,
    output logic        res_in_record,
    output logic        mark_start,
    output logic        mark_end,
    output logic        mark_holdover,
    output logic        rec_push,
    output logic [63:0] rec_word0,
    output logic [63:0] rec_word1,
    output logic [63:0] rec_word2,
    output logic [63:0] rec_word3,
    output logic [63:0] rec_word4
);

    // Inputs left free, with the block's preamble length and scan_en low as in functional mode
    pna_tracker #(
        .TAPS (24)
    ) u_tracker (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .uw_valid      (uw_valid),
        .uw_phase      (uw_phase),
        .uw_turns      (uw_turns),
        .trk_first     (trk_first),
        .trk_in_burst  (trk_in_burst),
        .trk_last      (trk_last),
        .kp            (kp),
        .kf            (kf),
        .est_valid     (est_valid),
        .est_phi_c     (est_phi_c),
        .est_f_pre     (est_f_pre),
        .res_valid     (res_valid),
        .res_e         (res_e),
        .res_in_record (res_in_record),
        .mark_start    (mark_start),
        .mark_end      (mark_end),
        .mark_holdover (mark_holdover),
        .rec_push      (rec_push),
        .rec_word0     (rec_word0),
        .rec_word1     (rec_word1),
        .rec_word2     (rec_word2),
        .rec_word3     (rec_word3),
        .rec_word4     (rec_word4)
    );

endmodule
