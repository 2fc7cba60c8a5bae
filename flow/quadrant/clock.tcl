# clock tree
# Clock wires are estimated on M5 and the tree uses large buffers in the flops' flavour, as in the vault. The tree's
# nets take the default rule, since global routing gave up the double-spaced roots in the packer one by one.
set_wire_rc -clock -layer M5
set clock_buffer_suffix _ASAP7_75t_[vt_suffix $flop_vt]
set delay_cell BUFx2$clock_buffer_suffix
set tap_cell BUFx12f$clock_buffer_suffix
set chain_tap_cell BUFx4$clock_buffer_suffix
set block [ord::get_db_block]

# vault insertion delay, midway between the shortest and longest clock paths that its Liberty states for clk_v
set handle [open [lindex [block_libs SS $blocks] 0]]
set liberty [read $handle]
close $handle
set clk_v_pin [string range $liberty [string first {pin("clk_v")} $liberty] end]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clk_v_pin -> vault_min_path
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clk_v_pin -> vault_max_path
set vault_insertion [expr {($vault_min_path + $vault_max_path) / 2}]

# Each vault's port registers must arrive within 15 ps of the top's own registers (review R10), and they come late
# in the vault's tree. The vault pins are aimed with the port registers' arrival that the vault's view states.
source [file join $::env(FLOW_BUILD) vault vault_SS_ports.tcl]
# The routed repair trims each vault pin again by its hang buffer's size and flavour, which can take a pin up to
# 18 ps later but only 4 ps earlier, so the pins are aimed 8 ps early here.
set vault_pin_lead 8.0
puts [format "clock: vault insertion %.1f to %.1f ps, port registers at %.1f ps" $vault_min_path $vault_max_path \
    $vault_port_latency]

# clock gates split ahead of the tree
# The tree puts an inferred gate ahead of its registers by the depth of its own subtree, about 230 ps for 256
# registers, and the gate's enable loses that time. A gate whose enable has under 200 ps of slack with ideal
# clocks is split into copies of at most 32 registers each, placed among them, so that each copy stands close
# to its registers in the tree. The copies share the enable, which repair then buffers.
set gate_split_slack 200.0
set gate_group 32
proc bisect {sinks} {
    if {[llength $sinks] <= $::gate_group} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]]
}
set split_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match u_column*.u_clock_gate.u_icg $name]} continue
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {$slack eq "INF" || $slack >= $gate_split_slack} continue
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set groups [bisect $sinks]
    if {[llength $groups] < 2} continue
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split[incr split_gates]]
        foreach term {CLK ENA SE} {
            set net [[$inst findITerm $term] getNet]
            if {$net ne "NULL"} { [$copy findITerm $term] connect $net }
        }
        set gated [odb::dbNet_create $block ${name}_split${split_gates}_gclk]
        $gated setSigType CLOCK
        [$copy findITerm GCLK] connect $gated
        set xs {}
        set ys {}
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $gated
            lappend xs $x
            lappend ys $y
        }
        $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $copy setPlacementStatus PLACED
    }
    puts [format "clock: gate %s enable at %.1f ps, split into %d" $name $slack [llength $groups]]
}
if {$split_gates} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    repair_design
    detailed_placement
    estimate_parasitics -placement
}
puts "clock: $split_gates gate copies"

