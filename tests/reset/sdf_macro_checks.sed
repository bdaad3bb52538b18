# ------------------------------------------------------------------
# sdf_macro_checks.sed  Macro checks of an SDF in the models' form
# ------------------------------------------------------------------

# The macro models condition their setup and hold checks on the clock edge alone, where the timer's SDF
# conditions both edges or neither, and the simulator applies no check whose conditions differ.
/posedge A_CLK/ s/(\(SETUP\|HOLD\) (COND \([A-Z_]*\) (\([a-z]*edge [][A-Z_0-9]*\))) (COND [A-Z_]* (posedge A_CLK))/(\1 (\3) (COND \2 (posedge A_CLK))/
/posedge A_CLK/ s/(\(SETUP\|HOLD\) (\([a-z]*edge A_MEN\)) (posedge A_CLK)/(\1 (\2) (COND A_MEN (posedge A_CLK))/
