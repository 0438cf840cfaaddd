# ==============================================================================
# route.tcl          Router settings of the routing stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Crosstalk cures
# ------------------------------------------------------------------------------

# The repairs would buffer nets against their neighbours' switching, which no
# limit of the block asks for. At the size of this block that takes thousands
# of buffers and crowds the global routes, so the cures are turned off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# ------------------------------------------------------------------------------
# Clock trunk layers
# ------------------------------------------------------------------------------

# The trunk nets carry the clock_trunk rule from the tree stage. They rise to
# M7 across the SRAM row and run along the band on M6.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
if {$trunk_nets eq {}} {
  error "no net carries the clock_trunk rule"
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
puts "Trunk on M6 and M7: [join $trunk_nets {, }]"
