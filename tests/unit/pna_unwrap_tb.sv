// ------------------------------------------------------------------
// pna_unwrap_tb.sv  Unwrap against its integer arithmetic
// ------------------------------------------------------------------

module pna_unwrap_tb;

    localparam int LATENCY = 2;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [15:0] in_phase = '0;
    logic        out_valid;
    logic [15:0] out_phase;
    logic [31:0] out_turns;

    pna_unwrap dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_phase  (in_phase),
        .out_valid (out_valid),
        .out_phase (out_phase),
        .out_turns (out_turns)
    );

    always #5 clk = ~clk;

    longint      cycle = 0;
    longint      issued [$];
    logic [15:0] phases [$];
    logic [31:0] turns [$];
    logic [15:0] previous = '0;
    logic [31:0] total = '0;
    int          checks = 0;
    int          failures = 0;

    always @(posedge clk) cycle <= cycle + 1;

    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            checks++;
            if (cycle - issued.pop_front() != LATENCY || out_phase !== phases.pop_front()
                || out_turns !== turns.pop_front()) begin
                failures++;
                if (failures < 10) $display("unwrap: mismatch at cycle %0d", cycle);
            end
        end
    end

    initial begin
        logic [15:0] phase;
        logic [15:0] step;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        phase = '0;
        for (int n = 0; n < 200000; n++) begin
            @(negedge clk);
            in_valid = $urandom_range(0, 5) != 0;
            // Steps near half a turn in both directions, and random phases
            case ($urandom_range(0, 3))
                0:       step = 16'(32767 - $urandom_range(0, 3));
                1:       step = 16'(32768 + $urandom_range(0, 3));
                2:       step = 16'($urandom_range(0, 200)) - 16'd100;
                default: step = 16'($urandom);
            endcase
            phase    = in_valid ? phase + step : 16'($urandom);
            in_phase = phase;
            if (in_valid) begin
                total    = total + 32'(signed'(16'(phase - previous)));
                previous = phase;
                issued.push_back(cycle);
                phases.push_back(phase);
                turns.push_back(total);
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (LATENCY + 2) @(negedge clk);
        if (failures != 0 || checks < 100000 || phases.size() != 0) begin
            $display("UNIT FAIL pna_unwrap: %0d mismatches in %0d samples", failures, checks);
            $fatal(1);
        end
        $display("UNIT PASS pna_unwrap: %0d samples, final U %0d", checks, $signed(total));
        $finish;
    end

endmodule