# macro clock pins off the tree
# The tree builder puts the SRAMs and the vaults on one macro tree with the clock gates, clocks the SRAMs far from
# their flops, and balances each vault to the longest clock path of its Liberty and both edges. Their clock pins are
# taken off here and hung on the finished tree below, each at the arrival that it needs.
set vault_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "mvc_vault"} {
        set iterm [$inst findITerm clk_v]
        regexp {(\d+)$} [$inst getName] -> index
        dict set vault_pins $index [list $iterm [$iterm getNet]]
        $iterm disconnect
    } elseif {[string match fakeregfile* $master]} {
        foreach term {wclk rclk} {
            set iterm [$inst findITerm $term]
            lappend sram_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

clock_tree_synthesis \
    -root_buf BUFx12f$clock_buffer_suffix \
    -buf_list [list BUFx4$clock_buffer_suffix BUFx8$clock_buffer_suffix BUFx12f$clock_buffer_suffix] \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrivals
# A pin's arrival is the rising edge midway between early and late, as the port budgets count it. Only the slow
# corner counts, which the session names SS once the fast one is loaded too.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner ::arrival_clock]} continue
            if {$corner ni {default SS}} continue
            lappend [expr {$side eq "min" ? "early" : "late"}] [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    if {![llength $early] || ![llength $late]} { return "" }
    return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
}

proc iterm_arrival {iterm} {
    return [arrival [get_pins [$iterm getName]]]
}

proc update_arrivals {} {
    estimate_parasitics -placement
    worst_slack -max
    worst_slack -min
    set ::register_arrival {}
    set ::register_clock {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getInst] isBlock]} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        dict set ::register_arrival $iterm $time
        dict set ::register_clock $iterm $::arrival_clock
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# the net on a cell's output, or an empty list where none is connected
proc output_net {inst} {
    set net [[$inst getFirstOutput] getNet]
    return [expr {$net eq "NULL" ? {} : $net}]
}

proc loads_below {inst} {
    set net [output_net $inst]
    return [expr {$net eq "" ? {} : [loads $net]}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# register clock pins below a load pin, through buffers and clock gates
proc registers_below {iterm} {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_gate $inst]} {
        return [concat {*}[lmap load [loads_below $inst] { registers_below $load }]]
    }
    if {[dict exists $::register_arrival $iterm]} { return [list $iterm] }
    return {}
}

proc mean_arrival {registers} {
    return [mean [lmap iterm $registers { dict get $::register_arrival $iterm }]]
}

# nets of a tree below a net, through buffers only
proc tree_nets {net} {
    set nets [list $net]
    foreach load [loads $net] {
        set inst [$load getInst]
        if {[is_buffer $inst] && [output_net $inst] ne ""} {
            lappend nets {*}[tree_nets [output_net $inst]]
        }
    }
    return $nets
}

# a pin's place in um, held inside the core for the cells placed there
proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] isBlock]} { set box [$iterm getBBox] }
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / $::microns}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / $::microns}]
    return [list $x $y]
}
set microns [expr {double([$block getDbUnitsPerMicron])}]

# count delay cells in front of the loads, which must share one net, at the net's driver
# The cell next to the loads is a large buffer where it drives several, so that it drives them as the tree's own
# buffer did.
proc insert_chain {loads count name} {
    set net [[lindex $loads 0] getNet]
    set driver [$net getFirstOutput]
    lassign [location [expr {$driver eq "NULL" ? [lindex $loads 0] : $driver}]] x y
    set pins [lmap load $loads { get_pins [$load getName] }]
    for {set step 0} {$step < $count} {incr step} {
        set cell [expr {[llength $pins] > 1 ? $::tap_cell : $::delay_cell}]
        if {[llength $pins] > 1} {
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
                -location [list $x $y] -buffer_name ${name}_$step -net_name ${name}_$step
        } else {
            insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                -buffer_name ${name}_$step -net_name ${name}_$step
        }
        set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
        [output_net $buffer] setSigType CLOCK
        set loads [list [$buffer findITerm A]]
        set pins [list [get_pins [$buffer getName]/A]]
    }
}

# a pin hung from the tap net through its own buffer, which stands at the tap's driver so that the tree sees only
# its input
proc hang {iterm net name} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::tap_cell] $name]
    set stub [odb::dbNet_create $::block ${name}_clk]
    $stub setSigType CLOCK
    $iterm connect $stub
    [$buffer findITerm Y] connect $stub
    [$buffer findITerm A] connect $net
    lassign [location $iterm] x y
    $buffer setLocation [expr {round($x * $::microns)}] [expr {round($y * $::microns)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc move_tap {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    # a delay cell that takes a tap drives more than its chain, and a BUFx2 there broke the clock slew limit
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::delay_cell} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster $::chain_tap_cell]
    }
    lassign [location [$net getFirstOutput]] x y
    $buffer setLocation [expr {round($x * $::microns)}] [expr {round($y * $::microns)}]
    $buffer setPlacementStatus PLACED
}

