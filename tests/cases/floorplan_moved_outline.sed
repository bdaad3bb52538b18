# ------------------------------------------------------------------
# floorplan_moved_outline.sed  Placed DEF with a die and core off the planned outline
# ------------------------------------------------------------------
# die 1,000 um wider, and rows at the core's west edge shifted 4.8 um east
s/^DIEAREA ( 0 0 ) ( 1\([0-9]\{6\}\) /DIEAREA ( 0 0 ) ( 2\1 /
s/^\(ROW \S* CoreSite \)15360 /\120160 /
