read_db $::env(FINAL_DB)
write_verilog $::env(FINAL_NETLIST)
