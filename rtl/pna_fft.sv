// ------------------------------------------------------------------
// pna_fft.sv  Frame collection, 512-point FFT and bin stream
// ------------------------------------------------------------------

module pna_fft (
    input  logic        clk,
    input  logic        ungated_clk,
    input  logic        scan_en,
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

    typedef enum logic [1:0] {
        IDLE,
        TRANSFORM,
        POWER_PASS
    } state_t;

    localparam logic [9:0] STAGE_CYCLES = 10'd518;
    localparam logic [9:0] POWER_CYCLES = 10'd514;

    // ------------------------------------------------------------------
    // Butterfly addressing
    // ------------------------------------------------------------------

    // Index a of butterfly k in stage s: a zero inserted at bit 8 - s of k
    function automatic logic [8:0] pair_low(input logic [3:0] s, input logic [7:0] k);
        logic [8:0] a;
        a = {1'b0, k};
        for (int p = 0; p <= 8; p++) begin
            if (p == 8 - int'(s)) begin
                a = (({1'b0, k} >> p) << (p + 1)) | ({1'b0, k} & ((9'd1 << p) - 9'd1));
            end
        end
        return a;
    endfunction

    function automatic logic [8:0] pair_high(input logic [3:0] s, input logic [8:0] a);
        return a | (9'd256 >> s);
    endfunction

    function automatic logic [8:0] bitrev9(input logic [8:0] n);
        logic [8:0] r;
        for (int i = 0; i <= 8; i++) begin
            r[i] = n[8 - i];
        end
        return r;
    endfunction

    // ------------------------------------------------------------------
    // Run and buffer roles
    // ------------------------------------------------------------------

    logic        run_seen;
    logic        run_start;
    logic        fill_buffer;
    logic        work_buffer;
    logic        frame_done;

    state_t      state;
    logic [3:0]  stage;
    logic [9:0]  cycle;

    assign run_start = run & ~run_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_seen <= 1'b0;
        end else begin
            run_seen <= run;
        end
    end

    // ------------------------------------------------------------------
    // Group clocks
    // ------------------------------------------------------------------

    // The groups below load on gates of their own, taken from the ungated clock so that no gate follows the
    // unit's own. Each enable is ANDed with the unit's request.
    localparam int GROUPS = 8;

    localparam int COLLECT         = 0;
    localparam int FRAME           = 1;
    localparam int BUTTERFLY       = 2;
    localparam int ROTATE_IM       = 3;
    localparam int BIN             = 4;
    localparam int TWIDDLE_ADDRESS = 5;
    localparam int WINDOW_ADDRESS  = 6;
    localparam int TABLE_DATA      = 7;

    logic [GROUPS-1:0] group_load;
    logic [GROUPS-1:0] group_clk;
    logic [3:0]        bank_address_load;
    logic [3:0]        bank_address_clk;
    logic [3:0]        bank_data_load;
    logic [3:0]        bank_data_clk;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        pna_clock_gate u_gate (
            .clk     (ungated_clk),
            .enable  (group_load[g] & clock_enable),
            .scan_en (scan_en),
            .gclk    (group_clk[g])
        );
    end

    for (genvar n = 0; n < 4; n++) begin : g_bank_gate
        pna_clock_gate u_address_gate (
            .clk     (ungated_clk),
            .enable  (bank_address_load[n] & clock_enable),
            .scan_en (scan_en),
            .gclk    (bank_address_clk[n])
        );

        pna_clock_gate u_data_gate (
            .clk     (ungated_clk),
            .enable  (bank_data_load[n] & clock_enable),
            .scan_en (scan_en),
            .gclk    (bank_data_clk[n])
        );
    end

    // ------------------------------------------------------------------
    // Collection: window read, multiply, buffer write
    // ------------------------------------------------------------------

    logic [4:0]         collect_valid;
    logic signed [15:0] collect_data;
    logic [8:0]         collect_index;
    logic               collect_first;
    logic               collect_last;
    logic [8:0]         collect_r;
    logic [14:0]        collect_m;
    logic               collect_restart;
    logic [15:0]        window_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] windowed;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               collect_write;
    logic               collect_parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_valid <= '0;
        end else begin
            collect_valid <= run ? {collect_valid[3:0], dec_valid} : 5'd0;
        end
    end

    // Sample and its tags
    assign group_load[COLLECT] = dec_valid;

    always_ff @(posedge group_clk[COLLECT] or negedge rst_n) begin
        if (!rst_n) begin
            collect_data    <= '0;
            collect_index   <= '0;
            collect_first   <= 1'b0;
            collect_last    <= 1'b0;
            collect_r       <= '0;
            collect_m       <= '0;
            collect_restart <= 1'b0;
        end else if (group_load[COLLECT]) begin
            collect_data    <= dec_data;
            collect_index   <= dec_index;
            collect_first   <= dec_frame_first;
            collect_last    <= dec_frame_last;
            collect_r       <= dec_set_r;
            collect_m       <= dec_set_m;
            collect_restart <= dec_restart;
        end
    end

    // Window read data, straight into a flop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_word <= '0;
        end else begin
            window_word <= window_dout;
        end
    end

    pna_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (17)
    ) u_window_multiply (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (collect_data),
        .b       ({1'b0, window_word}),
        .product (windowed)
    );

    assign collect_write  = collect_valid[4] & run;
    assign collect_parity = ^collect_index;
    assign frame_done     = collect_write & (collect_index == 9'd511);

    // ------------------------------------------------------------------
    // Transform and power-pass sequencing
    // ------------------------------------------------------------------

    logic [8:0] frame_r;
    logic [14:0] frame_m;
    logic       frame_first;
    logic       frame_last;
    logic       frame_restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            stage       <= '0;
            cycle       <= '0;
            fill_buffer <= 1'b0;
        end else if (!run || run_start) begin
            state       <= IDLE;
            fill_buffer <= 1'b0;
        end else if (frame_done) begin
            state       <= TRANSFORM;
            stage       <= '0;
            cycle       <= '0;
            fill_buffer <= ~fill_buffer;
        end else begin
            case (state)
                TRANSFORM: begin
                    if (cycle == STAGE_CYCLES - 10'd1) begin
                        cycle <= '0;
                        if (stage == 4'd8) begin
                            state <= POWER_PASS;
                        end else begin
                            stage <= stage + 4'd1;
                        end
                    end else begin
                        cycle <= cycle + 10'd1;
                    end
                end
                POWER_PASS: begin
                    if (cycle == POWER_CYCLES - 10'd1) begin
                        state <= IDLE;
                    end else begin
                        cycle <= cycle + 10'd1;
                    end
                end
                default: begin
                    cycle <= '0;
                end
            endcase
        end
    end

    // Frame tags and working buffer
    assign group_load[FRAME] = frame_done;

    always_ff @(posedge group_clk[FRAME] or negedge rst_n) begin
        if (!rst_n) begin
            work_buffer   <= 1'b0;
            frame_r       <= '0;
            frame_m       <= '0;
            frame_first   <= 1'b0;
            frame_last    <= 1'b0;
            frame_restart <= 1'b0;
        end else if (group_load[FRAME] && run && !run_start) begin
            work_buffer   <= fill_buffer;
            frame_r       <= collect_r;
            frame_m       <= collect_m;
            frame_first   <= collect_first;
            frame_last    <= collect_last;
            frame_restart <= collect_restart;
        end
    end

    // One read every two cycles: read in cycle 2k, select in 2k+3, write in 2k+7
    logic       transform;
    logic       power_pass;
    logic       read_issue;
    logic       select_slot;
    logic       write_issue;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] select_offset;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] write_offset;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0] read_k;
    logic [7:0] select_k;
    logic [7:0] write_k;
    logic [8:0] read_low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] read_high;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0] write_low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] write_high;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] bin_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       read_parity;
    logic       select_parity;
    logic       write_parity;
    logic [7:0] twiddle_index;

    assign transform     = run & (state == TRANSFORM);
    assign power_pass    = run & (state == POWER_PASS);
    assign select_offset = cycle - 10'd3;
    assign write_offset  = cycle - 10'd7;
    assign read_k        = cycle[8:1];
    assign select_k      = select_offset[8:1];
    assign write_k       = write_offset[8:1];

    assign read_issue  = (transform | power_pass) & ~cycle[0] & (cycle < 10'd512);
    assign select_slot = cycle[0] & (cycle >= 10'd3) & (cycle <= 10'd513);
    assign write_issue = transform & cycle[0] & (cycle >= 10'd7);

    assign read_low      = pair_low(stage, read_k);
    assign read_high     = pair_high(stage, read_low);
    assign write_low     = pair_low(stage, write_k);
    assign write_high    = pair_high(stage, write_low);
    assign bin_word      = bitrev9({1'b0, read_k});
    assign twiddle_index = 8'(read_k << stage);

    // Inserting a zero bit or reversing the bits keeps the parity of k
    assign read_parity   = ^read_k;
    assign select_parity = ^select_k;
    assign write_parity  = ^write_k;

    // ------------------------------------------------------------------
    // Butterfly datapath
    // ------------------------------------------------------------------

    logic [31:0]        bank_word [4];
    logic [31:0]        twiddle_word;
    logic [31:0]        word_a;
    logic [31:0]        word_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] sum_re;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] sum_im;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [15:0]        half_re [2];
    logic [15:0]        half_im [2];
    logic signed [16:0] diff_re;
    logic signed [16:0] diff_im;
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;
    logic signed [32:0] prod_re;
    logic signed [32:0] prod_im;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] rotated;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        rot_re;
    logic [15:0]        rot_im;
    logic [31:0]        result_a;
    logic [31:0]        result_b;

    function automatic logic [15:0] sat16(input logic signed [17:0] x);
        if (x > 18'sd32767) begin
            return 16'h7FFF;
        end else if (x < -18'sd32768) begin
            return 16'h8000;
        end else begin
            return x[15:0];
        end
    endfunction

    // Read data, straight into flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_word[0] <= '0;
            bank_word[1] <= '0;
            bank_word[2] <= '0;
            bank_word[3] <= '0;
            twiddle_word <= '0;
        end else begin
            bank_word[0] <= bank0_dout;
            bank_word[1] <= bank1_dout;
            bank_word[2] <= bank2_dout;
            bank_word[3] <= bank3_dout;
            twiddle_word <= twiddle_dout;
        end
    end

    assign word_a = bank_word[{work_buffer, select_parity}];
    assign word_b = bank_word[{work_buffer, ~select_parity}];
    assign sum_re = 17'(signed'(word_a[15:0])) + 17'(signed'(word_b[15:0]));
    assign sum_im = 17'(signed'(word_a[31:16])) + 17'(signed'(word_b[31:16]));

    assign group_load[BUTTERFLY] = transform & cycle[0];
    assign group_load[ROTATE_IM] = transform & ~cycle[0];

    // Sum and difference operands, loaded in the select slot. The difference is held for both products, and
    // the sum steps once more so that it is still there at the write, four cycles on.
    always_ff @(posedge group_clk[BUTTERFLY] or negedge rst_n) begin
        if (!rst_n) begin
            half_re[0] <= '0;
            half_im[0] <= '0;
            half_re[1] <= '0;
            half_im[1] <= '0;
            diff_re    <= '0;
            diff_im    <= '0;
        end else if (group_load[BUTTERFLY]) begin
            half_re[0] <= sum_re[16:1];
            half_im[0] <= sum_im[16:1];
            half_re[1] <= half_re[0];
            half_im[1] <= half_im[0];
            diff_re    <= 17'(signed'(word_a[15:0])) - 17'(signed'(word_b[15:0]));
            diff_im    <= 17'(signed'(word_a[31:16])) - 17'(signed'(word_b[31:16]));
        end
    end

    // Two multipliers make the four products over two cycles. The difference is held for both, and the twiddle
    // halves are swapped between the two operand registers on the D side, to keep any select out of the
    // partial-product path. The multipliers have no sum register, so the partial products of re*re and im*im
    // are summed in cycle 2k+5 and those of re*im and im*re in 2k+6.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_re <= '0;
            twiddle_im <= '0;
        end else if (transform) begin
            twiddle_re <= cycle[0] ? twiddle_word[15:0] : twiddle_im;
            twiddle_im <= cycle[0] ? twiddle_word[31:16] : twiddle_re;
        end
    end

    pna_multiplier #(.A_WIDTH(17), .B_WIDTH(16), .SUM_STAGE(1'b0)) u_mult_re (.clk(clk), .rst_n(rst_n), .a(diff_re), .b(twiddle_re), .product(prod_re));
    pna_multiplier #(.A_WIDTH(17), .B_WIDTH(16), .SUM_STAGE(1'b0)) u_mult_im (.clk(clk), .rst_n(rst_n), .a(diff_im), .b(twiddle_im), .product(prod_im));

    assign rotated = cycle[0] ? 34'(prod_re) - 34'(prod_im) : 34'(prod_re) + 34'(prod_im);

    // Rotated difference, real half first
    always_ff @(posedge group_clk[BUTTERFLY] or negedge rst_n) begin
        if (!rst_n) begin
            rot_re <= '0;
        end else if (group_load[BUTTERFLY]) begin
            rot_re <= sat16(rotated[33:16]);
        end
    end

    always_ff @(posedge group_clk[ROTATE_IM] or negedge rst_n) begin
        if (!rst_n) begin
            rot_im <= '0;
        end else if (group_load[ROTATE_IM]) begin
            rot_im <= sat16(rotated[33:16]);
        end
    end

    assign result_a = {half_im[1], half_re[1]};
    assign result_b = {rot_im, rot_re};

    // ------------------------------------------------------------------
    // Bin stream
    // ------------------------------------------------------------------

    logic [31:0] bin_word_data;

    assign bin_word_data = bank_word[{work_buffer, select_parity}];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
        end else begin
            bin_valid <= power_pass & select_slot;
        end
    end

    assign group_load[BIN] = power_pass & select_slot;

    always_ff @(posedge group_clk[BIN] or negedge rst_n) begin
        if (!rst_n) begin
            bin_index <= '0;
            bin_re    <= '0;
            bin_im    <= '0;
        end else if (group_load[BIN]) begin
            bin_index <= select_k;
            bin_re    <= bin_word_data[15:0];
            bin_im    <= bin_word_data[31:16];
        end
    end

    assign bin_first_of_set = frame_first;
    assign bin_last_of_set  = frame_last;
    assign bin_set_r        = frame_r;
    assign bin_set_m        = frame_m;
    assign bin_restart      = frame_restart;

    // ------------------------------------------------------------------
    // Buffer bank ports
    // ------------------------------------------------------------------

    logic        bank_men  [4];
    logic        bank_wen  [4];
    logic [7:0]  bank_addr [4];
    logic [31:0] bank_din  [4];
    logic [3:0]  bank_fill;

    // Strobes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 4; n++) begin
                bank_men[n] <= 1'b0;
                bank_wen[n] <= 1'b0;
            end
        end else begin
            for (int n = 0; n < 4; n++) begin
                bank_men[n] <= 1'b0;
                bank_wen[n] <= 1'b0;
                if (bank_fill[n]) begin
                    bank_men[n] <= 1'b1;
                    bank_wen[n] <= 1'b1;
                end else if (work_buffer == n[1]) begin
                    if (read_issue && transform) begin
                        bank_men[n] <= 1'b1;
                    end else if (read_issue && read_parity == n[0]) begin
                        bank_men[n] <= 1'b1;
                    end else if (write_issue) begin
                        bank_men[n] <= 1'b1;
                        bank_wen[n] <= 1'b1;
                    end
                end
            end
        end
    end

    // Address and write data of each bank
    for (genvar n = 0; n < 4; n++) begin : g_bank_port
        localparam bit BUFFER = 1'(n / 2);
        localparam bit PARITY = 1'(n % 2);

        assign bank_fill[n]         = collect_write & (fill_buffer == BUFFER) & (collect_parity == PARITY);
        assign bank_address_load[n] = bank_fill[n]
                                    | ((work_buffer == BUFFER) & ((read_issue & (transform | (read_parity == PARITY)))
                                                                  | write_issue));

        // A read slot is never a write slot, so the data word loads on a fill or a write alone
        assign bank_data_load[n]    = bank_fill[n] | ((work_buffer == BUFFER) & write_issue);

        always_ff @(posedge bank_address_clk[n] or negedge rst_n) begin
            if (!rst_n) begin
                bank_addr[n] <= '0;
            end else if (bank_address_load[n]) begin
                if (bank_fill[n]) begin
                    bank_addr[n] <= collect_index[8:1];
                end else if (read_issue && transform) begin
                    bank_addr[n] <= (read_parity == PARITY) ? read_low[8:1] : read_high[8:1];
                end else if (read_issue && read_parity == PARITY) begin
                    bank_addr[n] <= bin_word[8:1];
                end else begin
                    bank_addr[n] <= (write_parity == PARITY) ? write_low[8:1] : write_high[8:1];
                end
            end
        end

        always_ff @(posedge bank_data_clk[n] or negedge rst_n) begin
            if (!rst_n) begin
                bank_din[n] <= '0;
            end else if (bank_data_load[n]) begin
                if (bank_fill[n]) begin
                    bank_din[n] <= {16'd0, windowed[31:16]};
                end else begin
                    bank_din[n] <= (write_parity == PARITY) ? result_a : result_b;
                end
            end
        end
    end

    assign bank0_men  = bank_men[0];
    assign bank0_wen  = bank_wen[0];
    assign bank0_ren  = bank_men[0] & ~bank_wen[0];
    assign bank0_addr = bank_addr[0];
    assign bank0_din  = bank_din[0];
    assign bank1_men  = bank_men[1];
    assign bank1_wen  = bank_wen[1];
    assign bank1_ren  = bank_men[1] & ~bank_wen[1];
    assign bank1_addr = bank_addr[1];
    assign bank1_din  = bank_din[1];
    assign bank2_men  = bank_men[2];
    assign bank2_wen  = bank_wen[2];
    assign bank2_ren  = bank_men[2] & ~bank_wen[2];
    assign bank2_addr = bank_addr[2];
    assign bank2_din  = bank_din[2];
    assign bank3_men  = bank_men[3];
    assign bank3_wen  = bank_wen[3];
    assign bank3_ren  = bank_men[3] & ~bank_wen[3];
    assign bank3_addr = bank_addr[3];
    assign bank3_din  = bank_din[3];

    // ------------------------------------------------------------------
    // Twiddle and window ports
    // ------------------------------------------------------------------

    // The table macros keep their contents through a reset, so no register at their pins may change
    // asynchronously. The strobes clear at the next edge instead, since tab_we, read_issue and dec_valid are 0
    // in reset, and clock_enable holds the gate open while either strobe is 1.
    always_ff @(posedge clk) begin
        twiddle_men <= 1'b0;
        twiddle_wen <= 1'b0;
        if (tab_we && !tab_window) begin
            twiddle_men <= 1'b1;
            twiddle_wen <= 1'b1;
        end else if (read_issue && transform) begin
            twiddle_men <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        window_men <= 1'b0;
        window_wen <= 1'b0;
        if (tab_we && tab_window) begin
            window_men <= 1'b1;
            window_wen <= 1'b1;
        end else if (dec_valid && run) begin
            window_men <= 1'b1;
        end
    end

    // Addresses
    assign group_load[TWIDDLE_ADDRESS] = (tab_we & ~tab_window) | (read_issue & transform);
    assign group_load[WINDOW_ADDRESS]  = (tab_we & tab_window) | (dec_valid & run);

    always_ff @(posedge group_clk[TWIDDLE_ADDRESS]) begin
        if (group_load[TWIDDLE_ADDRESS]) begin
            if (tab_we && !tab_window) begin
                twiddle_addr <= tab_index;
            end else begin
                twiddle_addr <= twiddle_index;
            end
        end
    end

    always_ff @(posedge group_clk[WINDOW_ADDRESS]) begin
        if (group_load[WINDOW_ADDRESS]) begin
            if (tab_we && tab_window) begin
                window_addr <= tab_index;
            end else begin
                window_addr <= dec_index[8] ? ~dec_index[7:0] : dec_index[7:0];
            end
        end
    end

    // Table write data, on one gate for both tables
    assign group_load[TABLE_DATA] = tab_we;

    always_ff @(posedge group_clk[TABLE_DATA]) begin
        if (group_load[TABLE_DATA]) begin
            if (tab_window) begin
                window_din <= tab_data[15:0];
            end else begin
                twiddle_din <= tab_data;
            end
        end
    end

    assign twiddle_ren = twiddle_men & ~twiddle_wen;
    assign window_ren  = window_men & ~window_wen;

    // ------------------------------------------------------------------
    // Clock request
    // ------------------------------------------------------------------

    // The gate samples this in the cycle before the edge it opens. A flop still to change, an SRAM access or a
    // read whose data must be caught next edge all keep the clock running. The gate also opens while rst_n is
    // low, so that the table strobes, which have no reset, leave their power-up value even when the reset is
    // already low at the first edge.
    logic any_access;

    assign any_access = bank_men[0] | bank_men[1] | bank_men[2] | bank_men[3] | twiddle_men | window_men;

    assign clock_enable = (run ^ run_seen) | tab_we | (dec_valid & run) | (|collect_valid) | (state != IDLE)
                        | bin_valid | any_access | ~rst_n;

`ifndef SYNTHESIS
    // ------------------------------------------------------------------
    // Clock request checks
    // ------------------------------------------------------------------

    // The load conditions of the registers, written apart from the clock request. The window multiplier counts
    // only while its product is still to be read, and the cycle count only outside IDLE, where it is read.
    logic window_settled;
    logic collect_due;
    logic sequence_due;
    logic butterfly_due;
    logic bin_due;
    logic port_due;

    assign window_settled    = (u_window_multiply.partial_low == u_window_multiply.low_next)
                             && (u_window_multiply.partial_high == u_window_multiply.high_next)
                             && (u_window_multiply.product == u_window_multiply.product_next);

    assign collect_due   = dec_valid | ((run ? {collect_valid[3:0], dec_valid} : 5'd0) != collect_valid)
                         | ((|collect_valid) & ~window_settled);
    assign sequence_due  = (run ^ run_seen) | frame_done | (state != IDLE) | (!run & fill_buffer);
    assign butterfly_due = transform;
    assign bin_due       = (power_pass & select_slot) | bin_valid;
    assign port_due      = any_access | tab_we | (dec_valid & run) | collect_write | read_issue | write_issue;

    // The gate samples the request while the clock is low, so the request after each edge decides the next one
    // An unknown reset does not switch an assertion off, so these wait for rst_n to stand at 1.
    gate_request_covers_loads: assert property (@(negedge clk) disable iff (rst_n !== 1'b1)
        !clock_enable |-> !(collect_due | sequence_due | butterfly_due | bin_due | port_due));

    // No group may be due to load while the unit's gate is closed, so the request ANDed into each group gate
    // never holds a load back.
    group_load_requested: assert property (@(posedge ungated_clk) disable iff (rst_n !== 1'b1)
        (|{group_load, bank_address_load, bank_data_load}) |-> clock_enable);
`endif

endmodule
