// ------------------------------------------------------------------
// pna_cordic_tb.sv  CORDIC against its integer arithmetic and atan2
// ------------------------------------------------------------------

module pna_cordic_tb;

    localparam int LATENCY = 17;
    localparam int VECTORS = 200000;
    localparam int RING    = 16384;
    localparam real PI     = 3.14159265358979;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [15:0] in_i = '0;
    logic [15:0] in_q = '0;
    logic        out_valid;
    logic [15:0] out_phase;

    pna_cordic dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_i      (in_i),
        .in_q      (in_q),
        .out_valid (out_valid),
        .out_phase (out_phase)
    );

    always #5 clk = ~clk;

    always @(posedge clk) cycle <= cycle + 1;

    // Integer transcription of the vectoring CORDIC
    function automatic logic [15:0] reference(logic [15:0] i_in, logic [15:0] q_in);
        int          angle [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                    652, 326, 163, 81, 41, 20, 10, 5};
        logic [21:0] x;
        logic [21:0] y;
        logic [21:0] x_next;
        logic [19:0] z;
        if (i_in == 0 && q_in == 0) begin
            return 16'd0;
        end
        x = 22'(signed'(i_in)) << 4;
        y = 22'(signed'(q_in)) << 4;
        z = 20'd0;
        if (x[21]) begin
            x = -x;
            y = -y;
            z = 20'h80000;
        end
        for (int i = 0; i < 16; i++) begin
            if (!y[21]) begin
                x_next = x + 22'($signed(y) >>> i);
                y      = y - 22'($signed(x) >>> i);
                z      = z + 20'(angle[i]);
            end else begin
                x_next = x - 22'($signed(y) >>> i);
                y      = y + 22'($signed(x) >>> i);
                z      = z - 20'(angle[i]);
            end
            x = x_next;
        end
        z = z + 20'd8;
        return z[19:4];
    endfunction

    longint      cycle = 0;
    longint      issued [$];
    logic [15:0] expected [$];
    real         exact_phase [$];
    real         magnitude [$];
    int          checks = 0;
    int          failures = 0;
    real         worst = 0.0;
    real         worst_large = 0.0;
    int          over_limit = 0;
    int          large_count = 0;
    int          atan2_limit = 0;

    // Output side: every valid output is compared in order, and its distance from atan2 is taken
    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            logic [15:0] want;
            real         exact;
            real         length;
            real         deviation;
            want   = expected.pop_front();
            exact  = exact_phase.pop_front();
            length = magnitude.pop_front();
            if (cycle - issued.pop_front() != LATENCY) begin
                failures++;
                if (failures < 10) $display("cordic: output after %0d cycles, expected %0d", cycle, LATENCY);
            end
            checks++;
            if (out_phase !== want) begin
                failures++;
                if (failures < 10) $display("cordic: phase %0d, expected %0d", out_phase, want);
            end
            if (length > 0.0) begin
                deviation = real'($signed(out_phase)) - exact;
                while (deviation > 32768.0) deviation -= 65536.0;
                while (deviation < -32768.0) deviation += 65536.0;
                if (deviation < 0.0) deviation = -deviation;
                if (deviation > worst) worst = deviation;
                if (length >= 16384.0) begin
                    large_count++;
                    if (deviation > worst_large) worst_large = deviation;
                    if (atan2_limit > 0 && deviation > real'(atan2_limit)) over_limit++;
                end
            end
        end
    end

    task automatic drive(logic [15:0] i_in, logic [15:0] q_in, bit valid);
        @(negedge clk);
        in_valid = valid;
        in_i     = i_in;
        in_q     = q_in;
        if (valid) begin
            expected.push_back(reference(i_in, q_in));
            issued.push_back(cycle);
            exact_phase.push_back($atan2(real'($signed(q_in)), real'($signed(i_in))) * 65536.0 / (2.0 * PI));
            magnitude.push_back($sqrt(real'($signed(i_in)) ** 2 + real'($signed(q_in)) ** 2));
        end
    endtask

    initial begin
        void'($value$plusargs("atan2_limit=%d", atan2_limit));
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Directed vectors: axes, zero, extremes
        drive(16'd0, 16'd0, 1'b1);
        drive(16'd1, 16'd0, 1'b1);
        drive(16'hFFFF, 16'd0, 1'b1);
        drive(16'd0, 16'd1, 1'b1);
        drive(16'd0, 16'hFFFF, 1'b1);
        drive(16'h8000, 16'h8000, 1'b1);
        drive(16'h8000, 16'h7FFF, 1'b1);
        drive(16'h7FFF, 16'h8000, 1'b1);
        drive(16'h7FFF, 16'h7FFF, 1'b1);
        drive(16'h8000, 16'd0, 1'b1);
        drive(16'd0, 16'h8000, 1'b1);
        drive(16'd5, 16'd0, 1'b0);

        // A ring just outside magnitude 16384, where the atan2 bound is tightest
        for (int n = 0; n < RING; n++) begin
            real angle;
            angle = 2.0 * PI * (real'(n) + 0.37) / real'(RING);
            drive(16'($rtoi($floor(16385.0 * $cos(angle) + 0.5))), 16'($rtoi($floor(16385.0 * $sin(angle) + 0.5))), 1'b1);
        end

        // Random vectors over the full range and at small magnitudes, with bubbles
        for (int n = 0; n < VECTORS; n++) begin
            int scale;
            scale = (n % 4 == 0) ? $urandom_range(0, 15) : 0;
            drive(16'($signed(16'($urandom)) >>> scale), 16'($signed(16'($urandom)) >>> scale),
                  $urandom_range(0, 7) != 0);
        end
        drive(16'd0, 16'd0, 1'b0);
        repeat (LATENCY + 2) drive(16'd0, 16'd0, 1'b0);

        $display("cordic: %0d phases compared, atan2 deviation at most %0.2f LSB (%0.2f LSB for magnitudes from 16384)",
                 checks, worst, worst_large);
        if (expected.size() != 0 || checks < VECTORS / 2 || large_count < RING || failures != 0) begin
            $display("UNIT FAIL pna_cordic: %0d mismatches, %0d outputs missing", failures, expected.size());
            $fatal(1);
        end
        if (atan2_limit > 0 && over_limit != 0) begin
            $display("UNIT FAIL pna_cordic atan2: %0d of %0d vectors from magnitude 16384 beyond %0d LSB", over_limit,
                     large_count, atan2_limit);
            $fatal(1);
        end
        $display("UNIT PASS pna_cordic: %0d phases exact%s", checks, atan2_limit > 0 ? ", atan2 within limit" : "");
        $finish;
    end

endmodule
