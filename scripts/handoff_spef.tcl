# ------------------------------------------------------------------
# handoff_spef.tcl  Extracted parasitics of one corner
# ------------------------------------------------------------------

read_lef $::env(PNA_TECH_LEF)
foreach lef $::env(PNA_LEFS) {
    read_lef $lef
}
read_def $::env(PNA_BUILD)/final.def

# Sign-off spreads the nominal extraction by corner. Its slow and fast SPEFs of run 8 hold 459.13 and 360.75 pF
# against 409.94 pF at typ, 1.12 and 0.88 times, coupling and ground alike, and the same 9.59 Mohm of resistance.
set corner $::env(PNA_CORNER)
set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PNA_RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $spread -gndc_factor $spread
write_spef $::env(PNA_HANDOFF)/pna_$corner.spef
