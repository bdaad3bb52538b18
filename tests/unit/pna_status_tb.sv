// ------------------------------------------------------------------
// pna_status_tb.sv  Status record against writes that follow its request
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module pna_status_tb #(
    parameter int CLK_HALF = 3333
);

    localparam time HOST_HALF = 5000;
    localparam int  ROUNDS    = 24;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic clk            = 1'b0;
    logic host_clk       = 1'b0;
    logic rst_n_pin      = 1'b0;
    logic host_rst_n_pin = 1'b0;
    logic test_mode      = 1'b0;
    logic scan_en        = 1'b0;
    logic rst_n;
    logic host_rst_n;
    logic fifo_rst_n;
    logic host_fifo_rst_n;

    int clk_half = CLK_HALF;

    initial begin
        void'($value$plusargs("clk_half=%d", clk_half));
        if (clk_half <= 0) begin
            $fatal(1, "clk half period %0d ps", clk_half);
        end
        #(clk_half);
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        #(1234);
        forever #(HOST_HALF) host_clk = ~host_clk;
    end

    pna_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    pna_reset_sync u_host_reset_sync (
        .clk       (host_clk),
        .rst_n_in  (host_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (host_rst_n)
    );

    pna_reset_sync u_fifo_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_pin | host_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (fifo_rst_n)
    );

    pna_reset_sync u_host_fifo_reset_sync (
        .clk       (host_clk),
        .rst_n_in  (rst_n_pin | host_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (host_fifo_rst_n)
    );

    // ------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------

    logic [31:0] s_axis_tdata  = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser  = 1'b0;
    logic        s_axis_tlast  = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic        smp_valid;
    logic [15:0] smp_i;
    logic [15:0] smp_q;
    logic        run;
    logic        detect;
    logic [7:0]  thresh;
    logic [3:0]  kp;
    logic [4:0]  kf;
    logic [15:0] burst_len;
    logic [8:0]  decim;
    logic [14:0] set_m;
    logic [5:0]  norm_shift;
    logic [15:0] norm_gain;
    logic [47:0] coef;
    logic        tab_we;
    logic        tab_window;
    logic [7:0]  tab_index;
    logic [31:0] tab_data;
    logic        spec_ready;
    logic        drain_abort;
    logic        host_reset_seen;
    logic        flush_host;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        cfg_reg_we;
    logic [15:0] cfg_reg_addr;
    logic [31:0] cfg_reg_data;
    logic        cfg_tab_we;
    logic        cfg_tab_window;
    logic [7:0]  cfg_tab_index;
    logic [31:0] cfg_tab_data;
    logic        cfg_status_req;
    logic        cfg_unknown;
    logic [63:0] stat_word [1:6];
    logic        record_dropped;
    logic        rec_push = 1'b0;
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
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tuser;
    logic        m_axis_tready = 1'b1;

    pna_ingress u_ingress (
        .clk            (clk),
        .rst_n          (rst_n),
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

    pna_regs u_regs (
        .clk            (clk),
        .rst_n          (rst_n),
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
        .decim          (decim),
        .set_m          (set_m),
        .norm_shift     (norm_shift),
        .norm_gain      (norm_gain),
        .coef           (coef),
        .tab_we         (tab_we),
        .tab_window     (tab_window),
        .tab_index      (tab_index),
        .tab_data       (tab_data),
        .stat_word1     (stat_word[1]),
        .stat_word2     (stat_word[2]),
        .stat_word3     (stat_word[3]),
        .stat_word4     (stat_word[4]),
        .stat_word5     (stat_word[5]),
        .stat_word6     (stat_word[6])
    );

    // Records carry only their type, enough to hold a status record back behind them
    pna_readout u_readout (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .rec_push        (rec_push),
        .rec_word0       ({8'hB7, 56'd0}),
        .rec_word1       (64'd0),
        .rec_word2       (64'd0),
        .rec_word3       (64'd0),
        .rec_word4       (64'd0),
        .record_dropped  (record_dropped),
        .cfg_status_req  (cfg_status_req),
        .metal_revision  (8'h00),
        .stat_word1      (stat_word[1]),
        .stat_word2      (stat_word[2]),
        .stat_word3      (stat_word[3]),
        .stat_word4      (stat_word[4]),
        .stat_word5      (stat_word[5]),
        .stat_word6      (stat_word[6]),
        .spec_valid      (1'b0),
        .spec_word       (64'd0),
        .spec_last       (1'b0),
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
        .rst_n           (rst_n),
        .fifo_rst_n      (fifo_rst_n),
        .scan_en         (scan_en),
        .push            (fifo_push),
        .word            (fifo_word),
        .last            (fifo_last),
        .full            (fifo_full),
        .level           (fifo_level),
        .flush_clk       (fifo_flush),
        .host_clk        (host_clk),
        .host_rst_n      (host_rst_n),
        .host_fifo_rst_n (host_fifo_rst_n),
        .pop             (rd_pop),
        .rd_valid        (rd_valid),
        .rd_word         (rd_word),
        .rd_last         (rd_last),
        .flush_host      (flush_host)
    );

    pna_readout_host u_host (
        .host_clk      (host_clk),
        .host_rst_n    (host_rst_n),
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

    // ------------------------------------------------------------------
    // Failure count
    // ------------------------------------------------------------------

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 30) begin
            $display("ERROR %0t ps: %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Register states in stream order
    // ------------------------------------------------------------------

    // Each state is the six status words that the registers hold after one more beat of the stream
    typedef logic [63:0] words_t [1:6];

    logic [31:0] reg_value [9];
    logic [15:0] refused   = 16'd0;
    words_t      states [$];

    function automatic words_t words_now();
        words_t words;
        words[1] = {24'd0, reg_value[1][7:0], 30'd0, reg_value[0][1:0]};
        words[2] = {16'd0, reg_value[3][15:0], 19'd0, reg_value[2][12:8], 4'd0, reg_value[2][3:0]};
        words[3] = {17'd0, reg_value[5][14:0], 23'd0, reg_value[4][8:0]};
        words[4] = {reg_value[7], reg_value[6][31:16], 10'd0, reg_value[6][5:0]};
        words[5] = {48'd0, reg_value[8][15:0]};
        words[6] = {48'd0, refused};
        return words;
    endfunction

    task automatic reset_registers();
        reg_value[0] = 32'd0;
        reg_value[1] = 32'hC0;
        reg_value[2] = 32'h0A04;
        reg_value[3] = 32'd1024;
        reg_value[4] = 32'd16;
        reg_value[5] = 32'd1;
        reg_value[6] = 32'h8000_000C;
        reg_value[7] = 32'd0;
        reg_value[8] = 32'd0;
        refused      = 16'd0;
    endtask

    // Writes that the stimulus makes are all to NORM, GAINS with KF above KP, or above 0x08
    task automatic model_write(input int address, input logic [31:0] data);
        if (address > 8) begin
            refused = refused + 16'd1;
        end else begin
            reg_value[address] = data;
        end
        states.push_back(words_now());
    endtask

    // ------------------------------------------------------------------
    // Input stream
    // ------------------------------------------------------------------

    task automatic beat(input logic user, input logic last, input logic [31:0] data);
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tuser  = user;
        s_axis_tlast  = last;
        s_axis_tdata  = data;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            s_axis_tvalid = 1'b0;
            s_axis_tuser  = 1'b0;
            s_axis_tlast  = 1'b0;
        end
    endtask

    task automatic push_records(input int count);
        repeat (count) begin
            @(negedge clk);
            rec_push = 1'b1;
            @(negedge clk);
            rec_push = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------

    logic [63:0] received [$];
    bit          in_status = 1'b0;
    int          records_received = 0;
    int          status_received  = 0;
    bit          in_packet = 1'b0;

    always @(posedge host_clk) begin
        if (host_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tuser === 1'b0) begin
            if (!in_packet) begin
                in_status = m_axis_tdata[63:56] == 8'hC5;
                if (m_axis_tdata[63:56] == 8'hB7) begin
                    records_received++;
                end
            end
            in_packet = m_axis_tlast !== 1'b1;
            if (in_status) begin
                received.push_back(m_axis_tdata);
                if (!in_packet) begin
                    status_received++;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Rounds
    // ------------------------------------------------------------------

    // The record must hold the six words of one state, from the state at the request on
    int state_seen [7];

    task automatic judge(input int round, input int gap, input int first_state);
        int    match;
        string text;
        if (received.size() != 7) begin
            fail($sformatf("round %0d: %0d status words received, expected 7", round, received.size()));
            return;
        end
        if (received[0] !== 64'hC500_0000_0000_0500) begin
            fail($sformatf("round %0d: status word 0 %016x", round, received[0]));
        end
        match = -1;
        for (int j = first_state; j < states.size(); j++) begin
            bit same;
            same = 1'b1;
            for (int i = 1; i < 7; i++) begin
                if (received[i] !== states[j][i]) begin
                    same = 1'b0;
                end
            end
            if (same && match < 0) begin
                match = j - first_state;
            end
        end
        if (match < 0) begin
            text = "";
            for (int i = 1; i < 7; i++) begin
                text = {text, $sformatf(" %0d:%016x", i, received[i])};
            end
            fail($sformatf("round %0d, writes %0d cycles after the request: words%s match no register state from the request on",
                           round, gap, text));
            for (int j = first_state; j < states.size(); j++) begin
                text = "";
                for (int i = 1; i < 7; i++) begin
                    text = {text, $sformatf(" %0d:%016x", i, states[j][i])};
                end
                $display("  state %0d:%s", j - first_state, text);
            end
        end else begin
            state_seen[match]++;
            $display("round %0d, writes %0d cycles after the request: record holds state %0d", round, gap, match);
        end
    endtask

    initial begin
        int first_state;
        int gap;
        logic [31:0] norm;
        logic [31:0] gains;

        reset_registers();
        #(40000);
        rst_n_pin      = 1'b1;
        host_rst_n_pin = 1'b1;
        repeat (10) @(posedge clk);

        // One sample opens the stream after the reset
        beat(1'b0, 1'b0, 32'd0);
        idle(20);

        for (int round = 0; round < ROUNDS; round++) begin
            // Round 0 is the plain case, with the host ready and nothing queued. Later rounds hold the record back
            // behind four records that wait for the host until the request, and start the writes one cycle
            // later each round, so that the record is built at every point among them.
            gap   = round == 0 ? 0 : round - 1;
            norm  = {16'(16'h1357 + 16'(round * 16'h0F1D)), 10'd0, 6'(round + 1)};
            gains = {19'd0, 5'(round % 15 + 2), 4'd0, 4'(round % 15)};

            received.delete();
            states.delete();
            states.push_back(words_now());
            first_state = 0;

            if (round > 0) begin
                m_axis_tready = 1'b0;
                push_records(4);
            end

            // Request, then NORM, GAINS and three refused writes, back to back
            beat(1'b1, 1'b1, 32'h0400_0000);
            m_axis_tready = 1'b1;
            idle(gap);
            beat(1'b1, 1'b0, 32'h0100_0006);
            beat(1'b1, 1'b1, norm);
            model_write(6, norm);
            beat(1'b1, 1'b0, 32'h0100_0002);
            beat(1'b1, 1'b1, gains);
            model_write(2, gains);
            beat(1'b1, 1'b0, 32'h0100_0020);
            beat(1'b1, 1'b0, 32'hAAAA_0001);
            model_write(32, 32'hAAAA_0001);
            beat(1'b1, 1'b0, 32'hAAAA_0002);
            model_write(33, 32'hAAAA_0002);
            beat(1'b1, 1'b1, 32'hAAAA_0003);
            model_write(34, 32'hAAAA_0003);
            idle(150);
            judge(round, gap, first_state);
        end

        $display("rounds %0d, status records %0d, records %0d", ROUNDS, status_received, records_received);
        $display("records matching state 0 to 5 after the request: %0d %0d %0d %0d %0d %0d", state_seen[0],
                 state_seen[1], state_seen[2], state_seen[3], state_seen[4], state_seen[5]);
        if (status_received != ROUNDS || records_received != 4 * (ROUNDS - 1)) begin
            fail("a record or status record went missing");
        end
        for (int j = 0; j < 6; j++) begin
            if (state_seen[j] == 0) begin
                fail($sformatf("stimulus too weak: no record holds state %0d", j));
            end
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "pna_status_tb failed");
        end
    end

endmodule
