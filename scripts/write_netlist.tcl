# Netlist of a database for simulation

read_db $::env(DATABASE)

# Apply a test's edit to the database, if one is given
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

write_verilog $::env(NETLIST)
puts "write_netlist: $::env(NETLIST) from $::env(DATABASE)"
