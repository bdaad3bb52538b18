// ------------------------------------------------------------------
// pna_readout_host_reference.sv  Host stream register of release 4.0 for its proof
// ------------------------------------------------------------------

module pna_readout_host_proof (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rd_valid,
    input  logic [63:0] rd_word,
    input  logic        rd_last,
    input  logic        flush_host,
    output logic        rd_pop,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,
    input  logic        m_axis_tready
);

    // The host clock and reset take the names that the proof script drives
    pna_readout_host u_unit (
        .host_clk      (clk),
        .host_rst_n    (rst_n),
        .rd_valid      (rd_valid),
        .rd_word       (rd_word),
        .rd_last       (rd_last),
        .flush_host    (flush_host),
        .rd_pop        (rd_pop),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tready (m_axis_tready)
    );

endmodule
