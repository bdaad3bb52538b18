// ------------------------------------------------------------------
// pna_ingress_tb.sv  Unit testbench of the ingress and packet decoder
// ------------------------------------------------------------------

module pna_ingress_tb;

    localparam int CYCLES = 4096;

    logic        clk = 1'b0;
    logic        port_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic [31:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;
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

    // Two-stage release, as the reset synchronizer of the top
    logic sync_first;
    logic rst_n;

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            sync_first <= 1'b0;
            rst_n      <= 1'b0;
        end else begin
            sync_first <= 1'b1;
            rst_n      <= sync_first;
        end
    end

    pna_ingress dut (.*);

    always #5 clk = ~clk;

    // ------------------------------------------------------------------
    // Expected events by cycle (cycle e follows edge e)
    // ------------------------------------------------------------------

    int          edge_count = 0;
    logic        want_sample [CYCLES];
    logic [31:0] want_sample_data [CYCLES];
    logic        want_reg [CYCLES];
    logic [15:0] want_reg_addr [CYCLES];
    logic        want_tab [CYCLES];
    logic        want_tab_window [CYCLES];
    logic [7:0]  want_tab_index [CYCLES];
    logic [31:0] want_data [CYCLES];
    logic        want_status [CYCLES];
    logic        want_unknown [CYCLES];
    int          errors = 0;
    int          events = 0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    int decode_edges = 0;

    always @(posedge dut.decode_clk) begin
        decode_edges++;
    end

    initial begin
        for (int c = 0; c < CYCLES; c++) begin
            want_sample[c]  = 1'b0;
            want_reg[c]     = 1'b0;
            want_tab[c]     = 1'b0;
            want_status[c]  = 1'b0;
            want_unknown[c] = 1'b0;
        end
    end

    // Checks the cycle after each edge
    always @(posedge clk) begin
        #2;
        if (edge_count < CYCLES) begin
            int c;
            c = edge_count;
            if (smp_valid !== want_sample[c] || (smp_valid && {smp_q, smp_i} !== want_sample_data[c])) begin
                errors++;
                $display("cycle %0d: sample %b %h, expected %b %h", c, smp_valid, {smp_q, smp_i}, want_sample[c],
                         want_sample_data[c]);
            end
            if (cfg_reg_we !== want_reg[c] ||
                (cfg_reg_we && (cfg_reg_addr !== want_reg_addr[c] || cfg_reg_data !== want_data[c]))) begin
                errors++;
                $display("cycle %0d: register write %b %h %h, expected %b %h %h", c, cfg_reg_we, cfg_reg_addr,
                         cfg_reg_data, want_reg[c], want_reg_addr[c], want_data[c]);
            end
            if (cfg_tab_we !== want_tab[c] ||
                (cfg_tab_we && (cfg_tab_window !== want_tab_window[c] || cfg_tab_index !== want_tab_index[c] ||
                                cfg_tab_data !== want_data[c]))) begin
                errors++;
                $display("cycle %0d: table write %b %b %h %h, expected %b %b %h %h", c, cfg_tab_we, cfg_tab_window,
                         cfg_tab_index, cfg_tab_data, want_tab[c], want_tab_window[c], want_tab_index[c],
                         want_data[c]);
            end
            if (cfg_status_req !== want_status[c] || cfg_unknown !== want_unknown[c]) begin
                errors++;
                $display("cycle %0d: status %b unknown %b, expected %b %b", c, cfg_status_req, cfg_unknown,
                         want_status[c], want_unknown[c]);
            end
            events += int'(smp_valid) + int'(cfg_reg_we) + int'(cfg_tab_we) + int'(cfg_status_req) +
                      int'(cfg_unknown);
        end
    end

    // ------------------------------------------------------------------
    // Beats (each is sampled at the next edge, which is returned)
    // ------------------------------------------------------------------

    task automatic beat(input logic valid, input logic user, input logic last, input logic [31:0] data,
                        output int sampled);
        s_axis_tvalid = valid;
        s_axis_tuser  = user;
        s_axis_tlast  = last;
        s_axis_tdata  = data;
        sampled       = edge_count + 1;
        @(posedge clk);
        #1;
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = $urandom_range(1);
        s_axis_tlast  = $urandom_range(1);
        s_axis_tdata  = $urandom;
    endtask

    task automatic sample(input logic [31:0] data);
        int e;
        beat(1'b1, 1'b0, $urandom_range(1), data, e);
        want_sample[e]      = 1'b1;
        want_sample_data[e] = data;
    endtask

    task automatic ignored(input logic user, input logic last, input logic [31:0] data);
        int e;
        beat(1'b1, user, last, data, e);
    endtask

    task automatic header(input logic [7:0] command, input logic [15:0] start, input logic last);
        int e;
        beat(1'b1, 1'b1, last, {command, 8'($urandom), start}, e);
        want_status[e + 1]  = (command == 8'h04);
        want_unknown[e + 1] = (command < 8'h01) || (command > 8'h04);
    endtask

    task automatic reg_data(input logic [15:0] address, input logic [31:0] data, input logic last);
        int e;
        beat(1'b1, 1'b1, last, data, e);
        want_reg[e + 1]      = 1'b1;
        want_reg_addr[e + 1] = address;
        want_data[e + 1]     = data;
    endtask

    task automatic tab_data(input logic window, input logic [7:0] index, input logic [31:0] data, input logic last);
        int e;
        beat(1'b1, 1'b1, last, data, e);
        want_tab[e + 1]        = 1'b1;
        want_tab_window[e + 1] = window;
        want_tab_index[e + 1]  = index;
        want_data[e + 1]       = data;
    endtask

    task automatic bubble();
        int e;
        beat(1'b0, $urandom_range(1), $urandom_range(1), $urandom, e);
    endtask

    // Releases the port reset between edges, then offers sample beats at every edge
    task automatic reset_release(input bit samples_after);
        int e;
        bubble();
        bubble();
        port_rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #3;
        port_rst_n = 1'b1;
        #1;
        for (int k = 1; k <= 6; k++) begin
            if (samples_after) begin
                beat(1'b1, 1'b0, 1'b0, 32'hA500_0000 | k, e);
                if (k >= 4) begin
                    want_sample[e]      = 1'b1;
                    want_sample_data[e] = 32'hA500_0000 | k;
                end
            end else begin
                bubble();
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------

    initial begin
        logic [31:0] d;
        #1;
        // release: beats at the first three edges after the rise are ignored
        reset_release(1'b1);

        // register write of three words
        header(8'h01, 16'h0005, 1'b0);
        reg_data(16'h0005, 32'h1111_0001, 1'b0);
        bubble();
        reg_data(16'h0006, 32'h2222_0002, 1'b0);
        reg_data(16'h0007, 32'h3333_0003, 1'b1);
        sample(32'h1234_5678);

        // twiddle load wrapping from 255 to 0, start index taken from [7:0]
        header(8'h02, 16'h00FE, 1'b0);
        tab_data(1'b0, 8'hFE, 32'hCAFE_0001, 1'b0);
        tab_data(1'b0, 8'hFF, 32'hCAFE_0002, 1'b0);
        tab_data(1'b0, 8'h00, 32'hCAFE_0003, 1'b1);

        // window load with bubbles
        header(8'h03, 16'h000A, 1'b0);
        bubble();
        tab_data(1'b1, 8'h0A, 32'h0000_BEEF, 1'b0);
        bubble();
        bubble();
        tab_data(1'b1, 8'h0B, 32'h0000_F00D, 1'b1);

        // status request with data beats that are ignored
        header(8'h04, 16'h0000, 1'b0);
        ignored(1'b1, 1'b0, 32'h0000_0001);
        ignored(1'b1, 1'b1, 32'h0100_0002);

        // unknown commands, data ignored
        header(8'h07, 16'h0003, 1'b0);
        ignored(1'b1, 1'b0, 32'h0100_0000);
        ignored(1'b1, 1'b1, 32'h0400_0000);
        header(8'h00, 16'h0003, 1'b1);
        header(8'hFF, 16'h0003, 1'b1);

        // one-beat packets: the next beat is a header again
        header(8'h01, 16'h0002, 1'b1);
        header(8'h04, 16'h0001, 1'b1);
        header(8'h02, 16'h0001, 1'b1);

        // a sample ends the packet, the beats before it keep their effect
        header(8'h01, 16'h0000, 1'b0);
        reg_data(16'h0000, 32'h0000_0003, 1'b0);
        sample(32'h8000_7FFF);
        header(8'h04, 16'h0000, 1'b1);
        header(8'h03, 16'h0010, 1'b0);
        tab_data(1'b1, 8'h10, 32'h0000_0011, 1'b0);
        sample(32'h0001_0002);
        sample(32'h0003_0004);
        header(8'h01, 16'hFFFF, 1'b0);
        reg_data(16'hFFFF, 32'h5555_AAAA, 1'b0);
        reg_data(16'h0000, 32'hAAAA_5555, 1'b1);

        // a reset in a table load: the rest of the cut packet is skipped up to its last beat
        header(8'h02, 16'h0020, 1'b0);
        tab_data(1'b0, 8'h20, 32'h0000_0020, 1'b0);
        reset_release(1'b0);
        for (int k = 0; k < 5; k++) begin
            ignored(1'b1, 1'b0, {8'h01, 24'h0000_01});
        end
        bubble();
        ignored(1'b1, 1'b1, {8'h04, 24'h0});
        header(8'h01, 16'h0001, 1'b0);
        reg_data(16'h0001, 32'h0000_0080, 1'b1);

        // a reset, then a sample ends the skipping
        header(8'h03, 16'h0040, 1'b0);
        reset_release(1'b0);
        ignored(1'b1, 1'b0, {8'h04, 24'h0});
        sample(32'h7777_8888);
        header(8'h04, 16'h0000, 1'b1);

        // skipping right after reset on a header-like beat
        reset_release(1'b0);
        ignored(1'b1, 1'b1, {8'h04, 24'h0});
        header(8'h01, 16'h0008, 1'b0);
        reg_data(16'h0008, 32'h0000_FFFF, 1'b1);

        // random traffic of samples and bubbles
        for (int k = 0; k < 200; k++) begin
            d = $urandom;
            if ($urandom_range(3) == 0) begin
                bubble();
            end else begin
                sample(d);
            end
        end
        repeat (4) bubble();

        // scan shift clocks the decode registers, with no event on the outputs
        decode_edges = 0;
        repeat (8) bubble();
        if (decode_edges != 0) begin
            errors++;
            $display("decode clock: %0d edges with no configuration beat", decode_edges);
        end
        scan_en = 1'b1;
        repeat (8) bubble();
        scan_en = 1'b0;
        if (decode_edges != 8) begin
            errors++;
            $display("decode clock: %0d edges in 8 cycles with scan_en, expected 8", decode_edges);
        end
        repeat (4) bubble();

        $display("%0d events checked over %0d cycles", events, edge_count);
        if (events < 150) begin
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "UNIT FAIL: pna_ingress, %0d errors", errors);
        end
        $display("UNIT PASS: pna_ingress");
        $finish;
    end

endmodule
