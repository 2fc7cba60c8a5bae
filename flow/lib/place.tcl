source flow/lib/load.tcl
source flow/lib/report.tcl

load_stage 3_1_global
estimate_parasitics -placement

# a buffer at every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs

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
