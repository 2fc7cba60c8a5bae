# bad input for the utilization report: the vault with the top fifth of its rows and core removed, a core sized
# for too few cells
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
set removed [expr {[llength $rows] / 5}]
foreach entry [lrange $rows 0 [expr {$removed - 1}]] {
    odb::dbRow_destroy [lindex $entry 1]
}
set top_row [lindex $rows $removed 1]
set core [$block getCoreArea]
$core set_yhi [expr {[lindex [$top_row getOrigin] 1] + [[$top_row getSite] getHeight]}]
$block setCoreArea $core
puts "removed $removed of [llength $rows] rows"
write_db $::env(BAD_DB)
