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

# ------------------------------------------------------------------------------
# Clock branch layers
# ------------------------------------------------------------------------------

# The tree stage prices clock wires as M5. Branch nets, which feed only other
# clock buffers and gates, are kept on M5 to M7 so that their routes match
# that price. Leaf nets keep the clock layers, since their registers' pins
# need M4.
set branch_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_nets} {
    continue
  }
  set loads 0
  set branch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      set branch 0
      break
    }
  }
  if {$branch && $loads > 0} {
    lappend branch_nets [$net getName]
  }
}
if {$branch_nets eq {}} {
  error "no clock branch net found"
}
set_net_routing -layers M5-M7 [get_nets $branch_nets]
puts "Clock branches on M5 to M7: [llength $branch_nets] nets"

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Left alone, the repair sizes all cells together when global routes miss,
# on paths that meet as well. On a 16 ps miss that took 8,104 cells up and
# 0.45% of the core's area, which put the final layout over the utilization
# band. It changes the cells of failing paths alone, which met the same
# margin with 292 cells up.
set ::route_repair_options {-few_cells}
