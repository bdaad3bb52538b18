# ------------------------------------------------------------------
# gate_nesting_unclocked.sed  A clock gate clocked from a data input
# ------------------------------------------------------------------
/u_right\.u_gate /s/\.CLK(root)/.CLK(d)/
