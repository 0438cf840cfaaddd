# ==============================================================================
# handoff_model.tcl          Timing model of one mode at one corner
# ==============================================================================

source [file dirname [info script]]/budgets.tcl

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set model  $::env(HANDOFF_MODEL)

# This corner's libraries alone are loaded. With both corners in one session
# the fast model takes the slow clock-to-output delays.
read_handoff_block $corner $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)

# The hook sets the timer to read every arc as sign-off does, so that the
# model's arcs are those of the flat timing (tools/hooks/model.tcl).
source_hook model

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The driving cells of the ports are left out, since the model counts the
# clock port's driver into every arc and the top adds its own.
set ::clock_tree_built 1
set sdc [sdc_without_drivers $::env(SDC_FILE) [file dirname $model]]
read_sdc $sdc
file delete $sdc
propagate_clocks

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

puts [format "Timing, hand-off model %s, %s: setup %.1f ps, hold %.1f ps" $mode $corner \
        [worst_slack -max] [worst_slack -min]]
write_timing_model -scene $corner -library_name [file rootname [file tail $model]] $model
