// ------------------------------------------------------------------
// pna_readout_design.sv  Readout of release 2.0 for its proof
// ------------------------------------------------------------------

module pna_readout_proof (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rec_push,
    input  logic [3:0]  rec_flags,
    input  logic [23:0] rec_gap,
    input  logic [15:0] rec_sequence,
    input  logic [27:0] rec_frequency,
    input  logic [31:0] rec_phases,
    input  logic [31:0] rec_residuals,
    input  logic [15:0] rec_count,
    input  logic [45:0] rec_square_sum,
    input  logic [31:0] rec_turns,
    output logic        record_dropped,
    input  logic        cfg_status_req,
    input  logic [63:0] stat_word1,
    input  logic [63:0] stat_word2,
    input  logic [63:0] stat_word3,
    input  logic [63:0] stat_word4,
    input  logic [63:0] stat_word5,
    input  logic [63:0] stat_word6,
    input  logic        spec_valid,
    input  logic [63:0] spec_word,
    input  logic        spec_last,
    output logic        spec_ready,
    output logic        drain_abort,
    output logic        host_reset_seen,
    output logic        fifo_push,
    output logic [63:0] fifo_word,
    output logic        fifo_last,
    input  logic        fifo_full,
    input  logic [4:0]  fifo_level,
    input  logic        fifo_flush
);

    // Records in the format that the tracker sends
    // The revision in word 0 of a status record is new since release 1.0.1, which sends 0 there. Base and metal
    // revision are set to 0 here, so that the proof covers every other bit of the readout.
    pna_readout #(
        .BASE_REVISION (8'h00)
    ) u_readout (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .rec_push        (rec_push),
        .rec_word0       ({8'hB7, 4'd0, rec_flags, rec_gap, rec_sequence, 8'd0}),
        .rec_word1       ({{4{rec_frequency[27]}}, rec_frequency, rec_phases}),
        .rec_word2       ({rec_residuals, 16'd0, rec_count}),
        .rec_word3       ({18'd0, rec_square_sum}),
        .rec_word4       ({32'd0, rec_turns}),
        .record_dropped  (record_dropped),
        .cfg_status_req  (cfg_status_req),
        .metal_revision  (8'h00),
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
