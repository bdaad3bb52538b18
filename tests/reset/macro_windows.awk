# ------------------------------------------------------------------
# macro_windows.awk  Setup and hold windows of the table macros
# ------------------------------------------------------------------

# Widest setup and hold of each write pin of the twiddle and window macros, as plusargs of the bench
/\(INSTANCE / {
    in_table = ($0 ~ /\(INSTANCE (twiddle|window)\\\.u_sram\)/)
}

in_table && /\((SETUP|HOLD) / && /posedge A_CLK/ {
    kind = ($0 ~ /\(SETUP /) ? "setup" : "hold"
    if (match($0, /\((SETUP|HOLD) \((posedge|negedge) A_[A-Z_]+/) == 0)
        next
    pin = substr($0, RSTART, RLENGTH)
    sub(/.* A_/, "", pin)
    if (pin !~ /^(MEN|WEN|ADDR|DIN)$/)
        next
    value = $NF
    gsub(/[()]/, "", value)
    count = split(value, parts, ":")
    for (i = 1; i <= count; i++) {
        if (parts[i] == "")
            continue
        key = kind "_" pin
        if (!(key in widest) || parts[i] + 0 > widest[key])
            widest[key] = parts[i] + 0
    }
}

END {
    split("MEN WEN ADDR DIN", pins, " ")
    for (i = 1; i <= 4; i++)
        for (k = 0; k < 2; k++) {
            kind = k == 0 ? "setup" : "hold"
            key = kind "_" pins[i]
            if (!(key in widest)) {
                print "macro_windows: no " kind " check of A_" pins[i] " in the table macros" > "/dev/stderr"
                failed = 1
                continue
            }
            printf "+%s=%.4f\n", key, widest[key]
        }
    exit failed
}
