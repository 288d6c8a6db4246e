read_db $::env(SCAN_ODB)
read_liberty $::env(PLATFORM_LIB)
write_verilog $::env(SCAN_NETLIST)
