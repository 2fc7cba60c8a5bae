# netlist of a flow database for simulation, without the physical-only cells
# The database carries its own LEF libraries, so nothing else is read.
read_db $::env(GATESIM_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(GATESIM_NETLIST)
