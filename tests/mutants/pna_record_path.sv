// ------------------------------------------------------------------
// pna_record_path.sv  Correlator, tracker and readout as one unit
// ------------------------------------------------------------------

// Connected as in pna.sv, with scan_en held low as in functional mode. rec_word0 is read by the readout alone, so it is compared only through the readout's
// outputs. Every other output of the three modules is an output here.
module pna_record_path #(
    parameter int TAPS = 24
) (
    input  logic               clk,
    input  logic               rst_n,

    // Correlator
    input  logic               smp_valid,
    input  logic [15:0]        smp_i,
    input  logic [15:0]        smp_q,
    input  logic               detect,
    input  logic [7:0]         thresh,
    input  logic [47:0]        coef,
    input  logic [15:0]        burst_len,
    input  logic               gains_write,
    input  logic               burst_len_write,
    output logic               pre_report,
    output logic signed [11:0] c1_re,
    output logic signed [11:0] c1_im,
    output logic signed [11:0] c2_re,
    output logic signed [11:0] c2_im,
    output logic               trk_first,
    output logic               trk_in_burst,
    output logic               trk_last,

    // Tracker
    input  logic               uw_valid,
    input  logic [15:0]        uw_phase,
    input  logic [31:0]        uw_turns,
    input  logic [3:0]         kp,
    input  logic [4:0]         kf,
    input  logic               est_valid,
    input  logic [15:0]        est_phi_c,
    input  logic [27:0]        est_f_pre,
    output logic               res_valid,
    output logic [15:0]        res_e,
    output logic               res_in_record,
    output logic               mark_start,
    output logic               mark_end,
    output logic               mark_holdover,
    output logic               rec_push,
    output logic [63:0]        rec_word1,
    output logic [63:0]        rec_word2,
    output logic [63:0]        rec_word3,
    output logic [63:0]        rec_word4,

    // Readout
    output logic               record_dropped,
    input  logic               cfg_status_req,
    input  logic [7:0]         metal_revision,
    input  logic [63:0]        stat_word1,
    input  logic [63:0]        stat_word2,
    input  logic [63:0]        stat_word3,
    input  logic [63:0]        stat_word4,
    input  logic [63:0]        stat_word5,
    input  logic [63:0]        stat_word6,
    input  logic               spec_valid,
    input  logic [63:0]        spec_word,
    input  logic               spec_last,
    output logic               spec_ready,
    output logic               drain_abort,
    output logic               host_reset_seen,
    output logic               fifo_push,
    output logic [63:0]        fifo_word,
    output logic               fifo_last,
    input  logic               fifo_full,
    input  logic [4:0]         fifo_level,
    input  logic               fifo_flush
);

    logic [63:0] rec_word0;
    logic [3:0]  burst_kp;
    logic [4:0]  burst_kf;

    pna_correlator #(.TAPS(TAPS)) u_correlator (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .smp_valid    (smp_valid),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .detect       (detect),
        .thresh       (thresh),
        .coef         (coef),
        .burst_len    (burst_len),
        .kp           (kp),
        .kf           (kf),
        .gains_write  (gains_write),
        .burst_len_write (burst_len_write),
        .pre_report   (pre_report),
        .c1_re        (c1_re),
        .c1_im        (c1_im),
        .c2_re        (c2_re),
        .c2_im        (c2_im),
        .trk_first    (trk_first),
        .trk_in_burst (trk_in_burst),
        .trk_last     (trk_last),
        .burst_kp     (burst_kp),
        .burst_kf     (burst_kf)
    );

    pna_tracker #(.TAPS(TAPS)) u_tracker (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .uw_valid      (uw_valid),
        .uw_phase      (uw_phase),
        .uw_turns      (uw_turns),
        .trk_first     (trk_first),
        .trk_in_burst  (trk_in_burst),
        .trk_last      (trk_last),
        .kp            (burst_kp),
        .kf            (burst_kf),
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

    pna_readout u_readout (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .rec_push        (rec_push),
        .rec_word0       (rec_word0),
        .rec_word1       (rec_word1),
        .rec_word2       (rec_word2),
        .rec_word3       (rec_word3),
        .rec_word4       (rec_word4),
        .record_dropped  (record_dropped),
        .cfg_status_req  (cfg_status_req),
        .metal_revision  (metal_revision),
        .stat_word1      (stat_word1),
        .stat_word2      (stat_word2),
        .stat_word3      (stat_word3),
        .stat_word4      (stat_word4),
        .stat_word5      (stat_word5),
        .stat_word6      (stat_word6),
        .spec_valid      (spec_valid),
        .spec_word       (spec_word),
        .spec_last       (spec_last),
        .spec_ready      (spec_ready),
        .drain_abort     (drain_abort),
        .host_reset_seen (host_reset_seen),
        .fifo_push       (fifo_push),
        .fifo_word       (fifo_word),
        .fifo_last       (fifo_last),
        .fifo_full       (fifo_full),
        .fifo_level      (fifo_level),
        .fifo_flush      (fifo_flush)
    );

endmodule
