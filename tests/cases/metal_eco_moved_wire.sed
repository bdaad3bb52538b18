# Moves the first wire of the clk port's net, which no patch names, by a digit put in front of its first x
/^    - clk ( PIN clk )/,/;$/ s/+ ROUTED \([A-Za-z0-9]*\)\( TAPER\)\{0,1\} ( /+ ROUTED \1\2 ( 1/
