# scan chains of a linked netlist, traced from scan_in[i] to scan_out[i]
# Writes the length and inversion of every chain as Verilog parameters for the shift bench and exits non-zero on a
# broken chain or a scan flop outside every chain.
suppress_message ORD 2011
source scripts/gatesim/read_netlist.tcl

set block [ord::get_db_block]
set chain_count $::env(GATESIM_CHAINS)
set parameter_file $::env(GATESIM_CHAIN_PARAMETERS)

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc is_scan_flop {master} { regexp {^SDF[HL]x} $master }
proc is_lockup_latch {master} { regexp {^DLLx|^DHLx} $master }
proc is_buffer {master} { regexp {^(BUF|HB[0-9])} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}

# scan-path loads of a net, through buffers and inverters: {kind object inversions}
# A scan-in pin, a lockup latch input or a scan_out port ends the search. Functional loads are not followed.
# A second driver on the path, such as a tie cell left on scan_out, is returned as a fault, because a two-state
# simulator would hide the contention.
proc scan_loads {net inversions} {
    set found {}
    if {$net eq "NULL"} { return $found }
    if {[driver_count $net] != 1} {
        return [list [list fault $net [driver_count $net]]]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [master_of $iterm]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            lappend found [list flop [$iterm getInst] $inversions]
        } elseif {[is_lockup_latch $master] && $pin eq "D"} {
            lappend found [list latch [$iterm getInst] $inversions]
        } elseif {[is_buffer $master]} {
            lappend found {*}[scan_loads [output_net [$iterm getInst]] $inversions]
        } elseif {[is_inverter $master]} {
            lappend found {*}[scan_loads [output_net [$iterm getInst]] [expr {$inversions + 1}]]
        }
    }
    return $found
}

# clock root of a sequential cell: the port reached back through buffers, inverters and clock gates
# Clock nets have thousands of loads, so the root is kept per net.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return unknown }
    set name [$net getName]
    if {![info exists ::clock_roots($name)]} {
        set ::clock_roots($name) [trace_clock $net]
    }
    return $::clock_roots($name)
}

proc trace_clock {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[regexp {^ICGx} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        } else {
            break
        }
    }
    return unknown
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} { incr scan_flops }
}

set failures 0
set lengths {}
set complete {}
set inversions {}
set on_chains 0
array set visited {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set latches 0
    set inverted 0
    set hops 0
    set root ""
    set status broken
    set last "scan_in\[$chain\]"

    while 1 {
        set loads [scan_loads $net 0]
        set faults [lsearch -all -inline -index 0 $loads fault]
        if {[llength $faults]} {
            lassign [lindex $faults 0] kind object drivers
            set reason "net [$object getName] after $last has $drivers drivers"
            break
        }
        if {[llength $loads] == 0} {
            set reason "nothing on the scan path after $last"
            break
        }
        if {[llength $loads] > 1} {
            set reason "the scan path forks after $last into [llength $loads] loads"
            break
        }
        lassign [lindex $loads 0] kind object path_inversions
        incr inverted $path_inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                set reason "$last reaches [$object getName]"
                break
            }
            set status complete
            break
        }
        if {[info exists visited([$object getName])]} {
            set reason "$last feeds [$object getName] again, a loop"
            break
        }
        set visited([$object getName]) $chain
        if {$kind eq "latch"} {
            incr latches
        } else {
            incr length
            incr inverted
            set flop_root [clock_root $object]
            if {$root ne "" && $flop_root ne $root} { incr hops }
            set root $flop_root
        }
        set last [$object getName]
        set net [output_net $object]
    }

    if {$status eq "complete"} {
        incr on_chains $length
        puts "chain $chain: complete, $length flops, $latches lockup latches, $hops clock-tree hops, [expr {$inverted % 2 ? {inverting} : {non-inverting}}]"
        lappend lengths $length
        lappend complete 1
        lappend inversions [expr {$inverted % 2}]
    } else {
        puts "chain $chain: BROKEN after $length flops: $reason"
        lappend lengths $length
        lappend complete 0
        lappend inversions 0
        incr failures
    }
}

if {$on_chains != $scan_flops} {
    puts "scan flops: [expr {$scan_flops - $on_chains}] of $scan_flops are on no complete chain"
    incr failures
} else {
    puts "scan flops: all $scan_flops on the chains"
}

# flat vectors, last chain first, since Icarus takes no array parameters
set handle [open $parameter_file w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam bit \[CHAINS-1:0\] CHAIN_COMPLETE = $chain_count'b[join [lreverse $complete] {}];"
puts $handle "localparam bit \[CHAINS-1:0\] CHAIN_INVERTS = $chain_count'b[join [lreverse $inversions] {}];"
puts $handle "localparam bit \[32*CHAINS-1:0\] CHAIN_LENGTHS = {[join [lmap length [lreverse $lengths] { format "32'd%d" $length }] {, }]};"
close $handle

if {$failures} {
    puts "SCAN TRACE FAIL: $failures faults"
    exit 1
}
puts "SCAN TRACE PASS"
