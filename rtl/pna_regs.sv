// ------------------------------------------------------------------
// pna_regs.sv  Configuration registers, counters and status words
// ------------------------------------------------------------------

module pna_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_reg_we,
    input  logic [15:0] cfg_reg_addr,
    input  logic [31:0] cfg_reg_data,
    input  logic        cfg_tab_we,
    input  logic        cfg_tab_window,
    input  logic [7:0]  cfg_tab_index,
    input  logic [31:0] cfg_tab_data,
    input  logic        cfg_unknown,
    input  logic        record_dropped,
    output logic        run,
    output logic        detect,
    output logic [7:0]  thresh,
    output logic [3:0]  kp,
    output logic [4:0]  kf,
    output logic [15:0] burst_len,
    output logic        gains_write,
    output logic        burst_len_write,
    output logic [8:0]  decim,
    output logic [14:0] set_m,
    output logic [5:0]  norm_shift,
    output logic [15:0] norm_gain,
    output logic [47:0] coef,
    output logic        tab_we,
    output logic        tab_window,
    output logic [7:0]  tab_index,
    output logic [31:0] tab_data,
    output logic [63:0] stat_word1,
    output logic [63:0] stat_word2,
    output logic [63:0] stat_word3,
    output logic [63:0] stat_word4,
    output logic [63:0] stat_word5,
    output logic [63:0] stat_word6
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [15:0] ADDR_CTRL      = 16'h0000;
    localparam logic [15:0] ADDR_THRESH    = 16'h0001;
    localparam logic [15:0] ADDR_GAINS     = 16'h0002;
    localparam logic [15:0] ADDR_BURST_LEN = 16'h0003;
    localparam logic [15:0] ADDR_DECIM     = 16'h0004;
    localparam logic [15:0] ADDR_SET_M     = 16'h0005;
    localparam logic [15:0] ADDR_NORM      = 16'h0006;
    localparam logic [15:0] ADDR_COEF_LO   = 16'h0007;
    localparam logic [15:0] ADDR_COEF_HI   = 16'h0008;

    // ------------------------------------------------------------------
    // Write checks
    // ------------------------------------------------------------------

    logic gains_ok;
    logic burst_len_ok;
    logic decim_ok;
    logic set_m_ok;
    logic write_refused;

    assign gains_ok     = (cfg_reg_data[12:8] > {1'b0, cfg_reg_data[3:0]});
    assign burst_len_ok = (cfg_reg_data[15:0] != 16'd0);
    assign decim_ok     = (cfg_reg_data[8:0] >= 9'd16) && (cfg_reg_data[8:0] <= 9'd256);
    assign set_m_ok     = (cfg_reg_data[14:0] != 15'd0);

    always_comb begin
        case (cfg_reg_addr)
            ADDR_CTRL      : write_refused = 1'b0;
            ADDR_THRESH    : write_refused = 1'b0;
            ADDR_GAINS     : write_refused = ~gains_ok;
            ADDR_BURST_LEN : write_refused = ~burst_len_ok;
            ADDR_DECIM     : write_refused = ~decim_ok;
            ADDR_SET_M     : write_refused = ~set_m_ok;
            ADDR_NORM      : write_refused = 1'b0;
            ADDR_COEF_LO   : write_refused = 1'b0;
            ADDR_COEF_HI   : write_refused = 1'b0;
            default        : write_refused = 1'b1;
        endcase
    end

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    logic write_accepted;
    logic settings_clk;
    logic register_clk;

    assign write_accepted  = cfg_reg_we & ~write_refused;
    assign gains_write     = write_accepted & (cfg_reg_addr == ADDR_GAINS);
    assign burst_len_write = write_accepted & (cfg_reg_addr == ADDR_BURST_LEN);

    // Control and settings
    // The gates of this block take the write strobe, since the write checks are too deep for their enable paths,
    // and the accepted write still steers the registers. Every gate also opens while rst_n is low. Most settings reset to nonzero values, and a reset
    // that is already low at the first edge has no falling edge, so registers behind a closed gate would keep
    // their power-up values.
    pna_clock_gate u_settings_gate (
        .clk     (clk),
        .enable  (cfg_reg_we | ~rst_n),
        .scan_en (scan_en),
        .gclk    (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            run        <= 1'b0;
            detect     <= 1'b0;
            thresh     <= 8'hC0;
            kp         <= 4'd4;
            kf         <= 5'd10;
            burst_len  <= 16'd1024;
            decim      <= 9'd16;
            set_m      <= 15'd1;
            norm_shift <= 6'd12;
            norm_gain  <= 16'h8000;
        end else if (write_accepted) begin
            case (cfg_reg_addr)
                ADDR_CTRL : begin
                    run    <= cfg_reg_data[0];
                    detect <= cfg_reg_data[1];
                end
                ADDR_THRESH : begin
                    thresh <= cfg_reg_data[7:0];
                end
                ADDR_GAINS : begin
                    kp <= cfg_reg_data[3:0];
                    kf <= cfg_reg_data[12:8];
                end
                ADDR_BURST_LEN : begin
                    burst_len <= cfg_reg_data[15:0];
                end
                ADDR_DECIM : begin
                    decim <= cfg_reg_data[8:0];
                end
                ADDR_SET_M : begin
                    set_m <= cfg_reg_data[14:0];
                end
                ADDR_NORM : begin
                    norm_shift <= cfg_reg_data[5:0];
                    norm_gain  <= cfg_reg_data[31:16];
                end
                default : begin
                end
            endcase
        end
    end

    // Coefficients
    // The refused-write counter shares this clock.
    pna_clock_gate u_register_gate (
        .clk     (clk),
        .enable  (cfg_reg_we | ~rst_n),
        .scan_en (scan_en),
        .gclk    (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef <= '0;
        end else if (write_accepted) begin
            case (cfg_reg_addr)
                ADDR_COEF_LO : begin
                    coef[31:0] <= cfg_reg_data;
                end
                ADDR_COEF_HI : begin
                    coef[47:32] <= cfg_reg_data[15:0];
                end
                default : begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Table write port
    // ------------------------------------------------------------------

    logic table_dropped;
    logic run_held;

    assign table_dropped = cfg_tab_we & run_held;

    // No reset here, so that an entry reaches the table port whole or not at all. tab_we clears at the first
    // edge of a reset, as cfg_tab_we is then 0. RUN is read through a copy without reset, because RUN clearing
    // at a reset would otherwise let a write that RUN drops reach the port. A table beat comes at least one cycle
    // after a write to RUN lands, so the copy is never late for it.
    always_ff @(posedge clk) begin
        run_held   <= run;
        tab_we     <= cfg_tab_we & ~run_held;
        tab_window <= cfg_tab_window;
        tab_index  <= cfg_tab_index;
        tab_data   <= cfg_tab_data;
    end

    // ------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------

    logic [15:0] refused_writes;
    logic [15:0] dropped_table_writes;
    logic [15:0] unknown_commands;
    logic [15:0] dropped_records;
    logic        table_drop_clk;
    logic        unknown_clk;
    logic        record_drop_clk;

    // Refused writes
    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            refused_writes <= '0;
        end else if (cfg_reg_we && write_refused && (refused_writes != 16'hFFFF)) begin
            refused_writes <= refused_writes + 16'd1;
        end
    end

    // Dropped table writes
    pna_clock_gate u_table_drop_gate (
        .clk     (clk),
        .enable  (table_dropped | ~rst_n),
        .scan_en (scan_en),
        .gclk    (table_drop_clk)
    );

    always_ff @(posedge table_drop_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_table_writes <= '0;
        end else if (table_dropped && (dropped_table_writes != 16'hFFFF)) begin
            dropped_table_writes <= dropped_table_writes + 16'd1;
        end
    end

    // Unknown commands
    pna_clock_gate u_unknown_gate (
        .clk     (clk),
        .enable  (cfg_unknown | ~rst_n),
        .scan_en (scan_en),
        .gclk    (unknown_clk)
    );

    always_ff @(posedge unknown_clk or negedge rst_n) begin
        if (!rst_n) begin
            unknown_commands <= '0;
        end else if (cfg_unknown && (unknown_commands != 16'hFFFF)) begin
            unknown_commands <= unknown_commands + 16'd1;
        end
    end

    // Dropped records
    pna_clock_gate u_record_drop_gate (
        .clk     (clk),
        .enable  (record_dropped | ~rst_n),
        .scan_en (scan_en),
        .gclk    (record_drop_clk)
    );

    always_ff @(posedge record_drop_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_records <= '0;
        end else if (record_dropped && (dropped_records != 16'hFFFF)) begin
            dropped_records <= dropped_records + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Status words
    // ------------------------------------------------------------------

    assign stat_word1 = {24'd0, thresh, 30'd0, detect, run};
    assign stat_word2 = {16'd0, burst_len, 19'd0, kf, 4'd0, kp};
    assign stat_word3 = {17'd0, set_m, 23'd0, decim};
    assign stat_word4 = {coef[31:0], norm_gain, 10'd0, norm_shift};
    assign stat_word5 = {32'd0, 16'd0, coef[47:32]};
    assign stat_word6 = {dropped_records, unknown_commands, dropped_table_writes, refused_writes};

endmodule