proc distance {from to} {
    lassign [location $from] x0 y0
    lassign [location $to] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# The tap buffer's wire to its pin, fitted to the arrivals at SS behind a BUFx12f over 30 to 290 um.
proc wire_delay {driver iterm} {
    set length [distance $driver $iterm]
    return [expr {0.65 * $length + 0.0018 * $length ** 2}]
}

# the delay through the tap buffer to its pin, with the wire taken out
proc seen_offset {buffer iterm} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    return [expr {[iterm_arrival $iterm] - [iterm_arrival $driver] - [wire_delay $driver $iterm]}]
}

# the tap whose driver's arrival, plus the buffer and the wire to the pin, comes closest to the target
# the tap whose driver's arrival, plus the buffer and the wire to the pin, comes closest to the target, as
# {net error}
proc nearest_time {nets iterm target offset} {
    set best [list "" 1e9]
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match clk*_hang* [[$driver getInst] getName]]} continue
        set time [iterm_arrival $driver]
        if {$time eq ""} continue
        set error [expr {abs($time + $offset + [wire_delay $driver $iterm] - $target)}]
        if {$error < [lindex $best 1]} { set best [list $net $error] }
    }
    return $best
}

# Taps within 60 um are preferred, since the wire model is rough beyond that; a farther tap is taken where no near
# one comes within 10 ps.
proc best_tap_choice {nets iterm target offset} {
    set near [lmap net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [distance $driver $iterm] > 60.0} continue
        set net
    }]
    set best [nearest_time $near $iterm $target $offset]
    if {[lindex $best 1] > 10.0} {
        set far [nearest_time $nets $iterm $target $offset]
        if {[lindex $far 1] < [lindex $best 1]} { set best $far }
    }
    return $best
}

proc best_tap {nets iterm target offset} {
    return [lindex [best_tap_choice $nets $iterm $target $offset] 0]
}

# a clock pin hung from a tap nearer the goal, where one comes at least 5 ps nearer than the pin is now
proc advance_pin {clock_pin nets goal name} {
    set error [expr {abs([iterm_arrival $clock_pin] - $goal)}]
    lassign [best_tap_choice $nets $clock_pin $goal $::tap_delay] tap tap_error
    if {$tap eq "" || $tap_error > $error - 5.0} { return 0 }
    set buffer [hang $clock_pin [$clock_pin getNet] $name]
    move_tap $buffer $tap
    return 1
}

