// ------------------------------------------------------------------
// pna_decimator_design.sv  Decimator of release 2.0 for its proof
// ------------------------------------------------------------------

module pna_decimator_proof (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        in_valid,
    input  logic [15:0] in_e,
    input  logic [7:0]  decim_above_16,
    input  logic [14:0] set_m,
    input  logic [5:0]  norm_shift,
    input  logic [15:0] norm_gain,
    output logic        dec_valid,
    output logic [15:0] dec_data,
    output logic [8:0]  dec_index,
    output logic        dec_frame_first,
    output logic        dec_frame_last,
    output logic [8:0]  dec_set_r,
    output logic [14:0] dec_set_m,
    output logic        dec_restart,
    output logic        clock_enable
);

    // The register block refuses a factor below 16, and the unit relies on emissions 16 cycles apart
    pna_decimator u_decimator (
        .clk             (clk),
        .ungated_clk     (clk),
        .scan_en         (1'b0),
        .rst_n           (rst_n),
        .run             (run),
        .in_valid        (in_valid),
        .in_e            (in_e),
        .decim           (9'(decim_above_16) + 9'd16),
        .set_m           (set_m),
        .norm_shift      (norm_shift),
        .norm_gain       (norm_gain),
        .dec_valid       (dec_valid),
        .dec_data        (dec_data),
        .dec_index       (dec_index),
        .dec_frame_first (dec_frame_first),
        .dec_frame_last  (dec_frame_last),
        .dec_set_r       (dec_set_r),
        .dec_set_m       (dec_set_m),
        .dec_restart     (dec_restart),
        .clock_enable    (clock_enable)
    );

endmodule
