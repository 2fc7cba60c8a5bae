# scan replacement
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same name and on the same D, CLK and QN
# nets. SE goes to the scan enable. SI takes the flop's own QN until the chains are stitched, so that no input floats
# and no tie cell is needed. The clock gates that synthesis inferred get the scan enable on SE.
proc scan_replace {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set replaced 0
    set gates 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]

        if {[regexp {^ICGx[0-9]+_ASAP7_75t_(L|R|SL)$} $master_name]} {
            set enable_pin [$inst findITerm SE]
            $enable_pin disconnect
            $enable_pin connect $enable_net
            incr gates
            continue
        }

        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set data [[$inst findITerm D] getNet]
        set clock [[$inst findITerm CLK] getNet]
        set output [[$inst findITerm QN] getNet]
        set module [$inst getModule]

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        if {$module ne "NULL" && $module ne [$block getTopModule]} {
            $module addInst $scan_inst
        }
        [$scan_inst findITerm D] connect $data
        [$scan_inst findITerm CLK] connect $clock
        [$scan_inst findITerm QN] connect $output
        [$scan_inst findITerm SE] connect $enable_net
        [$scan_inst findITerm SI] connect $output
        incr replaced
    }

    remove_idle_ties
    puts "scan_replace: $replaced flops, $gates clock gates on $scan_enable"
    return $replaced
}

# clock gates held open
# Logic optimization after clock gating can reduce an enable to a constant 1. Such a gate saves nothing, and OpenSTA
# passes no clock edge through it, so its flops are joined to the gate's clock and the gate is removed.
proc remove_open_clock_gates {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^ICGx[0-9]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} continue
        set enable [[$inst findITerm ENA] getNet]
        set tied 0
        foreach pin [$enable getITerms] {
            if {[string match TIEHI* [[[$pin getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} continue

        set clock [[$inst findITerm CLK] getNet]
        set gated [[$inst findITerm GCLK] getNet]
        foreach pin [$gated getITerms] {
            if {[$pin getInst] eq $inst} continue
            $pin disconnect
            $pin connect $clock
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $gated
        incr removed
    }
    remove_idle_ties
    puts "remove_open_clock_gates: $removed clock gates"
    return $removed
}

# tie cells left driving nothing
proc remove_idle_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net NULL
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { set net [$pin getNet] }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
    }
}

# clock tree of a register
# A tree is the clock port that a register hangs on, with the explicit per-vault gate if one lies between. The gates
# that synthesis inferred are leaves of their tree and don't count.
proc clock_tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [string trim "[$bterm getName] $gate"]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            if {$gate eq "" && [string match *u_clock_gate* [$driver_inst getName]]} {
                set gate [$driver_inst getName]
            }
            set net [[$driver_inst findITerm CLK] getNet]
            continue
        }
        set net NULL
        foreach pin [$driver_inst getITerms] {
            if {[$pin isInputSignal]} { set net [$pin getNet] }
        }
    }
    error "clock_tree_of: no clock port behind [$inst getName]"
}

