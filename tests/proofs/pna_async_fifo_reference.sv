// ------------------------------------------------------------------
// pna_async_fifo_reference.sv  Readout FIFO of release 1.0.1 on one clock
// ------------------------------------------------------------------

module pna_async_fifo_proof (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        host_rst_n,
    input  logic        push,
    input  logic [63:0] word,
    input  logic        last,
    output logic        full,
    output logic [4:0]  level,
    output logic        flush_clk,
    input  logic        pop,
    output logic        rd_valid,
    output logic [63:0] rd_word,
    output logic        rd_last,
    output logic        flush_host
);

    // Both sides run on clk and every register starts from the one reset. The host reset stays a free input.
    pna_async_fifo u_fifo (
        .clk             (clk),
        .rst_n           (rst_n),
        .fifo_rst_n      (rst_n),
        .push            (push),
        .word            (word),
        .last            (last),
        .full            (full),
        .level           (level),
        .flush_clk       (flush_clk),
        .host_clk        (clk),
        .host_rst_n      (host_rst_n),
        .host_fifo_rst_n (rst_n),
        .pop             (pop),
        .rd_valid        (rd_valid),
        .rd_word         (rd_word),
        .rd_last         (rd_last),
        .flush_host      (flush_host)
    );

endmodule
