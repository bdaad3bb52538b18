# ------------------------------------------------------------------
# kit_rules_no_metal3.sed  Extraction rules without the tables of Metal3
# ------------------------------------------------------------------
/^Metal 3 /,/^END DIST/d
