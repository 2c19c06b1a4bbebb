# Netlist of a layout database for the shift simulation
read_db $::env(DATABASE)

# A net may share its name with an instance, which the database allows and Verilog does not
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
  }
}

write_verilog $::env(NETLIST)