# latency balancer
# The tree builder's latency balancer adds delay buffers from its own estimates, some of them ahead of the column
# gates. They are taken out, and each branch is brought to its clock's target from the arrivals instead.
foreach inst [$block getInsts] {
    if {![string match delaybuf_*_CLK_V [$inst getName]] && ![string match delaybuf_*_CLK_Q [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    if {$output ne ""} {
        foreach load [loads $output] {
            $load disconnect
            $load connect $input
        }
        odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
}
update_arrivals

proc reaches_gate {iterm} {
    set inst [$iterm getInst]
    if {[is_gate $inst]} { return 1 }
    if {![is_buffer $inst]} { return 0 }
    foreach load [loads_below $inst] {
        if {[reaches_gate $load]} { return 1 }
    }
    return 0
}

# branches as {name loads}: the tree behind each clock gate, and each part of the trunk that reaches no gate
# Delay behind a gate leaves its clock pin early for the enable, and lets a vault hang between gate and delay.
proc branches {net} {
    set branches {}
    set own {}
    foreach load [loads $net] {
        set inst [$load getInst]
        if {[is_gate $inst]} {
            set gate_net [output_net $inst]
            if {$gate_net ne "" && [llength [registers_below $load]]} { lappend branches [list [$inst getName] [loads $gate_net]] }
        } elseif {[reaches_gate $load]} {
            if {[is_buffer $inst]} { lappend branches {*}[branches [output_net $inst]] }
        } elseif {[llength [registers_below $load]]} {
            lappend own $load
        }
    }
    if {[llength $own]} { lappend branches [list [$net getName] $own] }
    return $branches
}

proc branch_registers {branch_loads} {
    return [concat {*}[lmap load $branch_loads { registers_below $load }]]
}

# A branch whose registers spread over more than 25 ps is split into the subtrees of its buffers, so that the
# builder's own unbalanced subtrees get delay apart.
proc refine {branch} {
    lassign $branch name branch_loads
    set times [lmap iterm [branch_registers $branch_loads] { dict get $::register_arrival $iterm }]
    if {![llength $times]} { return {} }
    if {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] <= 25.0} { return [list $branch] }
    set parts {}
    set own {}
    foreach load $branch_loads {
        set net [output_net [$load getInst]]
        if {[is_buffer [$load getInst]] && $net ne ""} {
            lappend parts {*}[refine [list [$net getName] [loads $net]]]
        } elseif {[llength [registers_below $load]]} {
            lappend own $load
        }
    }
    if {[llength $own]} { lappend parts [list $name $own] }
    return $parts
}

# An inferred gate takes its branch's delay ahead of its clock pin, so that the pin is as late as the registers that
# launch its enable (quadrant-cts-1: a chain behind the link port's skid gate cost its enable 136 ps). A column gate
# keeps the delay behind it, since its vault hangs between gate and delay.
proc inferred_gate {branch} {
    set inst [$::block findInst [lindex $branch 0]]
    if {$inst eq "NULL" || ![is_gate $inst]} { return "" }
    if {[string match u_column*.u_clock_gate.u_icg [$inst getName]]} { return "" }
    return $inst
}

proc chain_loads {branch} {
    set gate [inferred_gate $branch]
    if {$gate ne ""} { return [list [$gate findITerm CLK]] }
    return [lindex $branch 1]
}

proc split_branch {branch} {
    if {[inferred_gate $branch] ne ""} { return [list $branch] }
    return [refine $branch]
}

proc branch_mean {branch} {
    return [mean_arrival [branch_registers [lindex $branch 1]]]
}

# A gate whose registers arrive after the target has its clock pin hung earlier on the trunk.
proc advance_gates {branches trunk target} {
    set nets [tree_nets $trunk]
    set count 0
    foreach branch $branches {
        set gate [[lindex [lindex $branch 1] 0] getNet]
        set gate [[$gate getFirstOutput] getInst]
        if {![is_gate $gate]} continue
        set late [expr {[branch_mean $branch] - $target}]
        if {$late <= 0} continue
        set clock_pin [$gate findITerm CLK]
        set goal [expr {[iterm_arrival $clock_pin] - $late}]
        set buffer [hang $clock_pin [$clock_pin getNet] clkgate_hang[incr ::gate_count]]
        move_tap $buffer [best_tap $nets $clock_pin $goal $::tap_delay]
        incr count
    }
    return $count
}

# chains sized from a delay cell of 20 ps, a little over its delay, so that they fall short; returns the state that
# trim needs
proc chains {clock branches target} {
    set state {}
    set index 0
    foreach branch $branches {
        lassign $branch name branch_loads
        set registers [branch_registers $branch_loads]
        set before [mean_arrival $registers]
        set count [expr {int(($target - $before) / 20.0)}]
        if {$count > 0} { insert_chain [chain_loads $branch] $count clkdelay_${clock}_$index }
        lappend state [list $registers $before $count]
        incr index
    }
    return $state
}

# the cells that the arrivals still call for, at the delay that the first chain showed
proc trim {clock branches state target} {
    set index 0
    set total 0
    foreach branch $branches entry $state {
        lassign $branch name branch_loads
        lassign $entry registers before count
        set after [mean_arrival $registers]
        set step [expr {$count > 0 ? max(10.0, ($after - $before) / $count) : 17.0}]
        set extra [expr {max(0, round(($target - $after) / $step))}]
        if {$extra > 0} { insert_chain [chain_loads $branch] $extra clkdelay_${clock}_${index}_trim }
        incr total [expr {$count + $extra}]
        incr index
    }
    puts [format "clock: %s aimed at %.1f ps, %d branches, %d delay cells" $clock $target [llength $branches] $total]
}

# CLK_V
# The registers of the quadrant, every vault's included, are brought to one arrival. The column gates sit early on
# the trunk, so that a vault hung just behind its gate meets that arrival through its own insertion delay. The tap
# buffer takes about 30 ps behind a delay cell.
set tap_delay 30.0
set gate_count 0
set column_gates {}
foreach index [dict keys $vault_pins] {
    dict set column_gates $index [$block findInst u_column$index.u_clock_gate.u_icg]
}

# The builder clocks the column gates 211 to 258 ps after the pin, and a gate of the smallest size takes up to
# 65 ps more under its branch. The vaults hang behind the gates, so that delay set the quadrant's insertion delay
# (quadrant-route-7: 646.7 ps at SS against 600). The gates take a larger size, and each is hung from the trunk
# nearer the arrival of the earliest one where a tap allows. A trunk of the gates' own, with large buffers every
# 80 um, reached the outer gates no sooner than the builder's tree.
set column_gate_master [[ord::get_db] findMaster ICGx4$clock_buffer_suffix]
dict for {index gate} $column_gates {
    $gate swapMaster $column_gate_master
}
update_arrivals
set gate_clock_arrivals [lmap gate [dict values $column_gates] { iterm_arrival [$gate findITerm CLK] }]
set gate_goal [tcl::mathfunc::min {*}$gate_clock_arrivals]
set clk_v_nets [tree_nets [$block findNet clk_v]]
dict for {index gate} $column_gates {
    advance_pin [$gate findITerm CLK] $clk_v_nets $gate_goal clkgate_hang[incr gate_count]
}
detailed_placement
update_arrivals
puts "clock: column gate clock pins at [lmap gate [dict values $column_gates] { format %.1f [iterm_arrival [$gate findITerm CLK]] }] ps"
set gate_arrivals [lmap gate [dict values $column_gates] { iterm_arrival [$gate findITerm GCLK] }]
puts "clock: column gates at [lmap time $gate_arrivals { format %.1f $time }] ps"
set target_v [expr {[tcl::mathfunc::max {*}$gate_arrivals] + $tap_delay + $vault_port_latency}]
set branches_v [concat {*}[lmap branch [branches [$block findNet clk_v]] { split_branch $branch }]]
foreach branch $branches_v {
    set target_v [expr {max($target_v, [branch_mean $branch])}]
}
set state_v [chains CLK_V $branches_v $target_v]

# CLK_Q
# The target is the slowest branch that reaches no gate. Gates whose trees come later are moved up the trunk.
# The builder clocks the packer's dense leaves up to 346 ps after the pin, and the spread of the leaves and of the
# routed wires took the latest register 32 ps past the target (quadrant-route-7: 378.5 ps at SS against 350). A
# leaf whose registers come after 300 ps has its buffer hung earlier on the trunk.
set clock_q_latest 300.0
set clk_q [$block findNet clk_q]
set branches_q [concat {*}[lmap branch [branches $clk_q] { split_branch $branch }]]
set clk_q_nets [tree_nets $clk_q]
set advanced_leaves 0
foreach branch $branches_q {
    lassign $branch name branch_loads
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [loads $net]] != [llength $branch_loads]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set late [expr {[branch_mean $branch] - $clock_q_latest}]
    if {$late <= 5.0} continue
    set clock_pin [[$driver getInst] findITerm A]
    incr advanced_leaves [advance_pin $clock_pin $clk_q_nets [expr {[iterm_arrival $clock_pin] - $late}] \
        clkleaf_hang[incr gate_count]]
}
if {$advanced_leaves} {
    detailed_placement
    update_arrivals
}
set target_q 0.0
foreach branch $branches_q {
    set gate [[[[lindex [lindex $branch 1] 0] getNet] getFirstOutput] getInst]
    if {![is_gate $gate] && [branch_mean $branch] > $target_q} {
        set target_q [branch_mean $branch]
        set latest_q [lindex $branch 0]
    }
}
puts [format "clock: %d CLK_Q leaves hung earlier, the latest branch %s at %.1f ps" $advanced_leaves $latest_q $target_q]
if {[advance_gates $branches_q $clk_q $target_q]} {
    update_arrivals
}
foreach branch $branches_q {
    set target_q [expr {max($target_q, [branch_mean $branch])}]
}
set state_q [chains CLK_Q $branches_q $target_q]

# CLK_R
# The builder delays the ring node's free-running registers to the vaults' clk_r pins and leaves the branch
# behind the node's inferred gate about 180 ps earlier, which made hold misses of up to 92 ps on its scan hops
# (quadrant-signoff-3). Every branch is brought to the latest one.
set branches_r [concat {*}[lmap branch [branches [$block findNet clk_r]] { split_branch $branch }]]
set target_r 0.0
foreach branch $branches_r {
    set target_r [expr {max($target_r, [branch_mean $branch])}]
}
set state_r [chains CLK_R $branches_r $target_r]

# macro clock pins
# Each vault's clk_v pin hangs behind its gate where its registers meet the quadrant's registers. Each SRAM clock
# pin hangs on its own tree 40 ps ahead of the registers that launch its inputs, which covers its 50 ps hold without
# buffers. They are hung before the chains are trimmed, so that the trim sees their load.
update_arrivals
set sram_lead 40.0
dict for {index pin} $vault_pins {
    lassign $pin iterm net
    set buffer [hang $iterm $net clkvault_hang$index]
    move_tap $buffer [best_tap [tree_nets $net] $iterm [expr {$target_v - $vault_port_latency - $vault_pin_lead}] $tap_delay]
    dict set vault_buffers $index $buffer
}

proc tree_clock {net} {
    foreach load [loads $net] {
        foreach register [registers_below $load] { return [dict get $::register_clock $register] }
    }
}

set sram_count 0
foreach pin $sram_pins {
    lassign $pin iterm net
    set goal [expr {([tree_clock $net] eq "CLK_V" ? $target_v : $target_q) - $sram_lead}]
    set buffer [hang $iterm $net clksram_hang[incr sram_count]]
    move_tap $buffer [best_tap [tree_nets $net] $iterm $goal $tap_delay]
    dict set sram_buffers $iterm [list $buffer $net]
}

detailed_placement
update_arrivals
trim CLK_V $branches_v $state_v $target_v
trim CLK_Q $branches_q $state_q $target_q
trim CLK_R $branches_r $state_r $target_r
detailed_placement
update_arrivals

# chains past their target
# Legalization spreads a chain's cells, which stand on one spot when inserted, and the longer wires took some
# branches 35 to 40 ps past their target. Such a branch loses the first cell of its chain, once in each round.
proc remove_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    if {$output ne ""} {
        foreach load [loads $output] {
            $load disconnect
            $load connect $input
        }
        odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
}

proc first_chain_cell {branch} {
    set first ""
    set net [[lindex [chain_loads $branch] 0] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]]} break
        set first [$driver getInst]
        set net [[$first findITerm A] getNet]
    }
    return $first
}

