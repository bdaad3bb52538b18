// ------------------------------------------------------------------
// pna_divider_tb.sv  Divider against integer division
// ------------------------------------------------------------------

module pna_divider_tb;

    localparam int LATENCY = 30;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        start = 1'b0;
    logic [31:0] dividend = '0;
    logic [23:0] divisor = '0;
    logic        done;
    logic [27:0] quotient;

    int checks   = 0;
    int failures = 0;

    pna_divider dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (start),
        .dividend (dividend),
        .divisor  (divisor),
        .done     (done),
        .quotient (quotient)
    );

    always #5 clk = ~clk;

    // Reference: magnitudes, sign after, clamp to 28 bits, zero divisor to the clamped maximum
    function automatic logic [27:0] reference(logic [31:0] n, logic [23:0] d);
        longint magnitude;
        longint q;
        bit     negative;
        negative  = n[31];
        magnitude = negative ? -longint'($signed(n)) : longint'(n);
        if (d == 0) begin
            q = 64'h7FFF_FFFF_FFFF;
        end else begin
            q = magnitude / longint'(d);
        end
        if (negative) begin
            return (q > 134217728) ? 28'h800_0000 : 28'(-q);
        end
        return (q > 134217727) ? 28'h7FF_FFFF : 28'(q);
    endfunction

    task automatic divide(logic [31:0] n, logic [23:0] d);
        logic [27:0] expected;
        int          cycles;
        expected = reference(n, d);
        @(negedge clk);
        dividend = n;
        divisor  = d;
        start    = 1'b1;
        @(negedge clk);
        start    = 1'b0;
        dividend = $urandom;
        divisor  = 24'($urandom);
        cycles   = 1;
        while (!done && cycles < 100) begin
            @(negedge clk);
            cycles++;
        end
        checks++;
        if (!done || cycles != LATENCY || quotient !== expected) begin
            failures++;
            if (failures < 10) begin
                $display("divider: %0d / %0d gave %0d after %0d cycles, expected %0d after %0d", $signed(n), d,
                         $signed(quotient), cycles, $signed(expected), LATENCY);
            end
        end
    endtask

    // Idle, both gates are closed. Scan enable must open them and move no register.
    int step_edges     = 0;
    int quotient_edges = 0;

    always @(posedge dut.step_clk)     step_edges++;
    always @(posedge dut.quotient_clk) quotient_edges++;

    task automatic scan_clocks(logic shift, int cycles);
        logic [81:0] held;
        @(negedge clk);
        held           = {dut.shift, dut.remainder, dut.divisor_held, dut.count, dut.negative};
        scan_en        = shift;
        step_edges     = 0;
        quotient_edges = 0;
        repeat (cycles) @(negedge clk);
        scan_en = 1'b0;
        checks++;
        if (step_edges != (shift ? cycles : 0) || quotient_edges != (shift ? cycles : 0)
            || {dut.shift, dut.remainder, dut.divisor_held, dut.count, dut.negative} !== held) begin
            failures++;
            $display("divider: scan_en %b gave %0d step and %0d quotient edges in %0d idle cycles", shift, step_edges,
                     quotient_edges, cycles);
        end
    endtask

    initial begin
        logic [31:0] n;
        logic [23:0] d;

        // Reset values, with the reset low from the first edge on
        repeat (3) @(negedge clk);
        checks++;
        if ({done, quotient} !== '0
            || {dut.shift, dut.remainder, dut.divisor_held, dut.count, dut.negative, dut.saturated} !== '0) begin
            failures++;
            $display("divider: after reset done %b, quotient %h, step registers %h", done, quotient,
                     {dut.shift, dut.remainder, dut.divisor_held, dut.count, dut.negative, dut.saturated});
        end
        rst_n = 1'b1;

        // Corners: zero divisor, clamp edges, the largest magnitude
        divide(32'h0001_0000, 24'd0);
        divide(32'hFFFF_0000, 24'd0);
        divide(32'h0000_0000, 24'd0);
        divide(32'h8000_0000, 24'd0);
        divide(32'h8000_0000, 24'd1);
        divide(32'h7FFF_FFFF, 24'd1);
        divide(32'h0800_0000, 24'd1);
        divide(32'h07FF_FFFF, 24'd1);
        divide(32'hF800_0000, 24'd1);
        divide(32'hF7FF_FFFF, 24'd1);
        divide(32'h1000_0000, 24'd2);
        divide(32'hF000_0000, 24'd2);
        divide(32'h0FFF_FFFF, 24'd2);
        divide(32'h0000_0000, 24'd16);
        divide(32'h8000_0000, 24'hFF_FFFF);
        divide(32'h7FFF_0000, 24'd16);
        divide(32'h8000_0000, 24'd16);
        divide(32'h0001_0000, 24'hFF_FFFF);

        // Tracker range: eps * 65536 over divisors from T/2
        repeat (3000) begin
            n = {16'($urandom), 16'd0};
            d = 24'($urandom_range(12, 1 << ($urandom_range(4, 24))) );
            divide(n, d);
        end

        // Full range
        repeat (3000) begin
            n = $urandom;
            d = ($urandom_range(0, 9) == 0) ? 24'($urandom_range(0, 20)) : 24'($urandom >> $urandom_range(0, 23));
            divide(n, d);
        end

        // A start while busy restarts the division
        @(negedge clk);
        dividend = 32'h0100_0000;
        divisor  = 24'd3;
        start    = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (10) @(negedge clk);
        divide(32'hFF00_0000, 24'd7);

        scan_clocks(1'b0, 8);
        scan_clocks(1'b1, 8);
        divide(32'h0123_0000, 24'd5);

        if (failures == 0 && checks > 6000) begin
            $display("UNIT PASS pna_divider: %0d divisions", checks);
        end else begin
            $display("UNIT FAIL pna_divider: %0d of %0d divisions wrong", failures, checks);
            $fatal(1);
        end
        $finish;
    end

endmodule
