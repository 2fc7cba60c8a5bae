source flow/lib/load.tcl
source flow/lib/report.tcl

load_stage 3_1_global
estimate_parasitics -placement

# port buffers for the scan ports
# The placer's netlist has a buffer at every switching port but the scan ports, which the stitching connects after
# it. buffer_ports leaves a buffered input alone but would buffer every output again, so the scan outputs get theirs
# by hand, at their pins.
buffer_ports -inputs
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_[vt_suffix $flop_vt]]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_name [[$driver getInst] getName]
    if {[regexp {^output[0-9]+$} $driver_name] || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set name output_[regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set stub [odb::dbNet_create $block ${name}_net]
    $bterm connect $stub
    [$buffer findITerm Y] connect $stub
    [$buffer findITerm A] connect $net
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# electrical repair and legalization
repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# setup repair
# Slew repair strings the scan enable's 5,000 loads into a chain of buffers, which only a timing repair turns into
# a tree.
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement
optimize_mirroring
estimate_parasitics -placement

report_stage place
write_stage 3_place
