# Netlist of a layout database

set database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_OUTPUT)

# Read the database
puts "netlist: reading $database"
read_db $database

# Write the netlist without the cells that have no function
file mkdir [file dirname $netlist]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "netlist: wrote $netlist"
