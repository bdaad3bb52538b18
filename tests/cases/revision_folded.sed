# ------------------------------------------------------------------
# revision_folded.sed  Revision bit 3 read as a constant
# ------------------------------------------------------------------
# The reader of bit 3 takes 1'b0 in place of the bit net, and the ties stay as they are.
/\.L_\(LO\|HI\)(/!s/^\( *\.[A-Za-z0-9_]*(\)\\metal_revision\[3\] )/\11'b0)/
