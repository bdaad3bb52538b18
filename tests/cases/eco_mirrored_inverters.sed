# ------------------------------------------------------------------
# eco_mirrored_inverters.sed  Routed DEF with every sg13g2_inv_1 mirrored in place
# ------------------------------------------------------------------
/^    - [^ ]* sg13g2_inv_1 /{
s/ ) N ;$/ ) FN ;/
t
s/ ) FS ;$/ ) S ;/
}
