// ------------------------------------------------------------------
// pna_readout_host.sv  Host stream register and aborted-packet words
// ------------------------------------------------------------------

module pna_readout_host (
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        scan_en,

    // FIFO read side
    input  logic        rd_valid,
    input  logic [63:0] rd_word,
    input  logic        rd_last,
    input  logic        flush_host,
    output logic        rd_pop,

    // Readout stream
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,
    input  logic        m_axis_tready
);

    localparam logic [63:0] ABORT_WORD = {8'hAB, 56'd0};

    logic abort_sent;
    logic abort_owed;
    logic packet_open;
    logic owe;
    logic slot_free;
    logic load_abort;
    logic word_load;
    logic word_clk;

    // An aborted word is owed after every host reset and after a flush that cuts an open packet
    assign owe        = ~abort_sent | abort_owed;
    assign slot_free  = ~m_axis_tvalid | m_axis_tready;
    assign load_abort = slot_free & owe;
    assign rd_pop     = slot_free & ~owe & rd_valid;
    assign word_load  = load_abort | rd_pop;

    // Output word
    // The gate also opens while host_rst_n is low. A reset that is already low at the first edge has no falling
    // edge, so the registers behind a closed gate would keep their power-up values.
    pna_clock_gate u_word_gate (
        .clk     (host_clk),
        .enable  (word_load | ~host_rst_n),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            m_axis_tdata <= '0;
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 1'b0;
            abort_sent   <= 1'b0;
        end else if (word_load) begin
            if (load_abort) begin
                m_axis_tdata <= ABORT_WORD;
                m_axis_tlast <= 1'b1;
                m_axis_tuser <= 1'b1;
                abort_sent   <= 1'b1;
            end else begin
                m_axis_tdata <= rd_word;
                m_axis_tlast <= rd_last;
                m_axis_tuser <= 1'b0;
            end
        end
    end

    // Valid and packet state
    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            m_axis_tvalid <= 1'b0;
            abort_owed    <= 1'b0;
            packet_open   <= 1'b0;
        end else begin
            if (flush_host && packet_open) begin
                abort_owed  <= 1'b1;
                packet_open <= 1'b0;
            end

            if (load_abort) begin
                m_axis_tvalid <= 1'b1;
                abort_owed    <= 1'b0;
                packet_open   <= 1'b0;
            end else if (rd_pop) begin
                m_axis_tvalid <= 1'b1;
                packet_open   <= ~rd_last;
            end else if (m_axis_tready) begin
                m_axis_tvalid <= 1'b0;
            end
        end
    end

endmodule
