read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

# Tap cells have no function, and equivalence checking reads the netlist.
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(VERILOG_FILE)
