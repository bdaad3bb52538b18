# ------------------------------------------------------------------
# path_classes_first.sed  Worst-path choice that takes the first path
# ------------------------------------------------------------------
/^proc worst_path /,/^}/c\
proc worst_path {paths} {\
    return [lindex $paths 0]\
}
