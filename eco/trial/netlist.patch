# ------------------------------------------------------------------
# netlist.patch  Trial metal change on the routed pna2
# ------------------------------------------------------------------
# Read by flow/metal_eco.tcl. Each line is "net NAME", "disconnect INST PIN NET" or "connect INST PIN NET", with
# names as the routed DEF writes them.
#
# The cones come from the synthesis of the patched copy (make metal-synth) against that of release 2.1:
#   u_regs.thresh[4] and [5] change from a reset flop holding the value to one holding its complement, and
#   u_regs.thresh[6] the reverse. The patched synthesis maps 0xB0 so, since every flop of the kit resets to 0.
#   Each of the three keeps its flop, and a pair of spare inverters around it turns its reset value over: one
#   between the D cone and D, one between Q and the loads. The scan chain stays on the flop's own Q, so that no
#   chain link gains an inversion.
#   metal_revision[0] moves from u_bit0_low to u_bit0_high, which reads 0x01. The open output's net moves the
#   other way.

# ------------------------------------------------------------------
# THRESH[6], reset 1 to 0, spare cluster 33
# ------------------------------------------------------------------

net        eco_thresh6_d
net        eco_thresh6_q
disconnect spare_33_inv_0                      A    spare_33_low
disconnect spare_33_inv_1                      A    spare_33_low
disconnect u_regs.thresh\[6\]$_DFFE_PP1P_      D    _04006_
connect    spare_33_inv_0                      A    _04006_
connect    spare_33_inv_0                      Y    eco_thresh6_d
connect    u_regs.thresh\[6\]$_DFFE_PP1P_      D    eco_thresh6_d
disconnect u_regs.thresh\[6\]$_DFFE_PP1P_      Q    _00001_
connect    u_regs.thresh\[6\]$_DFFE_PP1P_      Q    eco_thresh6_q
connect    spare_33_inv_1                      A    eco_thresh6_q
connect    spare_33_inv_1                      Y    _00001_
disconnect u_regs.thresh\[4\]$_DFFE_PP0P_      SCD  _00001_
connect    u_regs.thresh\[4\]$_DFFE_PP0P_      SCD  eco_thresh6_q

# ------------------------------------------------------------------
# THRESH[5], reset 0 to 1, spare cluster 34
# ------------------------------------------------------------------

net        eco_thresh5_d
net        eco_thresh5_q
disconnect spare_34_inv_0                      A    spare_34_low
disconnect spare_34_inv_1                      A    spare_34_low
disconnect u_regs.thresh\[5\]$_DFFE_PP0P_      D    _04005_
connect    spare_34_inv_0                      A    _04005_
connect    spare_34_inv_0                      Y    eco_thresh5_d
connect    u_regs.thresh\[5\]$_DFFE_PP0P_      D    eco_thresh5_d
disconnect u_regs.thresh\[5\]$_DFFE_PP0P_      Q    u_regs.thresh\[5\]
connect    u_regs.thresh\[5\]$_DFFE_PP0P_      Q    eco_thresh5_q
connect    spare_34_inv_1                      A    eco_thresh5_q
connect    spare_34_inv_1                      Y    u_regs.thresh\[5\]
disconnect u_tracker.square_sum\[37\]$_DFFE_PP0P_  SCD  u_regs.thresh\[5\]
connect    u_tracker.square_sum\[37\]$_DFFE_PP0P_  SCD  eco_thresh5_q

# ------------------------------------------------------------------
# THRESH[4], reset 0 to 1, spare cluster 43
# ------------------------------------------------------------------

# Cluster 23 is nearer, but a neighbour's Metal2 runs over its inverters' outputs, and the router moved that
# net to reach them, which make metal-compare refused.

net        eco_thresh4_d
net        eco_thresh4_q
disconnect spare_43_inv_0                      A    spare_43_low
disconnect spare_43_inv_1                      A    spare_43_low
disconnect u_regs.thresh\[4\]$_DFFE_PP0P_      D    _04003_
connect    spare_43_inv_0                      A    _04003_
connect    spare_43_inv_0                      Y    eco_thresh4_d
connect    u_regs.thresh\[4\]$_DFFE_PP0P_      D    eco_thresh4_d
disconnect u_regs.thresh\[4\]$_DFFE_PP0P_      Q    u_regs.thresh\[4\]
connect    u_regs.thresh\[4\]$_DFFE_PP0P_      Q    eco_thresh4_q
connect    spare_43_inv_1                      A    eco_thresh4_q
connect    spare_43_inv_1                      Y    u_regs.thresh\[4\]
disconnect u_readout.queue_word3\[2\]\[34\]$_DFF_PP0_  SCD  u_regs.thresh\[4\]
connect    u_readout.queue_word3\[2\]\[34\]$_DFF_PP0_  SCD  eco_thresh4_q

# ------------------------------------------------------------------
# Metal revision 0x00 to 0x01
# ------------------------------------------------------------------

disconnect u_metal_rev.u_bit0_low              L_LO metal_revision\[0\]
disconnect u_metal_rev.u_bit0_high             L_HI _31538_
connect    u_metal_rev.u_bit0_high             L_HI metal_revision\[0\]
connect    u_metal_rev.u_bit0_low              L_LO _31538_
