// ------------------------------------------------------------------
// pna_fft_design.sv  FFT with its group gates for its proof
// ------------------------------------------------------------------

module pna_fft_proof (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    input  logic        dec_valid_any,
    input  logic [15:0] dec_data,
    input  logic [8:0]  dec_index,
    input  logic        dec_frame_first,
    input  logic        dec_frame_last,
    input  logic [8:0]  dec_set_r,
    input  logic [14:0] dec_set_m,
    input  logic        dec_restart,

    input  logic        tab_we,
    input  logic        tab_window,
    input  logic [7:0]  tab_index,
    input  logic [31:0] tab_data,

    output logic        bank0_men,
    output logic        bank0_wen,
    output logic        bank0_ren,
    output logic [7:0]  bank0_addr,
    output logic [31:0] bank0_din,
    input  logic [31:0] bank0_dout,
    output logic        bank1_men,
    output logic        bank1_wen,
    output logic        bank1_ren,
    output logic [7:0]  bank1_addr,
    output logic [31:0] bank1_din,
    input  logic [31:0] bank1_dout,
    output logic        bank2_men,
    output logic        bank2_wen,
    output logic        bank2_ren,
    output logic [7:0]  bank2_addr,
    output logic [31:0] bank2_din,
    input  logic [31:0] bank2_dout,
    output logic        bank3_men,
    output logic        bank3_wen,
    output logic        bank3_ren,
    output logic [7:0]  bank3_addr,
    output logic [31:0] bank3_din,
    input  logic [31:0] bank3_dout,

    output logic        twiddle_men,
    output logic        twiddle_wen,
    output logic        twiddle_ren,
    output logic [7:0]  twiddle_addr,
    output logic [31:0] twiddle_din,
    input  logic [31:0] twiddle_dout,

    output logic        window_men,
    output logic        window_wen,
    output logic        window_ren,
    output logic [7:0]  window_addr,
    output logic [15:0] window_din,
    input  logic [15:0] window_dout,

    output logic        bin_valid,
    output logic [7:0]  bin_index,
    output logic [15:0] bin_re,
    output logic [15:0] bin_im,
    output logic        bin_first_of_set,
    output logic        bin_last_of_set,
    output logic [8:0]  bin_set_r,
    output logic [14:0] bin_set_m,
    output logic        bin_restart,

    output logic        clock_enable
);

    // The decimator raises dec_valid only after an edge that saw RUN high
    logic run_before;
    logic dec_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_before <= 1'b0;
        end else begin
            run_before <= run;
        end
    end

    assign dec_valid = dec_valid_any & run_before;

    // The group gates take the unit's clock, as they do wherever the unit runs on a free clock
    pna_fft u_fft (
        .ungated_clk (clk),
        .scan_en     (1'b0),
        .*
    );

endmodule
