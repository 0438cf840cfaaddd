# ==============================================================================
# export.tcl          Verilog netlist of a stage database
# ==============================================================================

# Databases of the router are read by the router alone, so the netlist that
# the equivalence check compares is written here.
read_db $::env(STAGE_DB)
write_verilog $::env(VERILOG_OUT)
