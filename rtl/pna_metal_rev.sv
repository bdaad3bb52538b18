// ------------------------------------------------------------------
// pna_metal_rev.sv  Metal revision on tie cells
// ------------------------------------------------------------------

module pna_metal_rev (
    output logic [7:0] revision
);

    // Each bit has a tie-high and a tie-low cell side by side, and a metal-only change joins the bit's net to the
    // other cell of its pair. The cell that the bit does not use keeps its output open.

    sg13g2_tiehi u_bit0_high (.L_HI ());
    sg13g2_tielo u_bit0_low  (.L_LO (revision[0]));

    sg13g2_tiehi u_bit1_high (.L_HI ());
    sg13g2_tielo u_bit1_low  (.L_LO (revision[1]));

    sg13g2_tiehi u_bit2_high (.L_HI ());
    sg13g2_tielo u_bit2_low  (.L_LO (revision[2]));

    sg13g2_tiehi u_bit3_high (.L_HI ());
    sg13g2_tielo u_bit3_low  (.L_LO (revision[3]));

    sg13g2_tiehi u_bit4_high (.L_HI ());
    sg13g2_tielo u_bit4_low  (.L_LO (revision[4]));

    sg13g2_tiehi u_bit5_high (.L_HI ());
    sg13g2_tielo u_bit5_low  (.L_LO (revision[5]));

    sg13g2_tiehi u_bit6_high (.L_HI ());
    sg13g2_tielo u_bit6_low  (.L_LO (revision[6]));

    sg13g2_tiehi u_bit7_high (.L_HI ());
    sg13g2_tielo u_bit7_low  (.L_LO (revision[7]));

endmodule