# serpentine order through horizontal stripes, so that each hop is short
proc serpentine {insts stripe} {
    set stripe [expr {int($stripe * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $stripe}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# scan elements in the level's tree order, with the CLK_V branch behind a vault's gate after the CLK_V trunk
proc tree_rank {tree} {
    set rank [lsearch -exact $::scan_tree_order [lindex $tree 0]]
    if {$rank < 0} { error "tree_rank: unknown clock tree $tree" }
    return [expr {$rank + [llength $tree] - 1}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port_net: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# a net of its own for an output port, which synthesis may have tied together with other constant outputs
proc take_port_net {name net_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "take_port_net: no port $name" }
    if {[$bterm getNet] ne "NULL"} { $bterm disconnect }
    set net [odb::dbNet_create $block $net_name]
    $bterm connect $net
    return $net
}

proc add_lockup {name clock_net data_net near} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $data_net
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    lassign [$near getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

# one chain segment: registers in the given order, a lockup latch at each change of tree and at the end
# Each latch is transparent while its launching clock is low, so the next tree captures half a period later.
# Returns the net that leaves the segment.
proc stitch_segment {name input_net registers} {
    set net $input_net
    set previous ""
    set count 0
    foreach inst $registers {
        set tree [clock_tree_of $inst]
        if {$previous ne "" && [clock_tree_of $previous] ne $tree} {
            set net [add_lockup ${name}_lockup_$count [[$previous findITerm CLK] getNet] $net $previous]
            incr ::scan_lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        set previous $inst
        incr count
    }
    if {$previous ne ""} {
        set net [add_lockup ${name}_lockup_end [[$previous findITerm CLK] getNet] $net $previous]
        incr ::scan_lockups
    }
    return $net
}

proc is_first_sync_stage {inst} {
    return [string match *_sync.stage1* [$inst getName]]
}

# the second stage of a synchronizer: the one flop whose D its first stage's output reaches through at most three
# gates (an inverter, the second stage's synchronous reset). A first stage feeds its second stage and nothing else,
# so any other outcome leaves the stage unpaired.
proc sync_partner {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        set flops {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set load [$pin getInst]
                if {$load eq $inst || [dict exists $seen $load]} continue
                dict set seen $load 1
                set master [$load getMaster]
                if {[string match SDFH* [$master getName]]} {
                    if {[[$pin getMTerm] getName] eq "D"} { lappend flops $load }
                    continue
                }
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        if {[llength $flops] == 1 && [llength $next] == 0} { return [lindex $flops 0] }
        if {[llength $flops] > 0} { return "" }
        set nets $next
    }
    return ""
}

# Synchronizer first stages are taken out of the order, to be stitched right ahead of their own second stage, so that
# a first stage never feeds a lockup latch or the end of a chain. Returns the remaining order and a dictionary from
# each second stage to its first stages.
proc take_first_stages {registers} {
    set present [dict create]
    foreach inst $registers { dict set present $inst 1 }
    set ahead [dict create]
    set remaining {}
    set unpaired 0
    foreach inst $registers {
        if {[is_first_sync_stage $inst]} {
            set partner [sync_partner $inst]
            if {$partner ne "" && [dict exists $present $partner] && ![is_first_sync_stage $partner]} {
                dict lappend ahead $partner $inst
                continue
            }
            incr unpaired
        }
        lappend remaining $inst
    }
    incr ::scan_unpaired_stages $unpaired
    return [list $remaining $ahead]
}

proc put_first_stages {registers ahead} {
    set ordered {}
    foreach inst $registers {
        if {[dict exists $ahead $inst]} { lappend ordered {*}[dict get $ahead $inst] }
        lappend ordered $inst
    }
    return $ordered
}

# registers of the level, sorted by tree
proc scan_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend registers $inst
        }
    }
    return $registers
}

proc sort_by_tree {registers stripe} {
    set by_rank [dict create]
    foreach inst $registers {
        dict lappend by_rank [tree_rank [clock_tree_of $inst]] $inst
    }
    set ordered {}
    foreach rank [lsort -integer [dict keys $by_rank]] {
        lappend ordered {*}[serpentine [dict get $by_rank $rank] $stripe]
    }
    return $ordered
}

# keep a synchronizer's first stage off the end of a segment
proc settle_segment_end {registers} {
    set last [expr {[llength $registers] - 1}]
    for {set index $last} {$index > 0 && [is_first_sync_stage [lindex $registers $index]]} {incr index -1} {}
    if {$index != $last} {
        set moved [lindex $registers $index]
        set registers [lreplace $registers $index $index]
        lappend registers $moved
    }
    return $registers
}

# move the driver of a new net onto an existing one, such as an output port's
proc redirect_driver {source_net target_net} {
    foreach pin [$source_net getITerms] {
        if {[$pin isOutputSignal]} {
            $pin disconnect
            $pin connect $target_net
        }
    }
    odb::dbNet_destroy $source_net
}

proc chain_slices {registers count} {
    set size [expr {([llength $registers] + $count - 1) / $count}]
    set slices {}
    for {set index 0} {$index < $count} {incr index} {
        lappend slices [lrange $registers [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    }
    return $slices
}

# stitching of a block's chains, from scan_in[N] to scan_out[N]
proc scan_stitch_block {chains stripe} {
    set ::scan_lockups 0
    set registers [sort_by_tree [scan_registers] $stripe]
    set chain 0
    foreach slice [chain_slices $registers $chains] {
        set segment [settle_segment_end $slice]
        set output [stitch_segment scan$chain [port_net scan_in\[$chain\]] $segment]
        redirect_driver $output [take_port_net scan_out\[$chain\] scan${chain}_out]
        puts "scan_stitch: chain $chain, [llength $segment] registers"
        incr chain
    }
    remove_idle_ties
    puts "scan_stitch: [llength $registers] registers, $::scan_lockups lockup latches"
}

# stitching of the top: chain N runs through a share of the top's registers near vault N, then through vault N's
# chains in series. Each synchronizer's first stage is stitched right ahead of its second stage, since the top's
# chains change tree often among its many synchronizers and a first stage must feed nothing else (quadrant-signoff-2).
# The vault's chains keep their plain order, in which no first stage meets a hop (vault-signoff-4). The partitions are the blocks with scan ports, which the register files lack.
proc scan_stitch_top {block_chains stripe} {
    set ::scan_lockups 0
    set block [ord::get_db_block]
    set registers [scan_registers]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_in\[0\]] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend blocks [list $x $inst]
        }
    }
    set blocks [lmap item [lsort -integer -index 0 $blocks] { lindex $item 1 }]
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $registers { list [lindex [$inst getLocation] 0] $inst }]] {
        lindex $item 1
    }]

    set ::scan_unpaired_stages 0
    lassign [take_first_stages $by_x] by_x ahead
    set slices [chain_slices $by_x [llength $blocks]]
    foreach slice $slices partition $blocks {
        regexp {([0-9]+)$} [$partition getName] -> chain
        set segment [settle_segment_end [put_first_stages [sort_by_tree $slice $stripe] $ahead]]
        set net [stitch_segment scan$chain [port_net scan_in\[$chain\]] $segment]

        for {set index 0} {$index < $block_chains} {incr index} {
            set scan_input [$partition findITerm scan_in\[$index\]]
            $scan_input disconnect
            $scan_input connect $net
            set net [odb::dbNet_create $block scan${chain}_[$partition getName]_$index]
            [$partition findITerm scan_out\[$index\]] connect $net
        }
        redirect_driver $net [take_port_net scan_out\[$chain\] scan${chain}_out]
        puts "scan_stitch: chain $chain, [llength $segment] registers and [$partition getName]"
    }
    remove_idle_ties
    puts "scan_stitch: [llength $registers] registers, $::scan_lockups lockup latches,\
        [dict size $ahead] synchronizers stitched first stage to second, $::scan_unpaired_stages first stages unpaired"
}
