// ------------------------------------------------------------------
// pna_power_tb.sv  Unit test of power accumulation and drain
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module pna_power_tb;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic        rst_n;
    logic        run;
    logic        bin_valid;
    logic [7:0]  bin_index;
    logic [15:0] bin_re;
    logic [15:0] bin_im;
    logic        bin_first;
    logic        bin_last;
    logic [8:0]  bin_r;
    logic [14:0] bin_m;
    logic        bin_restart;
    logic        host_reset_seen;
    logic        drain_abort;
    logic        spec_ready;

    logic        spec_valid [2];
    logic [63:0] spec_word  [2];
    logic        spec_last  [2];
    logic [1:0]  power_write [2];
    logic        enable     [2];
    logic        gated_clk;

    pna_clock_gate u_gate (.clk(clk), .enable(enable[0]), .scan_en(1'b0), .gclk(gated_clk));

    // Instance 0 runs on the gated clock, instance 1 on the free clock
    for (genvar c = 0; c < 2; c++) begin : g_dut
        logic        men  [2];
        logic        wen  [2];
        logic        ren  [2];
        logic [7:0]  addr [2];
        logic [47:0] din  [2];
        logic [47:0] dout [2];
        logic        unit_clk;

        assign unit_clk = (c == 0) ? gated_clk : clk;

        for (genvar n = 0; n < 2; n++) begin : g_sram
            pna_sram_256x48 u_power (.clk(unit_clk), .men(men[n]), .wen(wen[n]), .ren(ren[n]), .addr(addr[n]),
                                     .din(din[n]), .dout(dout[n]), .scan_en(1'b0));
            assign power_write[c][n] = men[n] & wen[n];
        end

        pna_power u_dut (
            .clk (unit_clk), .rst_n (rst_n), .run (run),
            .bin_valid (bin_valid), .bin_index (bin_index), .bin_re (bin_re), .bin_im (bin_im),
            .bin_first_of_set (bin_first), .bin_last_of_set (bin_last), .bin_set_r (bin_r), .bin_set_m (bin_m),
            .bin_restart (bin_restart), .host_reset_seen (host_reset_seen), .drain_abort (drain_abort),
            .power0_men (men[0]), .power0_wen (wen[0]), .power0_ren (ren[0]), .power0_addr (addr[0]),
            .power0_din (din[0]), .power0_dout (dout[0]),
            .power1_men (men[1]), .power1_wen (wen[1]), .power1_ren (ren[1]), .power1_addr (addr[1]),
            .power1_din (din[1]), .power1_dout (dout[1]),
            .spec_valid (spec_valid[c]), .spec_word (spec_word[c]), .spec_last (spec_last[c]),
            .spec_ready (spec_ready), .clock_enable (enable[c])
        );
    end

    // ------------------------------------------------------------------
    // Expected packets
    // ------------------------------------------------------------------

    typedef struct {
        logic [63:0] header;
        logic [47:0] power [256];
    } packet_t;

    packet_t     expected_queue [$];
    logic [47:0] model_acc [256];
    int          errors;
    int          packets;
    int          word_count;
    int          run_low;
    bit          ready_random;
    bit          ready_hold;
    packet_t     current;

    always @(posedge clk) begin
        spec_ready <= ready_hold ? 1'b0 : ready_random ? (($urandom % 4) != 0) : 1'b1;
    end

    always @(negedge clk) begin
        if (rst_n && (spec_valid[0] !== spec_valid[1] || power_write[0] !== power_write[1]
                      || (spec_valid[0] && {spec_word[0], spec_last[0]} !== {spec_word[1], spec_last[1]}))) begin
            errors++;
            $display("ERROR %0t: gated and free-clock units differ", $time);
        end
    end

    // No accumulation write from the second cycle after RUN falls
    always @(negedge clk) begin
        run_low = run ? 0 : run_low + 1;
        if (rst_n && run_low >= 2 && power_write[0] != 2'b00) begin
            errors++;
            $display("ERROR %0t: power buffer written after RUN was cleared", $time);
        end
    end

    always @(posedge clk) begin
        if (rst_n && drain_abort) begin
            word_count = 0;
        end else if (rst_n && spec_valid[0] && spec_ready) begin
            if (word_count == 0) begin
                if (expected_queue.size() == 0) begin
                    errors++;
                    $display("ERROR unexpected packet %016x", spec_word[0]);
                end else begin
                    current = expected_queue.pop_front();
                end
                if (spec_word[0] !== current.header) begin
                    errors++;
                    $display("ERROR packet %0d header %016x, expected %016x", packets, spec_word[0], current.header);
                end
            end else if (spec_word[0] !== {8'h00, 8'(word_count - 1), current.power[word_count-1]}
                         || spec_last[0] !== (word_count == 256)) begin
                errors++;
                if (errors < 20) begin
                    $display("ERROR packet %0d word %0d: %016x", packets, word_count, spec_word[0]);
                end
            end
            word_count++;
            if (spec_last[0]) begin
                word_count = 0;
                packets++;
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

    task automatic expect_packet(input int sequence_number, input bit lost, input bit host_reset, input bit restart,
                                 input int r, input int m);
        packet_t p;
        p.header = {8'h5A, 5'd0, restart, host_reset, lost, 16'(sequence_number), 15'(m), 9'(r), 8'h00};
        for (int k = 0; k < 256; k++) begin
            p.power[k] = model_acc[k];
        end
        expected_queue.push_back(p);
    endtask

    // One spectrum, one bin every two cycles
    task automatic send_spectrum(input bit first, input bit last, input bit restart, input int r, input int m,
                                 input int stop_at, input int sequence_number = -1, input bit lost = 1'b0,
                                 input bit host_reset = 1'b0);
        for (int k = 0; k < 256; k++) begin
            logic signed [15:0] re;
            logic signed [15:0] im;
            logic [47:0]        power;
            if (k == stop_at) begin
                run = 1'b0;
            end
            re = (k % 37 == 0) ? -16'sd32768 : 16'($urandom);
            im = (k % 41 == 0) ? -16'sd32768 : 16'($urandom);
            power        = 48'(longint'(re) * longint'(re) + longint'(im) * longint'(im));
            model_acc[k] = first ? power : model_acc[k] + power;
            bin_valid    = 1'b1;
            bin_index    = 8'(k);
            bin_re       = re;
            bin_im       = im;
            bin_first    = first;
            bin_last     = last;
            bin_r        = 9'(r);
            bin_m        = 15'(m);
            bin_restart  = restart;
            idle(1);
            bin_valid = 1'b0;
            idle(1);
        end
        if (sequence_number >= 0) begin
            expect_packet(sequence_number, lost, host_reset, restart, r, m);
        end
        idle(20);
    endtask

    task automatic wait_drained;
        int waited;
        waited = 0;
        while ((expected_queue.size() != 0 || word_count != 0) && waited < 20000) begin
            idle(1);
            waited++;
        end
        if (waited == 20000) begin
            errors++;
            $display("ERROR drain not finished: %0d packets queued, word %0d", expected_queue.size(), word_count);
            expected_queue.delete();
        end
        idle(5);
    endtask

    initial begin
        errors          = 0;
        packets         = 0;
        word_count      = 0;
        run_low         = 0;
        ready_random    = 1'b1;
        ready_hold      = 1'b0;
        rst_n           = 1'b0;
        run             = 1'b0;
        bin_valid       = 1'b0;
        bin_index       = '0;
        bin_re          = '0;
        bin_im          = '0;
        bin_first       = 1'b0;
        bin_last        = 1'b0;
        bin_r           = '0;
        bin_m           = '0;
        bin_restart     = 1'b0;
        host_reset_seen = 1'b0;
        drain_abort     = 1'b0;
        idle(4);
        rst_n = 1'b1;
        idle(4);
        run = 1'b1;
        idle(4);

        // Set 0: two spectra, the first written and the second added
        send_spectrum(1'b1, 1'b0, 1'b1, 16, 2, -1);
        send_spectrum(1'b0, 1'b1, 1'b1, 16, 2, -1, 0, 1'b0, 1'b0);
        wait_drained();

        // Set 1 drains slowly, set 2 completes meanwhile and is dropped
        ready_hold = 1'b1;
        send_spectrum(1'b1, 1'b1, 1'b0, 100, 1, -1, 1, 1'b0, 1'b0);
        idle(50);
        send_spectrum(1'b1, 1'b1, 1'b0, 100, 1, -1);
        ready_hold = 1'b0;
        wait_drained();

        // Set 3 reports the lost set and a host reset
        host_reset_seen = 1'b1;
        idle(1);
        host_reset_seen = 1'b0;
        send_spectrum(1'b1, 1'b1, 1'b0, 256, 1, -1, 3, 1'b1, 1'b1);
        wait_drained();

        // Set 4 is cut by a drain abort, set 5 follows
        ready_random = 1'b0;
        send_spectrum(1'b1, 1'b1, 1'b0, 256, 1, -1, 4, 1'b0, 1'b0);
        for (int waited = 0; waited < 20000 && word_count < 60; waited++) begin
            idle(1);
        end
        drain_abort     = 1'b1;
        host_reset_seen = 1'b1;
        idle(1);
        host_reset_seen = 1'b0;
        idle(4);
        drain_abort = 1'b0;
        ready_random = 1'b1;
        idle(20);
        send_spectrum(1'b1, 1'b1, 1'b0, 256, 1, -1, 5, 1'b0, 1'b1);
        wait_drained();

        // RUN cleared in the middle of a spectrum: the set is abandoned uncounted
        send_spectrum(1'b1, 1'b0, 1'b0, 16, 2, 100);
        idle(10);
        run = 1'b1;
        idle(4);
        send_spectrum(1'b1, 1'b1, 1'b1, 16, 1, -1, 6, 1'b0, 1'b0);
        wait_drained();

        $display("%0d spectrum packets checked", packets);
        if (packets != 5) begin
            errors++;
            $display("ERROR %0d whole packets, expected 5", packets);
        end
        if (errors == 0) begin
            $display("UNIT PASS pna_power_tb");
        end else begin
            $display("UNIT FAIL pna_power_tb (%0d errors)", errors);
        end
        $finish;
    end

endmodule
