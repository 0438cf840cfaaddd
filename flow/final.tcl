# ==============================================================================
# final.tcl          Fill cells, final database and DEF
# ==============================================================================

source [file dirname [info script]]/tables.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stages.tcl

set ::clock_tree_built 1
read_tree_stage 6_eco

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers of each threshold flavour, which the placer matches to the
# cells beside each gap. Decap cells are left out, since placed after routing
# they can break spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_stage 6_final

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_routed
report_slack "final, extracted"
report_insertion clk "final, extracted" [sram_clock_pins]
report_insertion axi_aclk "final, extracted"
report_cell_count "final"
report_design_area
