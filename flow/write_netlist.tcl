read_db $::env(STAGE_ODB)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(STAGE_NETLIST)
