// ------------------------------------------------------------------
// pna_ingress.sv  Input register and configuration packet decoder
// ------------------------------------------------------------------

module pna_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    output logic        smp_valid,
    output logic [15:0] smp_i,
    output logic [15:0] smp_q,
    output logic        cfg_reg_we,
    output logic [15:0] cfg_reg_addr,
    output logic [31:0] cfg_reg_data,
    output logic        cfg_tab_we,
    output logic        cfg_tab_window,
    output logic [7:0]  cfg_tab_index,
    output logic [31:0] cfg_tab_data,
    output logic        cfg_status_req,
    output logic        cfg_unknown
);

    // ------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------

    localparam logic [7:0] CMD_REGISTER = 8'h01;
    localparam logic [7:0] CMD_TWIDDLE  = 8'h02;
    localparam logic [7:0] CMD_WINDOW   = 8'h03;
    localparam logic [7:0] CMD_STATUS   = 8'h04;

    // ------------------------------------------------------------------
    // Input register (stage 1)
    // ------------------------------------------------------------------

    // The reset synchronizer releases rst_n after the second edge, so this flop holds the register off for the
    // third edge as well and beats are accepted from the fourth edge on.
    logic        armed;
    logic        sample_beat;
    logic        config_beat;
    logic        beat_last;
    logic [31:0] beat_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed       <= 1'b0;
            sample_beat <= 1'b0;
            config_beat <= 1'b0;
            beat_last   <= 1'b0;
            beat_data   <= '0;
        end else begin
            armed       <= 1'b1;
            sample_beat <= armed & s_axis_tvalid & ~s_axis_tuser;
            config_beat <= armed & s_axis_tvalid & s_axis_tuser;
            beat_last   <= s_axis_tlast;
            beat_data   <= s_axis_tdata;
        end
    end

    assign smp_valid = sample_beat;
    assign smp_i     = beat_data[15:0];
    assign smp_q     = beat_data[31:16];

    // ------------------------------------------------------------------
    // Packet decoder
    // ------------------------------------------------------------------

    logic [7:0]  beat_command;
    logic        command_known;

    assign beat_command  = beat_data[31:24];
    assign command_known = (beat_command == CMD_REGISTER) || (beat_command == CMD_TWIDDLE) ||
                           (beat_command == CMD_WINDOW) || (beat_command == CMD_STATUS);

    // A packet cut by a reset is skipped up to its last beat or the next sample
    logic        discarding;
    logic        in_packet;
    logic [7:0]  command;
    logic [15:0] address;
    logic [7:0]  index;
    logic [31:0] write_data;
    logic        decode_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarding     <= 1'b1;
            in_packet      <= 1'b0;
            cfg_reg_we     <= 1'b0;
            cfg_tab_we     <= 1'b0;
            cfg_status_req <= 1'b0;
            cfg_unknown    <= 1'b0;
        end else begin
            cfg_reg_we     <= 1'b0;
            cfg_tab_we     <= 1'b0;
            cfg_status_req <= 1'b0;
            cfg_unknown    <= 1'b0;

            if (sample_beat) begin
                discarding <= 1'b0;
                in_packet  <= 1'b0;
            end else if (config_beat) begin
                if (discarding) begin
                    discarding <= ~beat_last;
                end else if (!in_packet) begin
                    // header
                    in_packet      <= ~beat_last;
                    cfg_status_req <= (beat_command == CMD_STATUS);
                    cfg_unknown    <= ~command_known;
                end else begin
                    // data beat
                    in_packet <= ~beat_last;
                    if (command == CMD_REGISTER) begin
                        cfg_reg_we <= 1'b1;
                    end
                    if ((command == CMD_TWIDDLE) || (command == CMD_WINDOW)) begin
                        cfg_tab_we <= 1'b1;
                    end
                end
            end
        end
    end

    // Header and write words
    // The gate takes the configuration beat, a register output. The sample and discard conditions stay with the
    // registers, so the decode below loads on the same beats as the state above. The gate also opens while
    // rst_n is low, since a reset that is already low at the first edge has no falling edge, and the registers
    // behind a closed gate would keep their power-up values.
    pna_clock_gate u_decode_gate (
        .clk     (clk),
        .enable  (config_beat | ~rst_n),
        .scan_en (scan_en),
        .gclk    (decode_clk)
    );

    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            command      <= '0;
            address      <= '0;
            index        <= '0;
            cfg_reg_addr <= '0;
        end else if (!sample_beat && config_beat && !discarding) begin
            if (!in_packet) begin
                // header
                command <= beat_command;
                address <= beat_data[15:0];
                index   <= beat_data[7:0];
            end else if (command == CMD_REGISTER) begin
                // register data beat
                cfg_reg_addr <= address;
                address      <= address + 16'd1;
            end else if ((command == CMD_TWIDDLE) || (command == CMD_WINDOW)) begin
                // table data beat
                index <= index + 8'd1;
            end
        end
    end

    // Table entry and write word
    // No reset here: these feed the table port, and a reset that cleared them between the write strobe and the
    // macro's edge would write another entry.
    always_ff @(posedge decode_clk) begin
        if (!sample_beat && config_beat && !discarding && in_packet) begin
            if (command == CMD_REGISTER) begin
                write_data <= beat_data;
            end
            if ((command == CMD_TWIDDLE) || (command == CMD_WINDOW)) begin
                cfg_tab_window <= (command == CMD_WINDOW);
                cfg_tab_index  <= index;
                write_data     <= beat_data;
            end
        end
    end

    assign cfg_reg_data = write_data;
    assign cfg_tab_data = write_data;

endmodule
