// ------------------------------------------------------------------
// pna_regs_tb.sv  Unit testbench of the register block
// ------------------------------------------------------------------

module pna_regs_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        cfg_reg_we = 1'b0;
    logic [15:0] cfg_reg_addr = '0;
    logic [31:0] cfg_reg_data = '0;
    logic        cfg_tab_we = 1'b0;
    logic        cfg_tab_window = 1'b0;
    logic [7:0]  cfg_tab_index = '0;
    logic [31:0] cfg_tab_data = '0;
    logic        cfg_unknown = 1'b0;
    logic        record_dropped = 1'b0;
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
    logic        gains_write;
    logic        burst_len_write;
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

    pna_regs dut (.*);

    always #5 clk = ~clk;

    // ------------------------------------------------------------------
    // Reference copy of the register map
    // ------------------------------------------------------------------

    logic [31:0] image [9];
    int          refused = 0;
    int          dropped_tables = 0;
    int          unknown = 0;
    int          dropped_records = 0;
    int          errors = 0;

    function automatic int saturate(input int count);
        return (count > 65535) ? 65535 : count;
    endfunction

    task automatic check(input string label);
        logic [63:0] want [7];
        want[1] = {image[1], image[0]};
        want[2] = {image[3], image[2]};
        want[3] = {image[5], image[4]};
        want[4] = {image[7], image[6]};
        want[5] = {32'd0, image[8]};
        want[6] = {16'(saturate(dropped_records)), 16'(saturate(unknown)), 16'(saturate(dropped_tables)),
                   16'(saturate(refused))};
        if (stat_word1 !== want[1] || stat_word2 !== want[2] || stat_word3 !== want[3] ||
            stat_word4 !== want[4] || stat_word5 !== want[5] || stat_word6 !== want[6]) begin
            errors++;
            $display("%s: status %h %h %h %h %h %h", label, stat_word1, stat_word2, stat_word3, stat_word4,
                     stat_word5, stat_word6);
            $display("%s: expected %h %h %h %h %h %h", label, want[1], want[2], want[3], want[4], want[5], want[6]);
        end
        if ({detect, run} !== image[0][1:0] || thresh !== image[1][7:0] || kp !== image[2][3:0] ||
            kf !== image[2][12:8] || burst_len !== image[3][15:0] || decim !== image[4][8:0] ||
            set_m !== image[5][14:0] || norm_shift !== image[6][5:0] || norm_gain !== image[6][31:16] ||
            coef !== {image[8][15:0], image[7]}) begin
            errors++;
            $display("%s: register outputs differ from the map", label);
        end
    endtask

    // Gated clocks: no edge while every enable is low, every edge while scan_en is high
    int gated_edges [5] = '{0, 0, 0, 0, 0};

    always @(posedge dut.register_clk) gated_edges[0]++;
    always @(posedge dut.table_drop_clk) gated_edges[1]++;
    always @(posedge dut.unknown_clk) gated_edges[2]++;
    always @(posedge dut.record_drop_clk) gated_edges[3]++;
    always @(posedge dut.settings_clk) gated_edges[4]++;

    task automatic gated_run(input logic scan, input int want);
        int start_edges [5];
        scan_en = scan;
        start_edges = gated_edges;
        repeat (8) @(posedge clk);
        #1;
        scan_en = 1'b0;
        for (int g = 0; g < 5; g++) begin
            if (gated_edges[g] - start_edges[g] != want) begin
                errors++;
                $display("gated clock %0d: %0d edges in 8 cycles with scan_en %b, expected %0d", g,
                         gated_edges[g] - start_edges[g], scan, want);
            end
        end
        check($sformatf("gated clocks with scan_en %b", scan));
    endtask

    // Model of one write: masks, refusals
    task automatic model_write(input logic [15:0] address, input logic [31:0] data);
        logic ok;
        ok = 1'b1;
        case (address)
            16'd2   : ok = (data[12:8] > {1'b0, data[3:0]});
            16'd3   : ok = (data[15:0] != 0);
            16'd4   : ok = (data[8:0] >= 16) && (data[8:0] <= 256);
            16'd5   : ok = (data[14:0] != 0);
            default : ok = (address <= 16'd8);
        endcase
        if (!ok) begin
            refused++;
        end else begin
            case (address)
                16'd0 : image[0] = {30'd0, data[1:0]};
                16'd1 : image[1] = {24'd0, data[7:0]};
                16'd2 : image[2] = {19'd0, data[12:8], 4'd0, data[3:0]};
                16'd3 : image[3] = {16'd0, data[15:0]};
                16'd4 : image[4] = {23'd0, data[8:0]};
                16'd5 : image[5] = {17'd0, data[14:0]};
                16'd6 : image[6] = {data[31:16], 10'd0, data[5:0]};
                16'd7 : image[7] = data;
                16'd8 : image[8] = {16'd0, data[15:0]};
                default : ;
            endcase
        end
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] data);
        logic gains_taken;
        logic length_taken;
        cfg_reg_we   = 1'b1;
        cfg_reg_addr = address;
        cfg_reg_data = data;
        model_write(address, data);

        // The correlator holds the replaced setting on these strobes, so they mark accepted writes alone
        gains_taken  = address == 16'd2 && data[12:8] > {1'b0, data[3:0]};
        length_taken = address == 16'd3 && data[15:0] != 16'd0;
        #1;
        if (gains_write !== gains_taken || burst_len_write !== length_taken) begin
            errors++;
            $display("write %h %h: strobes %b %b, expected %b %b", address, data, gains_write, burst_len_write,
                     gains_taken, length_taken);
        end
        @(posedge clk);
        #1;
        cfg_reg_we   = 1'b0;
        cfg_reg_addr = $urandom;
        cfg_reg_data = $urandom;
        check($sformatf("write %h %h", address, data));
    endtask

    // A table write: passed on registered while RUN is 0, else dropped and counted. The ingress needs a header
    // beat before a table beat, so the beat comes at least one cycle after the last register write lands.
    task automatic table_write(input logic window, input logic [7:0] index, input logic [31:0] data);
        logic pass;
        @(posedge clk);
        #1;
        pass           = ~run;
        cfg_tab_we     = 1'b1;
        cfg_tab_window = window;
        cfg_tab_index  = index;
        cfg_tab_data   = data;
        if (!pass) begin
            dropped_tables++;
        end
        @(posedge clk);
        #1;
        cfg_tab_we = 1'b0;
        if (tab_we !== pass || (pass && (tab_window !== window || tab_index !== index || tab_data !== data))) begin
            errors++;
            $display("table write %b %h %h: port %b %b %h %h", window, index, data, tab_we, tab_window, tab_index,
                     tab_data);
        end
        @(posedge clk);
        #1;
        if (tab_we !== 1'b0) begin
            errors++;
            $display("table write longer than one cycle");
        end
        check("table write");
    endtask

    initial begin
        image[0] = 32'h0;
        image[1] = 32'hC0;
        image[2] = {19'd0, 5'd10, 4'd0, 4'd4};
        image[3] = 32'd1024;
        image[4] = 32'd16;
        image[5] = 32'd1;
        image[6] = {16'h8000, 10'd0, 6'd12};
        image[7] = 32'h0;
        image[8] = 32'h0;
        repeat (2) @(posedge clk);
        #1;
        check("reset values");
        rst_n = 1'b1;
        @(posedge clk);
        #1;

        // directed refusals and limits
        write(16'd2, {19'h7FFFF, 5'd4, 4'hF, 4'd4});
        write(16'd2, {19'd0, 5'd5, 4'd0, 4'd4});
        write(16'd2, {19'd0, 5'd15, 4'd0, 4'd15});
        write(16'd2, {19'd0, 5'd16, 4'd0, 4'd15});
        write(16'd2, {19'd0, 5'd0, 4'd0, 4'd0});
        write(16'd3, 32'hFFFF_0000);
        write(16'd3, 32'h0000_0001);
        write(16'd4, 32'd15);
        write(16'd4, 32'd16);
        write(16'd4, 32'd256);
        write(16'd4, 32'd257);
        write(16'd4, 32'hFFFF_FE10);
        write(16'd5, 32'h0000_8000);
        write(16'd5, 32'h0000_7FFF);
        write(16'd9, 32'h1);
        write(16'h0100, 32'h1);
        write(16'hFFFF, 32'h1);
        write(16'd0, 32'hFFFF_FFFE);
        write(16'd6, 32'hFFFF_FFFF);
        write(16'd7, 32'h8765_4321);
        write(16'd8, 32'hFFFF_ABCD);

        // table writes gated by RUN, including a load right after clearing it
        write(16'd0, 32'h1);
        table_write(1'b0, 8'h10, 32'h1234_5678);
        table_write(1'b1, 8'h11, 32'h0000_9999);
        cfg_reg_we   = 1'b1;
        cfg_reg_addr = 16'd0;
        cfg_reg_data = 32'h0;
        model_write(16'd0, 32'h0);
        @(posedge clk);
        #1;
        cfg_reg_we = 1'b0;
        table_write(1'b1, 8'hFF, 32'h0000_7777);
        table_write(1'b0, 8'h00, 32'hFFFF_0001);

        // random writes
        for (int k = 0; k < 3000; k++) begin
            write(16'($urandom_range(11)), $urandom);
            if ($urandom_range(7) == 0) begin
                table_write($urandom_range(1), 8'($urandom), $urandom);
            end
        end

        // counters saturate at 65535
        cfg_unknown    = 1'b1;
        record_dropped = 1'b1;
        repeat (70000) @(posedge clk);
        #1;
        cfg_unknown    = 1'b0;
        record_dropped = 1'b0;
        unknown         += 70000;
        dropped_records += 70000;
        write(16'd0, 32'd1);
        cfg_tab_we = 1'b1;
        repeat (70000) @(posedge clk);
        #1;
        cfg_tab_we = 1'b0;
        dropped_tables += 70000;
        cfg_reg_we   = 1'b1;
        cfg_reg_addr = 16'd9;
        repeat (70000) @(posedge clk);
        #1;
        cfg_reg_we = 1'b0;
        refused += 70000;
        check("saturated counters");

        // scan shift clocks the gated registers, which hold while their enables are low
        cfg_reg_addr = 16'd0;
        cfg_reg_data = 32'hFFFF_FFFF;
        gated_run(1'b0, 0);
        gated_run(1'b1, 8);

        if (errors != 0) begin
            $fatal(1, "UNIT FAIL: pna_regs, %0d errors", errors);
        end
        $display("refused %0d, dropped tables %0d", saturate(refused), saturate(dropped_tables));
        $display("UNIT PASS: pna_regs");
        $finish;
    end

endmodule
