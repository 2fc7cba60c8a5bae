# verdict lines and inputs of the physical reports
set report_failures 0

proc verdict {ok item figure limit} {
    puts "report: [expr {$ok ? "PASS" : "FAIL"}] $item $figure ($limit)"
    if {!$ok} { incr ::report_failures }
}

proc broken {item reason} {
    puts "report: FAIL $item $reason"
    incr ::report_failures
}

proc figure {item text} {
    puts "report: figure $item $text"
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

proc input_file {path} {
    if {![file isfile $path] || ![file readable $path]} { error "$path is missing" }
    if {[file size $path] == 0} { error "$path is empty" }
    return $path
}

proc report_level {} {
    set level [setting REPORT_LEVEL]
    if {$level ni {vault quadrant}} { error "REPORT_LEVEL is $level, not vault or quadrant" }
    return $level
}

proc format_ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# A Tcl error anywhere in the body, an unreadable input among them, counts as one failure of the report.
proc run_report {name body} {
    if {[catch {uplevel #0 $body} message]} {
        broken $name "stopped: [lindex [split $message \n] 0]"
    }
    puts "report: [expr {$::report_failures ? "FAIL" : "PASS"}] $name, $::report_failures failed"
    exit [expr {$::report_failures ? 1 : 0}]
}

# database of a level
# Physical-only cells (taps, fillers, decaps, antenna diodes) and hardened blocks or SRAMs are no cells of the level.
set level_tops {vault mvc_vault quadrant mvc_quadrant}

proc read_level_db {level} {
    read_db [input_file [setting REPORT_DB]]
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "[setting REPORT_DB] holds no design" }
    set top [dict get $::level_tops $level]
    if {[$block getName] ne $top} { error "[setting REPORT_DB] holds [$block getName], not $top" }
    return $block
}

proc is_level_cell {master} {
    if {[$master isBlock]} { return 0 }
    return [expr {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc master_area_um2 {master} {
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
}
