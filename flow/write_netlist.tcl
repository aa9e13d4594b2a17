# NETLIST OF A SAVED STEP
read_db $::env(BLFF_DB)
write_verilog $::env(BLFF_NETLIST)
