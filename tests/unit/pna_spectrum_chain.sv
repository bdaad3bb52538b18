// ------------------------------------------------------------------
// pna_spectrum_chain.sv  FFT and power units with their SRAMs
// ------------------------------------------------------------------

module pna_spectrum_chain #(
    parameter bit GATED = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        dec_valid,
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
    input  logic        host_reset_seen,
    input  logic        drain_abort,
    input  logic        spec_ready,
    output logic        bin_valid,
    output logic [7:0]  bin_index,
    output logic [15:0] bin_re,
    output logic [15:0] bin_im,
    output logic        spec_valid,
    output logic [63:0] spec_word,
    output logic        spec_last,
    output logic [3:0]  bank_write,
    output logic [3:0]  bank_access,
    output logic [7:0]  bank_address [4],
    output logic        table_access,
    output logic [1:0]  power_write,
    output logic [7:0]  power_address [2]
);

    logic fft_enable;
    logic power_enable;
    logic fft_clk;
    logic power_clk;

    if (GATED) begin : g_gated
        pna_clock_gate u_fft_gate (.clk(clk), .enable(fft_enable), .scan_en(1'b0), .gclk(fft_clk));
        pna_clock_gate u_power_gate (.clk(clk), .enable(power_enable), .scan_en(1'b0), .gclk(power_clk));
    end else begin : g_plain
        assign fft_clk   = clk;
        assign power_clk = clk;
    end

    logic        men  [4];
    logic        wen  [4];
    logic        ren  [4];
    logic [7:0]  addr [4];
    logic [31:0] din  [4];
    logic [31:0] dout [4];

    logic        tw_men, tw_wen, tw_ren, win_men, win_wen, win_ren;
    logic [7:0]  tw_addr, win_addr;
    logic [31:0] tw_din, tw_dout;
    logic [15:0] win_din, win_dout;

    logic        pw_men  [2];
    logic        pw_wen  [2];
    logic        pw_ren  [2];
    logic [7:0]  pw_addr [2];
    logic [47:0] pw_din  [2];
    logic [47:0] pw_dout [2];

    logic        b_first, b_last, b_restart;
    logic [8:0]  b_r;
    logic [14:0] b_m;

    for (genvar n = 0; n < 4; n++) begin : g_bank
        pna_sram_256x32 u_bank (.clk(fft_clk), .men(men[n]), .wen(wen[n]), .ren(ren[n]), .addr(addr[n]),
                                .din(din[n]), .dout(dout[n]), .scan_en(1'b0));
        assign bank_write[n]   = men[n] & wen[n];
        assign bank_access[n]  = men[n];
        assign bank_address[n] = addr[n];
    end

    pna_sram_256x32 u_twiddle (.clk(fft_clk), .men(tw_men), .wen(tw_wen), .ren(tw_ren), .addr(tw_addr),
                               .din(tw_din), .dout(tw_dout), .scan_en(1'b0));
    pna_sram_256x16 u_window (.clk(fft_clk), .men(win_men), .wen(win_wen), .ren(win_ren), .addr(win_addr),
                              .din(win_din), .dout(win_dout), .scan_en(1'b0));
    assign table_access = tw_men | win_men;

    for (genvar n = 0; n < 2; n++) begin : g_power
        pna_sram_256x48 u_power (.clk(power_clk), .men(pw_men[n]), .wen(pw_wen[n]), .ren(pw_ren[n]),
                                 .addr(pw_addr[n]), .din(pw_din[n]), .dout(pw_dout[n]), .scan_en(1'b0));
        assign power_write[n]   = pw_men[n] & pw_wen[n];
        assign power_address[n] = pw_addr[n];
    end

    pna_fft u_fft (
        .clk (fft_clk), .ungated_clk (clk), .rst_n (rst_n), .run (run), .scan_en (1'b0),
        .dec_valid (dec_valid), .dec_data (dec_data), .dec_index (dec_index), .dec_frame_first (dec_frame_first),
        .dec_frame_last (dec_frame_last), .dec_set_r (dec_set_r), .dec_set_m (dec_set_m), .dec_restart (dec_restart),
        .tab_we (tab_we), .tab_window (tab_window), .tab_index (tab_index), .tab_data (tab_data),
        .bank0_men (men[0]), .bank0_wen (wen[0]), .bank0_ren (ren[0]), .bank0_addr (addr[0]), .bank0_din (din[0]), .bank0_dout (dout[0]),
        .bank1_men (men[1]), .bank1_wen (wen[1]), .bank1_ren (ren[1]), .bank1_addr (addr[1]), .bank1_din (din[1]), .bank1_dout (dout[1]),
        .bank2_men (men[2]), .bank2_wen (wen[2]), .bank2_ren (ren[2]), .bank2_addr (addr[2]), .bank2_din (din[2]), .bank2_dout (dout[2]),
        .bank3_men (men[3]), .bank3_wen (wen[3]), .bank3_ren (ren[3]), .bank3_addr (addr[3]), .bank3_din (din[3]), .bank3_dout (dout[3]),
        .twiddle_men (tw_men), .twiddle_wen (tw_wen), .twiddle_ren (tw_ren), .twiddle_addr (tw_addr), .twiddle_din (tw_din), .twiddle_dout (tw_dout),
        .window_men (win_men), .window_wen (win_wen), .window_ren (win_ren), .window_addr (win_addr), .window_din (win_din), .window_dout (win_dout),
        .bin_valid (bin_valid), .bin_index (bin_index), .bin_re (bin_re), .bin_im (bin_im),
        .bin_first_of_set (b_first), .bin_last_of_set (b_last), .bin_set_r (b_r), .bin_set_m (b_m), .bin_restart (b_restart),
        .clock_enable (fft_enable)
    );

    pna_power u_power (
        .clk (power_clk), .rst_n (rst_n), .run (run),
        .bin_valid (bin_valid), .bin_index (bin_index), .bin_re (bin_re), .bin_im (bin_im),
        .bin_first_of_set (b_first), .bin_last_of_set (b_last), .bin_set_r (b_r), .bin_set_m (b_m), .bin_restart (b_restart),
        .host_reset_seen (host_reset_seen), .drain_abort (drain_abort),
        .power0_men (pw_men[0]), .power0_wen (pw_wen[0]), .power0_ren (pw_ren[0]), .power0_addr (pw_addr[0]), .power0_din (pw_din[0]), .power0_dout (pw_dout[0]),
        .power1_men (pw_men[1]), .power1_wen (pw_wen[1]), .power1_ren (pw_ren[1]), .power1_addr (pw_addr[1]), .power1_din (pw_din[1]), .power1_dout (pw_dout[1]),
        .spec_valid (spec_valid), .spec_word (spec_word), .spec_last (spec_last), .spec_ready (spec_ready),
        .clock_enable (power_enable)
    );

endmodule
