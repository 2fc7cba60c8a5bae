# copy of a netlist with the scan input of one flop cut, partway along chain GATESIM_CHAIN
# The flop at GATESIM_POSITION (counted from scan_in, from 1) gets its SI pin on a net that nothing drives. The edit
# is made in the text of the first netlist, which must hold the flop, so that a quadrant keeps its vault module.
suppress_message ORD 2011
source scripts/gatesim/read_netlist.tcl

set block [ord::get_db_block]
set chain $::env(GATESIM_CHAIN)
set position $::env(GATESIM_POSITION)

# next scan-path pin after a net, through buffers and inverters
proc next_scan_pin {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([regexp {^SDF[HL]x} $master] && $pin eq "SI") || ([regexp {^D[LH]Lx} $master] && $pin eq "D")} {
            return $iterm
        }
        if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    set found [next_scan_pin [$output getNet]]
                    if {$found ne "NULL"} { return $found }
                }
            }
        }
    }
    return NULL
}

set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set flops 0
while {$net ne "NULL"} {
    set iterm [next_scan_pin $net]
    if {$iterm eq "NULL"} {
        puts "gatesim_cut_scan: chain $chain ends after $flops flops"
        exit 1
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
        incr flops
        if {$flops == $position} break
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { set net [$output getNet] }
    }
}

# the flop's statement in the first netlist
set netlist [lindex $::env(GATESIM_NETLISTS) 0]
set handle [open $netlist]
set text [read $handle]
close $handle

set name [string map {\\ {}} [$inst getName]]
if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { set name "\\$name " }
set start [string first " $name (" $text]
if {$start < 0} { set start [string first " $name  (" $text] }
if {$start < 0} {
    puts "gatesim_cut_scan: [$inst getName] is not in $netlist"
    exit 1
}
set line_start [expr {[string last \n $text $start] + 1}]
set end [string first ";" $text $start]
set statement [string range $text $line_start $end]
if {![regsub {\.SI\([^)]*\)} $statement {.SI(gatesim_cut_scan_in)} statement]} {
    puts "gatesim_cut_scan: no SI connection in the statement of [$inst getName]"
    exit 1
}
set text [string replace $text $line_start $end "wire gatesim_cut_scan_in;\n$statement"]

set handle [open $::env(GATESIM_BAD_NETLIST) w]
puts -nonewline $handle $text
close $handle
puts "gatesim_cut_scan: SI of [$inst getName], flop $position of chain $chain, is cut"
