// ------------------------------------------------------------------
// pna_ingress_design.sv  Ingress of release 5.0 for its proof
// ------------------------------------------------------------------

module pna_ingress_proof (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    output logic        smp_valid,
    output logic [15:0] smp_i,
    output logic [15:0] smp_q,
    output logic        cfg_reg_we,
    output logic [15:0] cfg_reg_addr,
    output logic [31:0] cfg_reg_data,
    output logic        cfg_tab_we,
    output logic        cfg_tab_window,
    output logic [7:0]  cfg_tab_index,
    output logic [31:0] cfg_tab_data,
    output logic        cfg_status_req,
    output logic        cfg_unknown
);

    // Scan shift off, since the unit of release 4.0 has no scan_en
    pna_ingress u_unit (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .cfg_reg_we     (cfg_reg_we),
        .cfg_reg_addr   (cfg_reg_addr),
        .cfg_reg_data   (cfg_reg_data),
        .cfg_tab_we     (cfg_tab_we),
        .cfg_tab_window (cfg_tab_window),
        .cfg_tab_index  (cfg_tab_index),
        .cfg_tab_data   (cfg_tab_data),
        .cfg_status_req (cfg_status_req),
        .cfg_unknown    (cfg_unknown)
    );

endmodule