proc shorten_chains {clock branches target} {
    set removed 0
    foreach branch $branches {
        if {[branch_mean $branch] <= $target + 10.0} continue
        set cell [first_chain_cell $branch]
        if {$cell eq ""} continue
        remove_cell $cell
        incr removed
    }
    puts "clock: $clock chains shortened by $removed cells"
    return $removed
}

foreach round {1 2} {
    set removed [shorten_chains CLK_V $branches_v $target_v]
    incr removed [shorten_chains CLK_Q $branches_q $target_q]
    incr removed [shorten_chains CLK_R $branches_r $target_r]
    if {!$removed} break
    detailed_placement
    update_arrivals
}

# macro clock pins, against the arrivals
# A vault launching into an SRAM counts with its insertion delay.
proc launch_mean {iterm clock} {
    set inst [$iterm getInst]
    set inputs [expr {[[$iterm getMTerm] getName] eq "wclk" ? {wen_in waddr_in* wdata_in* wmask_in*} : {ren_in raddr_in*}}]
    set pins {}
    foreach input $inputs { lappend pins {*}[get_pins -quiet [$inst getName]/$input] }
    set times {}
    foreach start [get_fanin -to $pins -flat -startpoints_only] {
        set db [sta::sta_to_db_pin $start]
        if {$db eq "NULL" || $db eq ""} continue
        if {[[[$db getInst] getMaster] getName] eq "mvc_vault"} {
            if {$clock eq "CLK_V"} {
                dict set times [$db getInst] [expr {[iterm_arrival [[$db getInst] findITerm clk_v]] + $::vault_port_latency}]
            }
        } elseif {[dict exists $::register_arrival $db] && [dict get $::register_clock $db] eq $clock} {
            dict set times $db [dict get $::register_arrival $db]
        }
    }
    return [mean [dict values $times]]
}

