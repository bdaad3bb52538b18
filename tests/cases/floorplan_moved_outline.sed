# ------------------------------------------------------------------
# floorplan_moved_outline.sed  Placed DEF with a die and core off the frozen outline
# ------------------------------------------------------------------
# die 20 um wider, and rows at the core's west edge shifted 4.8 um east
s/^DIEAREA ( 0 0 ) ( 1908030 1272020 ) ;/DIEAREA ( 0 0 ) ( 1928030 1272020 ) ;/
s/^\(ROW \S* CoreSite \)15360 /\120160 /
