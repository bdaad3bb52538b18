// ------------------------------------------------------------------
// pna_readout.sv  Packet arbiter, record queue and FIFO push
// ------------------------------------------------------------------

module pna_readout #(
    // Raised with each new set of base layers
    parameter logic [7:0] BASE_REVISION = 8'h05
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Burst records
    input  logic        rec_push,
    // Constant fields of a record are rebuilt here, not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] rec_word0,
    input  logic [63:0] rec_word1,
    input  logic [63:0] rec_word2,
    input  logic [63:0] rec_word3,
    input  logic [63:0] rec_word4,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        record_dropped,

    // Status record. Bits that the registers do not implement are rebuilt as 0, not stored.
    input  logic        cfg_status_req,
    input  logic [7:0]  metal_revision,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] stat_word1,
    input  logic [63:0] stat_word2,
    input  logic [63:0] stat_word3,
    input  logic [63:0] stat_word4,
    input  logic [63:0] stat_word5,
    input  logic [63:0] stat_word6,
    /* verilator lint_on UNUSEDSIGNAL */

    // Spectrum drain
    input  logic        spec_valid,
    input  logic [63:0] spec_word,
    input  logic        spec_last,
    output logic        spec_ready,
    output logic        drain_abort,
    output logic        host_reset_seen,

    // FIFO write side
    output logic        fifo_push,
    output logic [63:0] fifo_word,
    output logic        fifo_last,
    input  logic        fifo_full,
    // No packet waits for room in the FIFO, so the level is unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4:0]  fifo_level,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        fifo_flush
);

    localparam logic [1:0] IDLE     = 2'd0;
    localparam logic [1:0] RECORD   = 2'd1;
    localparam logic [1:0] STATUS   = 2'd2;
    localparam logic [1:0] SPECTRUM = 2'd3;

    localparam logic [7:0] TYPE_RECORD = 8'hB7;
    localparam logic [7:0] TYPE_STATUS = 8'hC5;

    // ------------------------------------------------------------------
    // Record queue
    // ------------------------------------------------------------------

    logic [3:0]  queue_flags [4];
    logic [23:0] queue_gap   [4];
    logic [15:0] queue_seq   [4];
    logic [59:0] queue_word1 [4];
    logic [47:0] queue_word2 [4];
    logic [45:0] queue_word3 [4];
    logic [31:0] queue_word4 [4];

    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;
    logic        queue_accept;
    logic        queue_drop;
    logic        queue_release;
    logic [7:0]  dropped;

    assign queue_drop   = rec_push & (queue_count == 3'd4);
    assign queue_accept = rec_push & ~queue_drop;

    // Entries on their own gated clocks
    // Bits that every record holds at 0 or as a sign copy are not stored: the frequency in word 1 is 28 bits
    // sign-extended, the sample count in word 2 is 16 bits and the sum of squares in word 3 is 46 bits.
    for (genvar i = 0; i < 4; i++) begin : g_entry
        logic entry_clk;

        pna_clock_gate u_gate (
            .clk     (clk),
            .enable  (queue_accept & (queue_tail == 2'(i))),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_flags[i] <= '0;
                queue_gap[i]   <= '0;
                queue_seq[i]   <= '0;
                queue_word1[i] <= '0;
                queue_word2[i] <= '0;
                queue_word3[i] <= '0;
                queue_word4[i] <= '0;
            end else begin
                queue_flags[i] <= rec_word0[51:48];
                queue_gap[i]   <= rec_word0[47:24];
                queue_seq[i]   <= rec_word0[23:8];
                queue_word1[i] <= rec_word1[59:0];
                queue_word2[i] <= {rec_word2[63:32], rec_word2[15:0]};
                queue_word3[i] <= rec_word3[45:0];
                queue_word4[i] <= rec_word4[31:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            if (queue_accept) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_release) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_accept) - 3'(queue_release);
        end
    end

    // ------------------------------------------------------------------
    // Packet arbiter
    // ------------------------------------------------------------------

    logic [1:0]  packet;
    logic [2:0]  word_index;
    logic        status_pending;
    logic        status_take;
    logic        flush_armed;
    logic        abandon;
    logic        push_ok;
    logic        packet_end;
    logic        record_word0_push;

    // A host reset is flagged once for each rise of the flush level seen after the core's own reset
    assign abandon           = fifo_flush & flush_armed;
    assign push_ok           = ~fifo_full & ~fifo_flush;
    assign spec_ready        = (packet == SPECTRUM) & push_ok;
    assign record_word0_push = (packet == RECORD) & push_ok & (word_index == 3'd0);
    assign status_take       = (packet == STATUS) & push_ok & (word_index == 3'd1);

    // ------------------------------------------------------------------
    // Status snapshot
    // ------------------------------------------------------------------

    // The record is built in the cycle that pushes word 1, which leaves straight from the registers. Words 2 to 6
    // are taken at that edge and leave from here as the FIFO takes them, so that all six hold one state of the
    // registers and counters whatever the host's pace.
    logic        status_clk;
    logic [24:0] status_burst;
    logic [23:0] status_set;
    logic [53:0] status_norm;
    logic [15:0] status_coef_high;
    logic [63:0] status_counters;

    pna_clock_gate u_status_gate (
        .clk     (clk),
        .enable  (status_take | ~rst_n),
        .scan_en (scan_en),
        .gclk    (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_burst     <= '0;
            status_set       <= '0;
            status_norm      <= '0;
            status_coef_high <= '0;
            status_counters  <= '0;
        end else begin
            status_burst     <= {stat_word2[47:32], stat_word2[12:8], stat_word2[3:0]};
            status_set       <= {stat_word3[46:32], stat_word3[8:0]};
            status_norm      <= {stat_word4[63:16], stat_word4[5:0]};
            status_coef_high <= stat_word5[15:0];
            status_counters  <= stat_word6;
        end
    end

    always_comb begin
        fifo_push     = 1'b0;
        fifo_last     = 1'b0;
        fifo_word     = spec_word;
        packet_end    = 1'b0;
        queue_release = 1'b0;
        case (packet)
            RECORD: begin
                fifo_push = push_ok;
                fifo_last = word_index == 3'd4;
                case (word_index)
                    3'd0:    fifo_word = {TYPE_RECORD, 3'b000, dropped != 8'd0, queue_flags[queue_head],
                                          queue_gap[queue_head], queue_seq[queue_head], dropped};
                    3'd1:    fifo_word = {{4{queue_word1[queue_head][59]}}, queue_word1[queue_head]};
                    3'd2:    fifo_word = {queue_word2[queue_head][47:16], 16'd0, queue_word2[queue_head][15:0]};
                    3'd3:    fifo_word = {18'd0, queue_word3[queue_head]};
                    default: fifo_word = {32'd0, queue_word4[queue_head]};
                endcase
                packet_end    = push_ok & fifo_last;
                queue_release = packet_end | abandon;
            end
            STATUS: begin
                fifo_push = push_ok;
                fifo_last = word_index == 3'd6;
                case (word_index)
                    3'd0:    fifo_word = {TYPE_STATUS, 40'd0, BASE_REVISION, metal_revision};
                    3'd1:    fifo_word = stat_word1;
                    3'd2:    fifo_word = {16'd0, status_burst[24:9], 19'd0, status_burst[8:4], 4'd0, status_burst[3:0]};
                    3'd3:    fifo_word = {17'd0, status_set[23:9], 23'd0, status_set[8:0]};
                    3'd4:    fifo_word = {status_norm[53:6], 10'd0, status_norm[5:0]};
                    3'd5:    fifo_word = {48'd0, status_coef_high};
                    default: fifo_word = status_counters;
                endcase
                packet_end = push_ok & fifo_last;
            end
            SPECTRUM: begin
                fifo_push  = spec_valid & push_ok;
                fifo_last  = spec_last;
                packet_end = fifo_push & spec_last;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet          <= IDLE;
            word_index      <= '0;
            status_pending  <= 1'b0;
            flush_armed     <= 1'b0;
            drain_abort     <= 1'b0;
            host_reset_seen <= 1'b0;
        end else begin
            flush_armed     <= ~fifo_flush;
            drain_abort     <= abandon & (packet == SPECTRUM);
            host_reset_seen <= abandon;

            // A record answers every request up to the cycle that builds it, and one abandoned before then is
            // not sent again
            if (cfg_status_req) begin
                status_pending <= 1'b1;
            end else if (status_take || (abandon && packet == STATUS && word_index <= 3'd1)) begin
                status_pending <= 1'b0;
            end

            if (abandon || packet_end) begin
                packet     <= IDLE;
                word_index <= '0;
            end else if (packet == IDLE && !fifo_flush) begin
                if (queue_count != 3'd0) begin
                    packet <= RECORD;
                end else if (status_pending) begin
                    packet <= STATUS;
                end else if (spec_valid) begin
                    packet <= SPECTRUM;
                end
            end else if (fifo_push) begin
                word_index <= word_index + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Dropped records
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped        <= '0;
            record_dropped <= 1'b0;
        end else begin
            record_dropped <= queue_drop;
            if (record_word0_push) begin
                dropped <= {7'd0, queue_drop};
            end else if (queue_drop && dropped != 8'hFF) begin
                dropped <= dropped + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Record formats
    // ------------------------------------------------------------------

`ifndef SYNTHESIS
    // Bits that the queue does not store must hold what the readout rebuilds
    record_unstored_bits: assert property (@(posedge clk) disable iff (!rst_n)
        rec_push |-> rec_word1[63:60] == {4{rec_word1[59]}} && rec_word2[31:16] == 16'd0 && rec_word3[63:46] == 18'd0
                     && rec_word4[63:32] == 32'd0);

    // Bits that the snapshot does not store must be 0
    status_unstored_bits: assert property (@(posedge clk) disable iff (!rst_n)
        status_take |-> stat_word2[63:48] == 16'd0 && stat_word2[31:13] == 19'd0 && stat_word2[7:4] == 4'd0
                        && stat_word3[63:47] == 17'd0 && stat_word3[31:9] == 23'd0
                        && stat_word4[15:6] == 10'd0 && stat_word5[63:16] == 48'd0);
`endif

endmodule