proc retap_vaults {} {
    set registers [lmap pin [all_registers -clock_pins -clock CLK_V] { sta::sta_to_db_pin $pin }]
    set registers [lmap iterm $registers { if {![dict exists $::register_arrival $iterm]} continue; set iterm }]
    set mean [mean_arrival $registers]
    dict for {index buffer} $::vault_buffers {
        lassign [dict get $::vault_pins $index] iterm net
        set goal [expr {$mean - $::vault_port_latency - $::vault_pin_lead}]
        if {abs([iterm_arrival $iterm] - $goal) > 5.0} {
            move_tap $buffer [best_tap [tree_nets $net] $iterm $goal [seen_offset $buffer $iterm]]
        }
    }
}

# Two rounds, the second after legalization, which moves the tap buffers off their drivers.
proc retap_srams {} {
    dict for {iterm entry} $::sram_buffers {
        lassign $entry buffer net
        set goal [expr {[launch_mean $iterm [tree_clock $net]] - $::sram_lead}]
        if {abs([iterm_arrival $iterm] - $goal) > 5.0} {
            move_tap $buffer [best_tap [tree_nets $net] $iterm $goal [seen_offset $buffer $iterm]]
        }
    }
}

foreach round {1 2} {
    retap_vaults
    update_arrivals
    retap_srams
    detailed_placement
    update_arrivals
}
retap_vaults
update_arrivals

