# ============================================================================
# handoff_pins_damage.tcl
# One pin of the written DEF moved by one track
# ============================================================================

# Sourced between writing the outline DEF and reading it back
set handle [open $def_file]
set text [read $handle]
close $handle

regexp {\+ FIXED \( (\d+) (\d+) \) N ;} $text placement x y
set moved "+ FIXED ( $x [expr {$y + 48}] ) N ;"
set text [string map [list $placement $moved] $text]

set handle [open $def_file w]
puts -nonewline $handle $text
close $handle
