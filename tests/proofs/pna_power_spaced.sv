// ------------------------------------------------------------------
// pna_power_spaced.sv  Power unit fed bins at most every two cycles
// ------------------------------------------------------------------

// The FFT sends a bin in every second cycle at most, and the shared squarer relies on that. A bin that follows
// another in the next cycle is dropped here, so that both sides of a proof see the stream the FFT can send.
module pna_power_spaced (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    input  logic        bin_valid,
    input  logic [7:0]  bin_index,
    input  logic [15:0] bin_re,
    input  logic [15:0] bin_im,
    input  logic        bin_first_of_set,
    input  logic        bin_last_of_set,
    input  logic [8:0]  bin_set_r,
    input  logic [14:0] bin_set_m,
    input  logic        bin_restart,

    input  logic        host_reset_seen,
    input  logic        drain_abort,

    output logic        power0_men,
    output logic        power0_wen,
    output logic        power0_ren,
    output logic [7:0]  power0_addr,
    output logic [47:0] power0_din,
    input  logic [47:0] power0_dout,
    output logic        power1_men,
    output logic        power1_wen,
    output logic        power1_ren,
    output logic [7:0]  power1_addr,
    output logic [47:0] power1_din,
    input  logic [47:0] power1_dout,

    output logic        spec_valid,
    output logic [63:0] spec_word,
    output logic        spec_last,
    input  logic        spec_ready,

    output logic        clock_enable
);

    logic bin_seen;
    logic spaced_valid;

    assign spaced_valid = bin_valid & ~bin_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_seen <= 1'b0;
        end else begin
            bin_seen <= spaced_valid;
        end
    end

    pna_power u_power (
        .clk              (clk),
        .rst_n            (rst_n),
        .run              (run),
        .bin_valid        (spaced_valid),
        .bin_index        (bin_index),
        .bin_re           (bin_re),
        .bin_im           (bin_im),
        .bin_first_of_set (bin_first_of_set),
        .bin_last_of_set  (bin_last_of_set),
        .bin_set_r        (bin_set_r),
        .bin_set_m        (bin_set_m),
        .bin_restart      (bin_restart),
        .host_reset_seen  (host_reset_seen),
        .drain_abort      (drain_abort),
        .power0_men       (power0_men),
        .power0_wen       (power0_wen),
        .power0_ren       (power0_ren),
        .power0_addr      (power0_addr),
        .power0_din       (power0_din),
        .power0_dout      (power0_dout),
        .power1_men       (power1_men),
        .power1_wen       (power1_wen),
        .power1_ren       (power1_ren),
        .power1_addr      (power1_addr),
        .power1_din       (power1_din),
        .power1_dout      (power1_dout),
        .spec_valid       (spec_valid),
        .spec_word        (spec_word),
        .spec_last        (spec_last),
        .spec_ready       (spec_ready),
        .clock_enable     (clock_enable)
    );

endmodule
