# Parasitics of each corner as sign-off reads them: the extracted capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one, with the resistance unchanged. The
# scale goes into the SPEF's capacitance unit.
set spef_scales {slow 1.12 typ 1.0 fast 0.88}

# Write ROOT_CORNER.spef for each corner from the nominal extraction NOMINAL, and return
# the corner and file pairs
proc write_corner_spefs {nominal root} {
    set in [open $nominal]
    set text [read $in]
    close $in
    if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
        error "spef_corners: $nominal has no single '*C_UNIT 1 PF' line"
    }
    set files {}
    foreach {corner scale} $::spef_scales {
        set file ${root}_${corner}.spef
        set out [open $file w]
        puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $out
        lappend files $corner $file
    }
    return $files
}
