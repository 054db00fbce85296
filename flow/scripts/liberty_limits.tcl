# Slew limit of a written timing model

# write_timing_model gives no pin a slew limit, so the level above would take any slew at the block's pins.
# Every pin without a limit of its own gets the limit of the kit's cells behind it.
proc add_default_slew_limit {lib_file limit} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regsub {^(library \([^)]*\) \{\n)} $text "\\1  default_max_transition : $limit;\n" text]} {
        error "$lib_file does not begin with a library group"
    }
    set handle [open $lib_file w]
    puts -nonewline $handle $text
    close $handle
}
