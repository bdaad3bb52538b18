// ------------------------------------------------------------------
// enable_duty_count.sv  Edge counters bound to the probes of pna
// ------------------------------------------------------------------

// Every input is sampled on the rising edge of clock, before the design's own flops take the edge, so a gate's
// enable is the value that its latch holds through the pulse that follows.

// ------------------------------------------------------------------
// Enable group
// ------------------------------------------------------------------

module pna_duty_group #(
    parameter int    GROUP  = 0,
    parameter string PROBE  = "-",
    parameter bit    ACTIVE = 1'b1,
    parameter int    GATES  = 1
) (
    input logic             clock,
    input logic             enable,
    input logic [GATES-1:0] gate_enable,
    input logic [GATES-1:0] gate_scan
);

    longint edges   = 0;
    longint pulses  = 0;
    longint enabled = 0;

    always @(posedge clock) begin
        edges++;
        if (&(gate_enable | gate_scan)) begin
            pulses++;
            if (enable == ACTIVE)
                enabled++;
        end
    end

    final
        $display("DUTY group %0d probe %s edges %0d pulses %0d enabled %0d", GROUP, PROBE, edges, pulses, enabled);

endmodule

// ------------------------------------------------------------------
// Clock gate
// ------------------------------------------------------------------

module pna_duty_gate #(
    parameter string GATE  = "-",
    parameter string PROBE = "-",
    parameter string SCAN  = "-"
) (
    input logic clock,
    input logic gate_enable,
    input logic gate_scan
);

    longint edges = 0;
    longint open  = 0;

    always @(posedge clock) begin
        edges++;
        if (gate_enable | gate_scan)
            open++;
    end

    final
        $display("DUTY gate %s probe %s scan %s edges %0d open %0d", GATE, PROBE, SCAN, edges, open);

endmodule

// ------------------------------------------------------------------
// Register value
// ------------------------------------------------------------------

module pna_duty_value #(
    parameter string REGISTER = "-",
    parameter string PROBE    = "-",
    parameter int    WIDTH    = 1
) (
    input logic             clock,
    input logic [WIDTH-1:0] value
);

    longint           edges   = 0;
    longint           changes = 0;
    logic [WIDTH-1:0] last;

    always @(posedge clock) begin
        if (edges > 0 && value !== last)
            changes++;
        last = value;
        edges++;
    end

    final
        $display("DUTY value %s probe %s edges %0d changes %0d", REGISTER, PROBE, edges, changes);

endmodule

// ------------------------------------------------------------------
// Reset port
// ------------------------------------------------------------------

module pna_duty_reset #(
    parameter string PORT = "-"
) (
    input logic reset_n
);

    longint falls = 0;

    always @(negedge reset_n)
        falls++;

    final
        $display("DUTY reset %s falls %0d", PORT, falls);

endmodule
