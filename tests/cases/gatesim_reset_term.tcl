# copy of a netlist in which control flops lose their reset term
# The flops are named by GATESIM_FLOP (a pattern on instance names), or else it is the one behind output GATESIM_PORT.
# Every pin of its next-state logic that sees the reset is tied to the reset's inactive level.
suppress_message ORD 2011
source scripts/gatesim/read_netlist.tcl

set block [ord::get_db_block]
set reset_name $::env(GATESIM_RESET)

proc master_of {inst} { [$inst getMaster] getName }
proc is_flop {inst} { regexp {^(SDF[HL]|DFF[HL]Q)} [master_of $inst] }
proc is_buffer {inst} { regexp {^(BUF|HB[0-9])} [master_of $inst] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [master_of $inst] }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# reset nets and their level while the reset is released, through buffers, inverters and synchronizer flops
set inactive([[$block findBTerm $reset_name] getNet]) 1
set frontier [list [[$block findBTerm $reset_name] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $inst]} {
                set level $inactive($net)
            } elseif {[is_inverter $inst] || ([is_flop $inst] && $pin eq "D")} {
                set level [expr {!$inactive($net)}]
            } else {
                continue
            }
            set load [output_net $inst]
            if {$load eq "NULL" || [info exists inactive($load)]} continue
            set inactive($load) $level
            lappend next $load
        }
    }
    set frontier $next
}

# the flops, by name or behind the port
set flops {}
set net NULL
if {[info exists ::env(GATESIM_FLOP)]} {
    set target "$::env(GATESIM_FLOP)"
    foreach inst [$block getInsts] {
        if {[string match $::env(GATESIM_FLOP) [$inst getName]] && [is_flop $inst]} {
            lappend flops $inst
        }
    }
} else {
    set target $::env(GATESIM_PORT)
    set net [[$block findBTerm $target] getNet]
}
for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    if {[is_flop $inst]} {
        lappend flops $inst
        break
    }
    if {![is_buffer $inst] && ![is_inverter $inst]} break
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
}
if {[llength $flops] == 0} {
    puts "gatesim_reset_term: no flop found for $target"
    exit 1
}

# reset pins in the flops' next-state logic, up to the flops and ports that feed it
set tied {}
set frontier [lmap flop $flops { [$flop findITerm D] getNet }]
array set seen {}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set source [driver $net]
        if {$source eq "NULL"} continue
        set inst [$source getInst]
        if {[is_flop $inst] || [info exists seen([$inst getName])]} continue
        set seen([$inst getName]) 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {$input eq "NULL"} continue
            if {[info exists inactive($input)]} {
                lappend tied [list $iterm $inactive($input)]
            } else {
                lappend next $input
            }
        }
    }
    set frontier $next
}
if {[llength $tied] == 0} {
    puts "gatesim_reset_term: no reset term found for $target"
    exit 1
}

# tie cells for the inactive levels
set library [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set tie_high [odb::dbInst_create $block $library gatesim_reset_term_tie_high]
set high_net [odb::dbNet_create $block gatesim_reset_term_high]
[$tie_high findITerm H] connect $high_net
set library [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie_low [odb::dbInst_create $block $library gatesim_reset_term_tie_low]
set low_net [odb::dbNet_create $block gatesim_reset_term_low]
[$tie_low findITerm L] connect $low_net

foreach entry $tied {
    lassign $entry iterm level
    puts "gatesim_reset_term: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] tied [expr {$level ? {high} : {low}}]"
    $iterm disconnect
    $iterm connect [expr {$level ? $high_net : $low_net}]
}
foreach flop $flops {
    puts "gatesim_reset_term: flop [$flop getName] loses its reset"
}
puts "gatesim_reset_term: [llength $tied] reset pins tied"
write_verilog $::env(GATESIM_BAD_NETLIST)
