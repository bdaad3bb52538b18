// ------------------------------------------------------------------
// pna_async_fifo.sv  Readout FIFO between clk and host_clk
// ------------------------------------------------------------------

module pna_async_fifo (
    // Write side, clk
    input  logic        clk,
    // Each core reset is also sampled as a notice, in its own domain and in the other
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        fifo_rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [63:0] word,
    input  logic        last,
    output logic        full,
    output logic [4:0]  level,
    output logic        flush_clk,

    // Read side, host_clk
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        host_fifo_rst_n,
    input  logic        pop,
    output logic        rd_valid,
    output logic [63:0] rd_word,
    output logic        rd_last,
    output logic        flush_host
);

    // Flush states, Gray coded so that each step moves one bit across
    localparam logic [1:0] RUN   = 2'b00;
    localparam logic [1:0] STOP  = 2'b01;
    localparam logic [1:0] CLEAR = 2'b11;
    localparam logic [1:0] DONE  = 2'b10;

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        for (int i = 0; i < 5; i++) begin
            binary[i] = ^(gray >> i);
        end
        return binary;
    endfunction

    function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    // Pointers and flush states, each read by the other domain's synchronizer
    logic [1:0] write_state;
    logic [4:0] write_gray;
    logic [1:0] read_state;
    logic [4:0] read_gray;

    // ------------------------------------------------------------------
    // Word store
    // ------------------------------------------------------------------

    logic [64:0] store [16];
    logic [4:0]  write_address;
    logic        write_accept;

    // Each word loads on its own gated clock, so the store needs no hold multiplexers
    for (genvar i = 0; i < 16; i++) begin : g_word
        logic word_clk;

        pna_clock_gate u_gate (
            .clk     (clk),
            .enable  (write_accept & (write_address[3:0] == 4'(i))),
            .scan_en (scan_en),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk or negedge fifo_rst_n) begin
            if (!fifo_rst_n) begin
                store[i] <= '0;
            end else begin
                store[i] <= {last, word};
            end
        end
    end

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------

    logic       commit;
    logic       core_up;
    logic       host_up;
    logic [1:0] read_state_clk;
    logic [4:0] read_gray_clk;
    logic [4:0] read_count_clk;
    logic       write_clear;

    pna_sync #(.WIDTH(1)) u_core_up (
        .clk   (clk),
        .rst_n (fifo_rst_n),
        .d     (rst_n),
        .q     (core_up)
    );

    pna_sync #(.WIDTH(1)) u_host_up (
        .clk   (clk),
        .rst_n (fifo_rst_n),
        .d     (host_rst_n),
        .q     (host_up)
    );

    pna_sync #(.WIDTH(2)) u_read_state_sync (
        .clk   (clk),
        .rst_n (fifo_rst_n),
        .d     (read_state),
        .q     (read_state_clk)
    );

    pna_sync #(.WIDTH(5)) u_read_gray_sync (
        .clk   (clk),
        .rst_n (fifo_rst_n),
        .d     (read_gray),
        .q     (read_gray_clk)
    );

    assign read_count_clk = gray_to_binary(read_gray_clk);
    assign level          = write_address - read_count_clk;
    assign full           = (write_state != RUN)
                          | ((write_address[4] != read_count_clk[4]) & (write_address[3:0] == read_count_clk[3:0]));
    assign write_accept   = push & ~full;
    assign write_clear    = (write_state == STOP) & read_state_clk[0];
    assign flush_clk      = ~host_up;

    // The commit bit follows the core reset, so a word caught by a reset edge is never made visible.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 1'b0;
        end else begin
            commit <= write_accept;
        end
    end

    always_ff @(posedge clk or negedge fifo_rst_n) begin
        if (!fifo_rst_n) begin
            write_state   <= RUN;
            write_address <= '0;
            write_gray    <= '0;
        end else begin
            case (write_state)
                RUN: begin
                    if (!core_up || !host_up || read_state_clk[0]) begin
                        write_state <= STOP;
                    end
                end
                STOP: begin
                    if (read_state_clk[0]) begin
                        write_state <= CLEAR;
                    end
                end
                CLEAR: begin
                    if (core_up && host_up && read_state_clk[1]) begin
                        write_state <= DONE;
                    end
                end
                default: begin
                    if (read_state_clk != CLEAR) begin
                        write_state <= RUN;
                    end
                end
            endcase

            if (write_clear) begin
                write_address <= '0;
                write_gray    <= '0;
            end else begin
                if (write_accept) begin
                    write_address <= write_address + 5'd1;
                end
                if (commit) begin
                    write_gray <= binary_to_gray(gray_to_binary(write_gray) + 5'd1);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------

    logic [4:0] read_count;
    logic       host_core_up;
    logic       core_up_host;
    logic [1:0] write_state_host;
    logic [4:0] write_gray_host;
    logic       read_accept;
    logic       read_clear;

    pna_sync #(.WIDTH(1)) u_host_core_up (
        .clk   (host_clk),
        .rst_n (host_fifo_rst_n),
        .d     (host_rst_n),
        .q     (host_core_up)
    );

    pna_sync #(.WIDTH(1)) u_core_up_host (
        .clk   (host_clk),
        .rst_n (host_fifo_rst_n),
        .d     (rst_n),
        .q     (core_up_host)
    );

    pna_sync #(.WIDTH(2)) u_write_state_sync (
        .clk   (host_clk),
        .rst_n (host_fifo_rst_n),
        .d     (write_state),
        .q     (write_state_host)
    );

    pna_sync #(.WIDTH(5)) u_write_gray_sync (
        .clk   (host_clk),
        .rst_n (host_fifo_rst_n),
        .d     (write_gray),
        .q     (write_gray_host)
    );

    assign read_count          = gray_to_binary(read_gray);
    assign rd_valid            = (read_state == RUN) & (write_gray_host != read_gray);
    assign {rd_last, rd_word}  = store[read_count[3:0]];
    assign read_accept         = pop & rd_valid;
    assign read_clear          = (read_state == STOP) & write_state_host[0];
    assign flush_host          = read_state != RUN;

    always_ff @(posedge host_clk or negedge host_fifo_rst_n) begin
        if (!host_fifo_rst_n) begin
            read_state <= RUN;
            read_gray  <= '0;
        end else begin
            case (read_state)
                RUN: begin
                    if (!host_core_up || !core_up_host || write_state_host[0]) begin
                        read_state <= STOP;
                    end
                end
                STOP: begin
                    if (write_state_host[0]) begin
                        read_state <= CLEAR;
                    end
                end
                CLEAR: begin
                    if (host_core_up && core_up_host && write_state_host[1]) begin
                        read_state <= DONE;
                    end
                end
                default: begin
                    if (write_state_host != CLEAR) begin
                        read_state <= RUN;
                    end
                end
            endcase

            if (read_clear) begin
                read_gray <= '0;
            end else if (read_accept) begin
                read_gray <= binary_to_gray(read_count + 5'd1);
            end
        end
    end

    // ------------------------------------------------------------------
    // Crossing checks
    // ------------------------------------------------------------------

`ifndef SYNTHESIS
    // Lint reads the resets under disable iff as synchronous uses of asynchronous resets
    /* verilator lint_off SYNCASYNCNET */
    function automatic logic [1:0] flush_next(input logic [1:0] state);
        case (state)
            RUN:     return STOP;
            STOP:    return CLEAR;
            CLEAR:   return DONE;
            default: return RUN;
        endcase
    endfunction

    // A random start state can hold any pointer or state until the FIFO reset has acted, so no check runs before
    // that. Each check then judges the step of the previous edge, unless the reset held the registers there.
    bit write_reset_seen;
    bit read_reset_seen;

    initial begin
        write_reset_seen = 1'b0;
        read_reset_seen  = 1'b0;
    end

    always @(posedge clk) begin
        if (!fifo_rst_n) begin
            write_reset_seen <= 1'b1;
        end
    end

    always @(posedge host_clk) begin
        if (!host_fifo_rst_n) begin
            read_reset_seen <= 1'b1;
        end
    end

    // Each pointer moves one bit per edge of its own clock. Only the flush clear may take it to zero in one step,
    // because the other side has stopped reading it by then.
    write_gray_step: assert property (@(posedge clk) disable iff (!fifo_rst_n || !write_reset_seen)
        $past(fifo_rst_n) |-> $onehot0(write_gray ^ $past(write_gray)) || ($past(write_clear) && write_gray == '0));

    read_gray_step: assert property (@(posedge host_clk) disable iff (!host_fifo_rst_n || !read_reset_seen)
        $past(host_fifo_rst_n) |-> $onehot0(read_gray ^ $past(read_gray)) || ($past(read_clear) && read_gray == '0));

    // Flush states, one bit per edge and in handshake order
    write_state_step: assert property (@(posedge clk) disable iff (!fifo_rst_n || !write_reset_seen)
        $past(fifo_rst_n) |-> $onehot0(write_state ^ $past(write_state)));

    write_state_order: assert property (@(posedge clk) disable iff (!fifo_rst_n || !write_reset_seen)
        $past(fifo_rst_n) |-> write_state == $past(write_state) || write_state == flush_next($past(write_state)));

    read_state_step: assert property (@(posedge host_clk) disable iff (!host_fifo_rst_n || !read_reset_seen)
        $past(host_fifo_rst_n) |-> $onehot0(read_state ^ $past(read_state)));

    read_state_order: assert property (@(posedge host_clk) disable iff (!host_fifo_rst_n || !read_reset_seen)
        $past(host_fifo_rst_n) |-> read_state == $past(read_state) || read_state == flush_next($past(read_state)));
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