# A tap brings a vault pin within about 10 ps of its aim, and the size and flavour of its hang buffer then trim it.
proc hang_masters {} {
    set masters {}
    foreach size {BUFx12f BUFx8 BUFx6f BUFx4 BUFx3} {
        foreach flavour {L R SL} { lappend masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour] }
    }
    return $masters
}

proc trim_vault_buffers {} {
    set registers [lmap pin [all_registers -clock_pins -clock CLK_V] { sta::sta_to_db_pin $pin }]
    set registers [lmap iterm $registers { if {![dict exists $::register_arrival $iterm]} continue; set iterm }]
    set mean [mean_arrival $registers]
    set masters [hang_masters]
    set errors {}
    dict for {index buffer} $::vault_buffers {
        set iterm [lindex [dict get $::vault_pins $index] 0]
        set best {}
        foreach master $masters {
            $buffer swapMaster $master
            worst_slack -max
            worst_slack -min
            set error [expr {[iterm_arrival $iterm] + $::vault_port_latency + $::vault_pin_lead - $mean}]
            if {$best eq "" || abs($error) < abs([lindex $best 1])} { set best [list $master $error] }
        }
        $buffer swapMaster [lindex $best 0]
        lappend errors [format %.1f [lindex $best 1]]
    }
    puts [format "clock: vault port registers against the mean of %.1f ps less %.1f ps: %s ps" $mean $::vault_pin_lead $errors]
}
trim_vault_buffers

# SRAM clock pins, by the size of their hang buffers as the vault pins
proc trim_sram_buffers {} {
    set masters [hang_masters]
    dict for {iterm entry} $::sram_buffers {
        lassign $entry buffer net
        set launch [launch_mean $iterm [tree_clock $net]]
        set best {}
        foreach master $masters {
            $buffer swapMaster $master
            worst_slack -max
            worst_slack -min
            set error [expr {$launch - [iterm_arrival $iterm] - $::sram_lead}]
            if {$best eq "" || abs($error) < abs([lindex $best 1])} { set best [list $master $error] }
        }
        $buffer swapMaster [lindex $best 0]
    }
}
trim_sram_buffers
detailed_placement
update_arrivals
set leads [lmap {iterm entry} $sram_buffers {
    expr {[launch_mean $iterm [tree_clock [lindex $entry 1]]] - [iterm_arrival $iterm]}
}]
puts [format "clock: SRAM clock pins %.1f to %.1f ps ahead of their launching registers" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
dict for {iterm entry} $sram_buffers {
    set clock [tree_clock [lindex $entry 1]]
    set launch [launch_mean $iterm $clock]
    set lead [expr {$launch - [iterm_arrival $iterm]}]
    if {$lead >= 30.0 && $lead <= 50.0} continue
    puts [format "clock: %s/%s on %s at %.1f ps, %.1f ps ahead of its launching registers at %.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $clock [iterm_arrival $iterm] $lead $launch]
}
