// ------------------------------------------------------------------
// pna.sv  Burst phase-noise analyzer, top level
// ------------------------------------------------------------------

module pna #(
    parameter int TAPS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    output logic        trig_burst_start,
    output logic        trig_burst_end,
    output logic        trig_holdover,
    input  logic        host_clk,
    input  logic        host_rst_n,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,
    input  logic        m_axis_tready,
    input  logic        scan_en,
    input  logic        test_mode,
    // Scan chains are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic core_rst_n;
    logic host_core_rst_n;
    logic fifo_rst_n;
    logic host_fifo_rst_n;
    logic both_rst_n;

    pna_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    pna_reset_sync u_host_reset (
        .clk       (host_clk),
        .rst_n_in  (host_rst_n),
        .test_mode (test_mode),
        .rst_n_out (host_core_rst_n)
    );

    // The FIFO is cleared asynchronously only while both domains are in reset. A reset of one domain alone
    // empties it through the flush handshake instead, so the running domain never sees its state jump.
    assign both_rst_n = rst_n | host_rst_n;

    pna_reset_sync u_fifo_reset (
        .clk       (clk),
        .rst_n_in  (both_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fifo_rst_n)
    );

    pna_reset_sync u_host_fifo_reset (
        .clk       (host_clk),
        .rst_n_in  (both_rst_n),
        .test_mode (test_mode),
        .rst_n_out (host_fifo_rst_n)
    );

    // ------------------------------------------------------------------
    // Ingress and registers
    // ------------------------------------------------------------------

    logic        smp_valid;
    logic [15:0] smp_i;
    logic [15:0] smp_q;
    logic        cfg_reg_we;
    logic [15:0] cfg_reg_addr;
    logic [31:0] cfg_reg_data;
    logic        cfg_tab_we;
    logic        cfg_tab_window;
    logic [7:0]  cfg_tab_index;
    logic [31:0] cfg_tab_data;
    logic        cfg_status_req;
    logic        cfg_unknown;

    pna_ingress u_ingress (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .cfg_reg_we     (cfg_reg_we),
        .cfg_reg_addr   (cfg_reg_addr),
        .cfg_reg_data   (cfg_reg_data),
        .cfg_tab_we     (cfg_tab_we),
        .cfg_tab_window (cfg_tab_window),
        .cfg_tab_index  (cfg_tab_index),
        .cfg_tab_data   (cfg_tab_data),
        .cfg_status_req (cfg_status_req),
        .cfg_unknown    (cfg_unknown)
    );

    logic        run;
    logic        detect;
    logic [7:0]  thresh;
    logic [3:0]  kp;
    logic [4:0]  kf;
    logic [15:0] burst_len;
    logic        gains_write;
    logic        burst_len_write;
    logic [8:0]  decim;
    logic [14:0] set_m;
    logic [5:0]  norm_shift;
    logic [15:0] norm_gain;
    logic [47:0] coef;
    logic        tab_we;
    logic        tab_window;
    logic [7:0]  tab_index;
    logic [31:0] tab_data;
    logic [63:0] stat_word1;
    logic [63:0] stat_word2;
    logic [63:0] stat_word3;
    logic [63:0] stat_word4;
    logic [63:0] stat_word5;
    logic [63:0] stat_word6;
    logic        record_dropped;

    pna_regs u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cfg_reg_we     (cfg_reg_we),
        .cfg_reg_addr   (cfg_reg_addr),
        .cfg_reg_data   (cfg_reg_data),
        .cfg_tab_we     (cfg_tab_we),
        .cfg_tab_window (cfg_tab_window),
        .cfg_tab_index  (cfg_tab_index),
        .cfg_tab_data   (cfg_tab_data),
        .cfg_unknown    (cfg_unknown),
        .record_dropped (record_dropped),
        .run            (run),
        .detect         (detect),
        .thresh         (thresh),
        .kp             (kp),
        .kf             (kf),
        .burst_len      (burst_len),
        .gains_write    (gains_write),
        .burst_len_write (burst_len_write),
        .decim          (decim),
        .set_m          (set_m),
        .norm_shift     (norm_shift),
        .norm_gain      (norm_gain),
        .coef           (coef),
        .tab_we         (tab_we),
        .tab_window     (tab_window),
        .tab_index      (tab_index),
        .tab_data       (tab_data),
        .stat_word1     (stat_word1),
        .stat_word2     (stat_word2),
        .stat_word3     (stat_word3),
        .stat_word4     (stat_word4),
        .stat_word5     (stat_word5),
        .stat_word6     (stat_word6)
    );

    // ------------------------------------------------------------------
    // Preamble detection and burst estimate
    // ------------------------------------------------------------------

    logic               pre_report;
    logic signed [11:0] c1_re;
    logic signed [11:0] c1_im;
    logic signed [11:0] c2_re;
    logic signed [11:0] c2_im;
    logic               trk_first;
    logic               trk_in_burst;
    logic               trk_last;
    logic [3:0]         burst_kp;
    logic [4:0]         burst_kf;

    pna_correlator #(.TAPS(TAPS)) u_correlator (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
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

    logic        est_valid;
    logic [15:0] est_phi_c;
    logic [27:0] est_f_pre;

    pna_burst #(.TAPS(TAPS)) u_burst (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .pre_report (pre_report),
        .c1_re      (c1_re),
        .c1_im      (c1_im),
        .c2_re      (c2_re),
        .c2_im      (c2_im),
        .est_valid  (est_valid),
        .est_phi_c  (est_phi_c),
        .est_f_pre  (est_f_pre)
    );

    // ------------------------------------------------------------------
    // Phase extraction and tracker
    // ------------------------------------------------------------------

    logic        phase_valid;
    logic [15:0] phase;
    logic        uw_valid;
    logic [15:0] uw_phase;
    logic [31:0] uw_turns;

    pna_cordic u_cordic (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (smp_valid),
        .in_i      (smp_i),
        .in_q      (smp_q),
        .out_valid (phase_valid),
        .out_phase (phase)
    );

    pna_unwrap u_unwrap (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (phase_valid),
        .in_phase  (phase),
        .out_valid (uw_valid),
        .out_phase (uw_phase),
        .out_turns (uw_turns)
    );

    logic        res_valid;
    logic [15:0] res_e;
    logic        res_in_record;
    logic        mark_start;
    logic        mark_end;
    logic        mark_holdover;
    logic        rec_push;
    logic [63:0] rec_word0;
    logic [63:0] rec_word1;
    logic [63:0] rec_word2;
    logic [63:0] rec_word3;
    logic [63:0] rec_word4;

    pna_tracker #(.TAPS(TAPS)) u_tracker (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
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

    // East-edge marker register
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            trig_burst_start <= 1'b0;
            trig_burst_end   <= 1'b0;
            trig_holdover    <= 1'b0;
        end else begin
            trig_burst_start <= mark_start;
            trig_burst_end   <= mark_end;
            trig_holdover    <= mark_holdover;
        end
    end

    // ------------------------------------------------------------------
    // Decimator
    // ------------------------------------------------------------------

    logic        decimator_enable;
    logic        decimator_clk;
    logic        dec_valid;
    logic [15:0] dec_data;
    logic [8:0]  dec_index;
    logic        dec_frame_first;
    logic        dec_frame_last;
    logic [8:0]  dec_set_r;
    logic [14:0] dec_set_m;
    logic        dec_restart;

    pna_clock_gate u_decimator_gate (
        .clk     (clk),
        .enable  (decimator_enable),
        .scan_en (scan_en),
        .gclk    (decimator_clk)
    );

    pna_decimator u_decimator (
        .clk             (decimator_clk),
        .ungated_clk     (clk),
        .scan_en         (scan_en),
        .rst_n           (core_rst_n),
        .run             (run),
        .in_valid        (res_valid & res_in_record),
        .in_e            (res_e),
        .decim           (decim),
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
        .clock_enable    (decimator_enable)
    );

    // ------------------------------------------------------------------
    // FFT engine and its memories
    // ------------------------------------------------------------------

    logic        fft_enable;
    logic        fft_clk;
    logic        bank0_men;
    logic        bank0_wen;
    logic        bank0_ren;
    logic [7:0]  bank0_addr;
    logic [31:0] bank0_din;
    logic [31:0] bank0_dout;
    logic        bank1_men;
    logic        bank1_wen;
    logic        bank1_ren;
    logic [7:0]  bank1_addr;
    logic [31:0] bank1_din;
    logic [31:0] bank1_dout;
    logic        bank2_men;
    logic        bank2_wen;
    logic        bank2_ren;
    logic [7:0]  bank2_addr;
    logic [31:0] bank2_din;
    logic [31:0] bank2_dout;
    logic        bank3_men;
    logic        bank3_wen;
    logic        bank3_ren;
    logic [7:0]  bank3_addr;
    logic [31:0] bank3_din;
    logic [31:0] bank3_dout;
    logic        twiddle_men;
    logic        twiddle_wen;
    logic        twiddle_ren;
    logic [7:0]  twiddle_addr;
    logic [31:0] twiddle_din;
    logic [31:0] twiddle_dout;
    logic        window_men;
    logic        window_wen;
    logic        window_ren;
    logic [7:0]  window_addr;
    logic [15:0] window_din;
    logic [15:0] window_dout;
    logic        bin_valid;
    logic [7:0]  bin_index;
    logic [15:0] bin_re;
    logic [15:0] bin_im;
    logic        bin_first_of_set;
    logic        bin_last_of_set;
    logic [8:0]  bin_set_r;
    logic [14:0] bin_set_m;
    logic        bin_restart;

    pna_clock_gate u_fft_gate (
        .clk     (clk),
        .enable  (fft_enable),
        .scan_en (scan_en),
        .gclk    (fft_clk)
    );

    pna_fft u_fft (
        .clk              (fft_clk),
        .ungated_clk      (clk),
        .rst_n            (core_rst_n),
        .run              (run),
        .scan_en          (scan_en),
        .dec_valid        (dec_valid),
        .dec_data         (dec_data),
        .dec_index        (dec_index),
        .dec_frame_first  (dec_frame_first),
        .dec_frame_last   (dec_frame_last),
        .dec_set_r        (dec_set_r),
        .dec_set_m        (dec_set_m),
        .dec_restart      (dec_restart),
        .tab_we           (tab_we),
        .tab_window       (tab_window),
        .tab_index        (tab_index),
        .tab_data         (tab_data),
        .bank0_men        (bank0_men),
        .bank0_wen        (bank0_wen),
        .bank0_ren        (bank0_ren),
        .bank0_addr       (bank0_addr),
        .bank0_din        (bank0_din),
        .bank0_dout       (bank0_dout),
        .bank1_men        (bank1_men),
        .bank1_wen        (bank1_wen),
        .bank1_ren        (bank1_ren),
        .bank1_addr       (bank1_addr),
        .bank1_din        (bank1_din),
        .bank1_dout       (bank1_dout),
        .bank2_men        (bank2_men),
        .bank2_wen        (bank2_wen),
        .bank2_ren        (bank2_ren),
        .bank2_addr       (bank2_addr),
        .bank2_din        (bank2_din),
        .bank2_dout       (bank2_dout),
        .bank3_men        (bank3_men),
        .bank3_wen        (bank3_wen),
        .bank3_ren        (bank3_ren),
        .bank3_addr       (bank3_addr),
        .bank3_din        (bank3_din),
        .bank3_dout       (bank3_dout),
        .twiddle_men      (twiddle_men),
        .twiddle_wen      (twiddle_wen),
        .twiddle_ren      (twiddle_ren),
        .twiddle_addr     (twiddle_addr),
        .twiddle_din      (twiddle_din),
        .twiddle_dout     (twiddle_dout),
        .window_men       (window_men),
        .window_wen       (window_wen),
        .window_ren       (window_ren),
        .window_addr      (window_addr),
        .window_din       (window_din),
        .window_dout      (window_dout),
        .bin_valid        (bin_valid),
        .bin_index        (bin_index),
        .bin_re           (bin_re),
        .bin_im           (bin_im),
        .bin_first_of_set (bin_first_of_set),
        .bin_last_of_set  (bin_last_of_set),
        .bin_set_r        (bin_set_r),
        .bin_set_m        (bin_set_m),
        .bin_restart      (bin_restart),
        .clock_enable     (fft_enable)
    );

    pna_sram_256x32 bank0 (
        .clk     (fft_clk),
        .men     (bank0_men),
        .wen     (bank0_wen),
        .ren     (bank0_ren),
        .addr    (bank0_addr),
        .din     (bank0_din),
        .dout    (bank0_dout),
        .scan_en (scan_en)
    );

    pna_sram_256x32 bank1 (
        .clk     (fft_clk),
        .men     (bank1_men),
        .wen     (bank1_wen),
        .ren     (bank1_ren),
        .addr    (bank1_addr),
        .din     (bank1_din),
        .dout    (bank1_dout),
        .scan_en (scan_en)
    );

    pna_sram_256x32 bank2 (
        .clk     (fft_clk),
        .men     (bank2_men),
        .wen     (bank2_wen),
        .ren     (bank2_ren),
        .addr    (bank2_addr),
        .din     (bank2_din),
        .dout    (bank2_dout),
        .scan_en (scan_en)
    );

    pna_sram_256x32 bank3 (
        .clk     (fft_clk),
        .men     (bank3_men),
        .wen     (bank3_wen),
        .ren     (bank3_ren),
        .addr    (bank3_addr),
        .din     (bank3_din),
        .dout    (bank3_dout),
        .scan_en (scan_en)
    );

    pna_sram_256x32 twiddle (
        .clk     (fft_clk),
        .men     (twiddle_men),
        .wen     (twiddle_wen),
        .ren     (twiddle_ren),
        .addr    (twiddle_addr),
        .din     (twiddle_din),
        .dout    (twiddle_dout),
        .scan_en (scan_en)
    );

    pna_sram_256x16 window (
        .clk     (fft_clk),
        .men     (window_men),
        .wen     (window_wen),
        .ren     (window_ren),
        .addr    (window_addr),
        .din     (window_din),
        .dout    (window_dout),
        .scan_en (scan_en)
    );

    // ------------------------------------------------------------------
    // Power accumulator and its memories
    // ------------------------------------------------------------------

    logic        power_enable;
    logic        power_clk;
    logic        power0_men;
    logic        power0_wen;
    logic        power0_ren;
    logic [7:0]  power0_addr;
    logic [47:0] power0_din;
    logic [47:0] power0_dout;
    logic        power1_men;
    logic        power1_wen;
    logic        power1_ren;
    logic [7:0]  power1_addr;
    logic [47:0] power1_din;
    logic [47:0] power1_dout;
    logic        spec_valid;
    logic [63:0] spec_word;
    logic        spec_last;
    logic        spec_ready;
    logic        drain_abort;
    logic        host_reset_seen;

    pna_clock_gate u_power_gate (
        .clk     (clk),
        .enable  (power_enable),
        .scan_en (scan_en),
        .gclk    (power_clk)
    );

    pna_power u_power (
        .clk              (power_clk),
        .rst_n            (core_rst_n),
        .run              (run),
        .bin_valid        (bin_valid),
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
        .clock_enable     (power_enable)
    );

    pna_sram_256x48 power0 (
        .clk     (power_clk),
        .men     (power0_men),
        .wen     (power0_wen),
        .ren     (power0_ren),
        .addr    (power0_addr),
        .din     (power0_din),
        .dout    (power0_dout),
        .scan_en (scan_en)
    );

    pna_sram_256x48 power1 (
        .clk     (power_clk),
        .men     (power1_men),
        .wen     (power1_wen),
        .ren     (power1_ren),
        .addr    (power1_addr),
        .din     (power1_din),
        .dout    (power1_dout),
        .scan_en (scan_en)
    );

    // ------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------

    logic        fifo_push;
    logic [63:0] fifo_word;
    logic        fifo_last;
    logic        fifo_full;
    logic [4:0]  fifo_level;
    logic        fifo_flush;
    logic        rd_valid;
    logic [63:0] rd_word;
    logic        rd_last;
    logic        rd_pop;
    logic        flush_host;

    logic [7:0]  metal_revision;

    pna_metal_rev u_metal_rev (
        .revision (metal_revision)
    );

    pna_readout u_readout (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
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

    pna_async_fifo u_fifo (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .fifo_rst_n      (fifo_rst_n),
        .scan_en         (scan_en),
        .push            (fifo_push),
        .word            (fifo_word),
        .last            (fifo_last),
        .full            (fifo_full),
        .level           (fifo_level),
        .flush_clk       (fifo_flush),
        .host_clk        (host_clk),
        .host_rst_n      (host_core_rst_n),
        .host_fifo_rst_n (host_fifo_rst_n),
        .pop             (rd_pop),
        .rd_valid        (rd_valid),
        .rd_word         (rd_word),
        .rd_last         (rd_last),
        .flush_host      (flush_host)
    );

    pna_readout_host u_readout_host (
        .host_clk      (host_clk),
        .host_rst_n    (host_core_rst_n),
        .scan_en       (scan_en),
        .rd_valid      (rd_valid),
        .rd_word       (rd_word),
        .rd_last       (rd_last),
        .flush_host    (flush_host),
        .rd_pop        (rd_pop),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tready (m_axis_tready)
    );

    assign scan_out = '0;

endmodule
