// ------------------------------------------------------------------
// pna_fft_tb.sv  Unit test of the FFT and power chain
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module pna_fft_tb;

    localparam int FRAMES  = 6;
    localparam int SPACING = 16;
    localparam int LIMIT   = 6144;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic        rst_n;
    logic        run;
    logic        dec_valid;
    logic [15:0] dec_data;
    logic [8:0]  dec_index;
    logic        dec_frame_first;
    logic        dec_frame_last;
    logic        dec_restart;
    logic        tab_we;
    logic        tab_window;
    logic [7:0]  tab_index;
    logic [31:0] tab_data;
    logic        host_reset_seen;
    logic        drain_abort;
    logic        spec_ready;

    logic        bin_valid     [2];
    logic [7:0]  bin_index     [2];
    logic [15:0] bin_re        [2];
    logic [15:0] bin_im        [2];
    logic        spec_valid    [2];
    logic [63:0] spec_word     [2];
    logic        spec_last     [2];
    logic [3:0]  bank_write    [2];
    logic [3:0]  bank_access   [2];
    logic [7:0]  bank_address  [2][4];
    logic        table_access  [2];
    logic [1:0]  power_write   [2];
    logic [7:0]  power_address [2][2];

    // Chain 0 runs on gated clocks, chain 1 on the free clock
    for (genvar c = 0; c < 2; c++) begin : g_chain
        pna_spectrum_chain #(.GATED(c == 0)) u_chain (
            .clk (clk), .rst_n (rst_n), .run (run),
            .dec_valid (dec_valid), .dec_data (dec_data), .dec_index (dec_index),
            .dec_frame_first (dec_frame_first), .dec_frame_last (dec_frame_last),
            .dec_set_r (9'd16), .dec_set_m (15'd2), .dec_restart (dec_restart),
            .tab_we (tab_we), .tab_window (tab_window), .tab_index (tab_index), .tab_data (tab_data),
            .host_reset_seen (host_reset_seen), .drain_abort (drain_abort), .spec_ready (spec_ready),
            .bin_valid (bin_valid[c]), .bin_index (bin_index[c]), .bin_re (bin_re[c]), .bin_im (bin_im[c]),
            .spec_valid (spec_valid[c]), .spec_word (spec_word[c]), .spec_last (spec_last[c]),
            .bank_write (bank_write[c]), .bank_access (bank_access[c]), .bank_address (bank_address[c]),
            .table_access (table_access[c]), .power_write (power_write[c]), .power_address (power_address[c])
        );
    end

    logic [31:0] twiddle_table [256];
    logic [15:0] window_table  [256];
    logic [15:0] frame_data    [FRAMES*512];
    logic [31:0] expected_bins [FRAMES*256];

    int errors;
    int cycle_count;
    int bins_seen;
    int bin_frame;
    int last_write_cycle;
    int latency_max;
    int transform_max;
    int collect_frame;
    bit waiting_last;
    bit waiting_acc;
    bit check_quiet;

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
    end

    function automatic longint unsigned bin_power(input logic [31:0] word);
        longint signed re;
        longint signed im;
        re = longint'($signed(word[15:0]));
        im = longint'($signed(word[31:16]));
        return longint'(re * re + im * im);
    endfunction

    // ------------------------------------------------------------------
    // Gated against free-running chain
    // ------------------------------------------------------------------

    always @(negedge clk) begin
        if (rst_n) begin
            if (bin_valid[0] !== bin_valid[1]
                || (bin_valid[0] && {bin_index[0], bin_re[0], bin_im[0]} !== {bin_index[1], bin_re[1], bin_im[1]})) begin
                errors++;
                $display("ERROR cycle %0d: bin stream differs between gated and free clocks", cycle_count);
            end
            if (spec_valid[0] !== spec_valid[1]
                || (spec_valid[0] && {spec_word[0], spec_last[0]} !== {spec_word[1], spec_last[1]})) begin
                errors++;
                $display("ERROR cycle %0d: spectrum stream differs between gated and free clocks", cycle_count);
            end
            if (bank_access[0] !== bank_access[1] || bank_write[0] !== bank_write[1]
                || power_write[0] !== power_write[1]) begin
                errors++;
                $display("ERROR cycle %0d: SRAM access differs between gated and free clocks", cycle_count);
            end
        end
    end

    // ------------------------------------------------------------------
    // Bins against the reference transform
    // ------------------------------------------------------------------

    always @(negedge clk) begin
        if (rst_n && bin_valid[0]) begin
            logic [31:0] expected;
            expected = expected_bins[bin_frame*256 + int'(bin_index[0])];
            if (int'(bin_index[0]) != bins_seen % 256) begin
                errors++;
                $display("ERROR bin index %0d, expected %0d", bin_index[0], bins_seen % 256);
            end
            if ({bin_im[0], bin_re[0]} !== expected) begin
                errors++;
                if (errors < 20) begin
                    $display("ERROR frame %0d bin %0d: got %08x expected %08x", bin_frame, bin_index[0],
                             {bin_im[0], bin_re[0]}, expected);
                end
            end
            bins_seen++;
            if (bin_index[0] == 8'd255) begin
                transform_max = (cycle_count - last_write_cycle > transform_max) ? cycle_count - last_write_cycle
                                                                                : transform_max;
                bin_frame++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Frame end to last bin accumulated
    // ------------------------------------------------------------------

    // Sampled at the falling edge, so the access happens at the next rising edge
    always @(negedge clk) begin
        if (rst_n) begin
            int bank;
            bank = (collect_frame % 2 == 0) ? 1 : 3;
            if (waiting_last && bank_write[0][bank] && bank_address[0][bank] == 8'd255) begin
                last_write_cycle = cycle_count + 1;
                waiting_last     = 1'b0;
                waiting_acc      = 1'b1;
            end
            if (waiting_acc && (power_write[0] != 2'b00)
                && power_address[0][power_write[0][1]] == 8'd255) begin
                if (cycle_count + 1 - last_write_cycle > latency_max) begin
                    latency_max = cycle_count + 1 - last_write_cycle;
                end
                waiting_acc = 1'b0;
            end
            if (check_quiet && (bank_access[0] != 4'd0 || table_access[0] || power_write[0] != 2'd0)) begin
                errors++;
                $display("ERROR cycle %0d: SRAM access after RUN was cleared", cycle_count);
            end
        end
    end

    // ------------------------------------------------------------------
    // Spectrum packets
    // ------------------------------------------------------------------

    int          packets;
    int          word_count;
    logic [63:0] header;

    always @(posedge clk) begin
        spec_ready <= ($urandom % 3) != 0;
    end

    always @(posedge clk) begin
        if (rst_n && spec_valid[0] && spec_ready) begin
            if (word_count == 0) begin
                logic [7:0] flags;
                header = spec_word[0];
                flags  = {5'd0, packets == 0, packets == 1, 1'b0};
                if (header[63:56] != 8'h5A || header[55:48] != flags || header[47:32] != 16'(packets)
                    || header[31:17] != 15'd2 || header[16:8] != 9'd16 || header[7:0] != 8'd0) begin
                    errors++;
                    $display("ERROR header %0d: %016x", packets, header);
                end
            end else begin
                longint unsigned expected;
                int k;
                k        = word_count - 1;
                expected = bin_power(expected_bins[(2*packets)*256 + k])
                         + bin_power(expected_bins[(2*packets+1)*256 + k]);
                if (spec_word[0] !== {8'h00, 8'(k), expected[47:0]} || spec_last[0] !== (k == 255)) begin
                    errors++;
                    if (errors < 20) begin
                        $display("ERROR spectrum %0d word %0d: %016x expected power %0d", packets, word_count,
                                 spec_word[0], expected);
                    end
                end
            end
            word_count++;
            if (spec_last[0]) begin
                packets++;
                word_count = 0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic send_frame(input int f, input bit first, input bit last, input bit restart);
        waiting_last  = 1'b1;
        for (int j = 0; j < 512; j++) begin
            dec_valid       = 1'b1;
            dec_data        = frame_data[f*512 + j];
            dec_index       = 9'(j);
            dec_frame_first = first;
            dec_frame_last  = last;
            dec_restart     = restart;
            idle(1);
            dec_valid = 1'b0;
            idle(SPACING - 1);
        end
        collect_frame++;
    endtask

    initial begin
        $readmemh("tests/cases/unit_fft/twiddle.hex", twiddle_table);
        $readmemh("tests/cases/unit_fft/window.hex", window_table);
        $readmemh("tests/cases/unit_fft/frames.hex", frame_data);
        $readmemh("tests/cases/unit_fft/bins.hex", expected_bins);

        errors          = 0;
        cycle_count     = 0;
        bins_seen       = 0;
        bin_frame       = 0;
        latency_max     = 0;
        transform_max   = 0;
        packets         = 0;
        word_count      = 0;
        waiting_last    = 1'b0;
        waiting_acc     = 1'b0;
        check_quiet     = 1'b0;
        rst_n           = 1'b0;
        run             = 1'b0;
        dec_valid       = 1'b0;
        dec_data        = '0;
        dec_index       = '0;
        dec_frame_first = 1'b0;
        dec_frame_last  = 1'b0;
        dec_restart     = 1'b0;
        tab_we          = 1'b0;
        tab_window      = 1'b0;
        tab_index       = '0;
        tab_data        = '0;
        host_reset_seen = 1'b0;
        drain_abort     = 1'b0;
        idle(5);
        rst_n = 1'b1;
        idle(3);

        // Tables through the write port
        for (int k = 0; k < 256; k++) begin
            tab_we     = 1'b1;
            tab_window = 1'b0;
            tab_index  = 8'(k);
            tab_data   = twiddle_table[k];
            idle(1);
            tab_we     = 1'b1;
            tab_window = 1'b1;
            tab_data   = {16'd0, window_table[k]};
            idle(1);
        end
        tab_we = 1'b0;
        idle(10);

        // Three sets of two frames
        run           = 1'b1;
        collect_frame = 0;
        idle(20);
        for (int f = 0; f < FRAMES; f++) begin
            if (f == 3) begin
                host_reset_seen = 1'b1;
                idle(1);
                host_reset_seen = 1'b0;
            end
            send_frame(f, f % 2 == 0, f % 2 == 1, f < 2);
        end
        idle(7000);

        // RUN cleared in the middle of a transform
        send_frame(0, 1'b1, 1'b0, 1'b1);
        idle(1500);
        run = 1'b0;
        idle(1);
        check_quiet = 1'b1;
        idle(200);
        check_quiet = 1'b0;

        // A new set after RUN, from buffer A
        run           = 1'b1;
        bin_frame     = 1;
        collect_frame = 0;
        idle(20);
        send_frame(1, 1'b1, 1'b0, 1'b1);
        idle(7000);

        $display("FIGURE spectrum_cycles %0d", latency_max);
        $display("FIGURE transform_to_last_bin_cycles %0d", transform_max);
        if (bins_seen != (FRAMES + 1) * 256) begin
            errors++;
            $display("ERROR %0d bins seen, expected %0d", bins_seen, (FRAMES + 1) * 256);
        end
        if (packets != FRAMES / 2) begin
            errors++;
            $display("ERROR %0d spectrum packets, expected %0d", packets, FRAMES / 2);
        end
        if (latency_max == 0 || latency_max > LIMIT) begin
            errors++;
            $display("ERROR spectrum latency %0d outside 1..%0d", latency_max, LIMIT);
        end
        if (errors == 0) begin
            $display("UNIT PASS pna_fft_tb");
        end else begin
            $display("UNIT FAIL pna_fft_tb (%0d errors)", errors);
        end
        $finish;
    end

endmodule
