#!/usr/bin/env tclsh
# behavioural models of the kit cells from their Liberty functions
# usage: liberty_models.tcl output.v liberty.lib ... [cells.lef ...]
#
# Flops update with nonblocking assignments, so a zero-delay run does not race however many clock buffers lie
# between two flops. An edge to or from X keeps a flop's state only where the next state equals it, and a latch
# with an unknown enable does the same, which matches the kit's own tables.

lassign $argv output
set liberty_files [lsearch -all -inline -not [lrange $argv 1 end] *.lef]
set lef_files [lsearch -all -inline [lrange $argv 1 end] *.lef]

proc expression {function} {
    set function [string trim $function]
    if {$function eq "0"} { return "1'b0" }
    if {$function eq "1"} { return "1'b1" }
    return [string map {! ~ * & + |} $function]
}

proc write_cell {handle name} {
    upvar #0 cells($name) cell
    set inputs [dict get $cell inputs]
    set outputs [dict get $cell outputs]
    set ports [concat [dict keys $outputs] $inputs]

    puts $handle "module $name ([join $ports {, }]);"
    foreach pin $inputs { puts $handle "  input $pin;" }
    foreach pin [dict keys $outputs] { puts $handle "  output $pin;" }

    if {[dict exists $cell ff]} {
        lassign [dict get $cell ff] state inverse clocked_on next_state
        set clock [expression $clocked_on]
        set next [expression $next_state]
        puts $handle "  reg $state;"
        puts $handle "  wire $inverse = ~$state;"
        puts $handle "  wire next_state = $next;"
        puts $handle "  wire clock = $clock;"
        puts $handle "`ifdef VERILATOR"
        puts $handle "  always @(posedge clock) $state <= next_state;"
        puts $handle "`else"
        puts $handle "  always @(posedge clock)"
        puts $handle "    $state <= clock === 1'b1 ? next_state : $state === next_state ? $state : 1'bx;"
        puts $handle "`endif"
    }

    if {[dict exists $cell latch]} {
        lassign [dict get $cell latch] state inverse enable data_in
        puts $handle "  reg $state;"
        puts $handle "  wire $inverse = ~$state;"
        puts $handle "  wire enable = [expression $enable];"
        puts $handle "  wire data = [expression $data_in];"
        puts $handle "`ifdef VERILATOR"
        puts $handle "  always_latch if (enable) $state = data;"
        puts $handle "`else"
        puts $handle "  always @*"
        puts $handle "    if (enable === 1'b1) $state = data;"
        puts $handle "    else if (enable !== 1'b0 && $state !== data) $state = 1'bx;"
        puts $handle "`endif"
    }

    foreach {pin function} $outputs {
        puts $handle "  assign $pin = [expression $function];"
    }
    puts $handle "endmodule\n"
}

set names {}
foreach liberty_file $liberty_files {
    # only the lines that carry functions, since the files are mostly tables
    set lines [exec grep -E {^\s*(cell|pin|ff|latch|statetable) *\(|^\s*(direction|function|state_function|clocked_on|next_state|enable|data_in|clear|preset|clock_gating_integrated_cell) *:} $liberty_file]

    set name ""
    foreach line [split $lines \n] {
        if {[regexp {^\s*cell *\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cells($name) [dict create inputs {} outputs {} group none]
            lappend names $name
            continue
        }
        if {$name eq ""} continue
        upvar 0 cells($name) cell

        if {[regexp {^\s*pin *\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            dict set cell group pin
            dict set cell pin $pin
        } elseif {[regexp {^\s*ff *\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> state inverse]} {
            dict set cell group ff
            dict set cell ff [list $state $inverse {} {}]
        } elseif {[regexp {^\s*latch *\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> state inverse]} {
            dict set cell group latch
            dict set cell latch [list $state $inverse {} {}]
        } elseif {[regexp {^\s*statetable} $line]} {
            dict set cell group statetable
        } elseif {[regexp {^\s*(\w+) *: *"?([^";]*)"?\s*;} $line -> attribute value]} {
            set group [dict get $cell group]
            switch -- $group/$attribute {
                pin/direction {
                    if {$value eq "input"} {
                        dict lappend cell inputs [dict get $cell pin]
                    } elseif {$value eq "output"} {
                        dict set cell outputs [dict get $cell pin] {}
                    }
                }
                pin/function - pin/state_function {
                    dict set cell outputs [dict get $cell pin] $value
                }
                ff/clocked_on { dict set cell ff [lreplace [dict get $cell ff] 2 2 $value] }
                ff/next_state { dict set cell ff [lreplace [dict get $cell ff] 3 3 $value] }
                latch/enable { dict set cell latch [lreplace [dict get $cell latch] 2 2 $value] }
                latch/data_in { dict set cell latch [lreplace [dict get $cell latch] 3 3 $value] }
                ff/clear - ff/preset - latch/clear - latch/preset {
                    dict set cell unsupported "asynchronous $attribute"
                }
            }
            # The clock gates describe their latch as a state table: IQ follows ENA or SE while CLK is low.
            if {$attribute eq "clock_gating_integrated_cell"} {
                if {$value ne "latch_posedge_precontrol"} {
                    dict set cell unsupported "clock gate $value"
                } else {
                    dict set cell latch {IQ IQN !CLK (ENA+SE)}
                }
            }
        }
    }
}

# physical-only cells (taps, fillers, decaps) have no Liberty view and no signal pins, so they get empty modules
set physical {}
foreach lef_file $lef_files {
    set source [open $lef_file]
    set macro ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set signal 0
        } elseif {$macro ne "" && [regexp {^\s*DIRECTION\s+(INPUT|OUTPUT)} $line]} {
            set signal 1
        } elseif {$macro ne "" && [regexp "^\\s*END\\s+$macro\\s*\$" $line]} {
            if {!$signal && ![info exists cells($macro)]} { lappend physical $macro }
            set macro ""
        }
    }
    close $source
}

set handle [open $output w]
set written 0
foreach name [lsort -unique $physical] {
    puts $handle "module $name;\nendmodule\n"
}
set skipped {}
foreach name [lsort -unique $names] {
    if {[dict exists $cells($name) unsupported]} {
        lappend skipped "$name ([dict get $cells($name) unsupported])"
        continue
    }
    write_cell $handle $name
    incr written
}
close $handle

puts "liberty_models: $written cells and [llength [lsort -unique $physical]] physical-only cells in $output"
# cells left out stay unresolved, so a netlist that uses one fails to elaborate
foreach cell $skipped { puts "liberty_models: no model for $cell" }
