# ------------------------------------------------------------------
# revision_moved.sed  Revision bit 0 moved to its tie-high
# ------------------------------------------------------------------
/\\u_metal_rev\.u_bit0_low  *($/{n;s/\.L_LO(\\metal_revision\[0\] )/.L_LO()/}
/\\u_metal_rev\.u_bit0_high  *($/{n;s/\.L_HI([^)]*)/.L_HI(\\metal_revision[0] )/}
