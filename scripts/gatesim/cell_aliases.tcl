#!/usr/bin/env tclsh
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells have the same functions and pins, so
# each gets a module of its own name that instantiates the RVT model, read in place from the kit.
# usage: cell_aliases.tcl output.v kit_model.v ...

lassign $argv output
set model_files [lrange $argv 1 end]

set handle [open $output w]
set count 0
foreach model_file $model_files {
    set source [open $model_file]
    set text [read $source]
    close $source

    # one module per piece, since a regexp spanning modules would be greedy in Tcl
    foreach piece [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp {module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*)} $piece match name ports body]} continue
        set ports [lmap port [split $ports ,] { string trim $port }]
        set declarations {}
        foreach {line direction names} [regexp -all -inline -line {^\s*(input|output)\s+([^;]+);} $body] {
            lappend declarations "  $direction [string trim $names];"
        }
        set connections [join [lmap port $ports { format ".%s(%s)" $port $port }] ", "]

        foreach suffix {L SL} {
            puts $handle "module ${name}_ASAP7_75t_$suffix ([join $ports {, }]);"
            puts $handle [join $declarations \n]
            puts $handle "  ${name}_ASAP7_75t_R model ($connections);"
            puts $handle "endmodule\n"
            incr count
        }
    }
}
close $handle
puts "cell_aliases: $count modules in $output"
