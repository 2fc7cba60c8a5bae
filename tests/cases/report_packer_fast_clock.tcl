# bad input for the packer select report: the quadrant's func constraints with CLK_Q at 600 ps, below the select's
# own 611 ps of logic, so that no placement can meet it
set file [open $::env(SOURCE_SDC)]
set text [read $file]
close $file

if {![regsub {(create_clock -name CLK_Q -period )1000\M} $text {\1600} text]} {
    error "$::env(SOURCE_SDC) has no 1000 ps CLK_Q"
}
set file [open $::env(BAD_SDC) w]
puts -nonewline $file $text
close $file
