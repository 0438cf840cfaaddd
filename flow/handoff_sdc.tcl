# ==============================================================================
# handoff_sdc.tcl          Plain SDC of one mode at one corner
# ==============================================================================

source [file dirname [info script]]/budgets.tcl

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
read_handoff_block $corner $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
propagate_clocks
puts [format "Timing, hand-off %s, %s: setup %.1f ps, hold %.1f ps" $mode $corner \
        [worst_slack -max] [worst_slack -min]]

set resolved [write_plain_sdc $::env(HANDOFF_SDC) \
                "$mode mode at $corner, port delays from [file tail $::env(SDC_FILE)]"]
puts "Port delays resolved from reference pins: $resolved"
