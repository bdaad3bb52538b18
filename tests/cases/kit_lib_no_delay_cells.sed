# ------------------------------------------------------------------
# kit_lib_no_delay_cells.sed  Stdcell Liberty without its delay cells
# ------------------------------------------------------------------
/^  cell (sg13g2_dlygate4sd[123]_1) {/,/^  }$/d
