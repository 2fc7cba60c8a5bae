source flow/lib/load.tcl

# Boxes of a stage's database for flow/lib/image.py, one a line in um: kind, group, x0, y0, x1, y1. Cells are
# grouped by their top-level unit, the first part of a hierarchical name, and the rest go to "-". Fill is left out.
set stage [expr {[info exists ::env(FLOW_IMAGE_STAGE)] ? $::env(FLOW_IMAGE_STAGE) : "3_place"}]
read_platform
read_db [file join $out_dir $stage.odb]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc box_line {kind group box} {
    format "%s %s %.3f %.3f %.3f %.3f" $kind $group \
        [expr {double([$box xMin]) / $::microns}] [expr {double([$box yMin]) / $::microns}] \
        [expr {double([$box xMax]) / $::microns}] [expr {double([$box yMax]) / $::microns}]
}

set handle [open [file join $out_dir $stage.boxes] w]
puts $handle [box_line die - [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind [expr {[$master getName] in $macros ? "macro" : "block"}]
        puts $handle [box_line $kind [$master getName] [$inst getBBox]]
    } elseif {[string match FILLER* [$master getName]]} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        puts $handle [box_line tap - [$inst getBBox]]
    } else {
        set parts [split [$inst getName] ./]
        puts $handle [box_line cell [expr {[llength $parts] > 1 ? [lindex $parts 0] : "-"}] [$inst getBBox]]
    }
}
foreach blockage [$block getBlockages] {
    puts $handle [box_line [expr {[$blockage isSoft] ? "soft" : "blockage"}] - [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $handle [box_line pin - $box]
        }
    }
}
close $handle
