source scripts/report/common.tcl

run_report utilization {
    set level [report_level]
    set block [read_level_db $level]
    set microns [$block getDbUnitsPerMicron]

    # core and the hardened blocks and SRAMs inside it
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($microns * $microns)}]
    if {$core_area <= 0} { error "[setting REPORT_DB] has no core area" }
    set cell_area 0.0
    set macro_area 0.0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
            set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
            if {$width > 0 && $height > 0} {
                set macro_area [expr {$macro_area + double($width) * $height / ($microns * $microns)}]
            }
            incr macros
        } elseif {[is_level_cell $master]} {
            set cell_area [expr {$cell_area + [master_area_um2 $master]}]
        }
    }
    set free_area [expr {$core_area - $macro_area}]
    if {$cell_area <= 0 || $free_area <= 0} { error "no standard cells or no free core in [setting REPORT_DB]" }

    figure utilization/$level [format "core %.1f x %.1f um, %.0f um2, %d macros %.0f um2, free %.0f um2, cells %.1f um2" \
        [expr {double([$core dx]) / $microns}] [expr {double([$core dy]) / $microns}] $core_area $macros $macro_area \
        $free_area $cell_area]
    figure utilization/$level/core [format %.1f%% [expr {100.0 * $cell_area / $core_area}]]
    set used [expr {100.0 * $cell_area / $free_area}]

    # The vault's target is its starting utilization, held to the floorplan target's window around the planned 58%
    # on the floorplan database. The plan gives the quadrant no utilization, so its free area is held to the density
    # at which the flow places it.
    if {$level eq "vault"} {
        source scripts/targets/vault.tcl
        verdict [expr {$used >= $target_utilization_min && $used <= $target_utilization_max}] utilization/vault/free \
            [format %.1f%% $used] "planned 58%, allowed $target_utilization_min to $target_utilization_max%"
    } else {
        set setup [interp create]
        $setup eval source flow/quadrant/setup.tcl
        set density [$setup eval set place_density]
        interp delete $setup
        verdict [expr {$used <= 100.0 * $density}] utilization/quadrant/free [format %.1f%% $used] \
            "limit [format %.0f [expr {100.0 * $density}]]%, the placement density"
    }
}
