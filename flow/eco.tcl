# ==============================================================================
# eco.tcl          Timing repair on the extracted routed design
# ==============================================================================

source [file dirname [info script]]/tables.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stages.tcl

set ::clock_tree_built 1
read_tree_stage 5_route
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $block_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Times in ps
set setup_margin       22
set hold_margin        9

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_routed
report_slack "routed, extracted"

set setup_miss [expr {[worst_of_scenes -max] < $setup_margin}]
set hold_miss  [expr {[worst_of_scenes -min] < $hold_margin}]

# ------------------------------------------------------------------------------
# Clock-net slew on extracted wires
# ------------------------------------------------------------------------------

# The tree stage sizes the clock nets on placement estimates, which leave some
# nets 5 to 20 ps over the 60 ps target once routed. Each buffer or clock
# gate that drives a clock-path pin over the goal here is made one size larger
# in its own threshold flavour, within the sizes below. A driver at the top of
# its sizes, or of a cell outside them, stays as it is.
set clock_slew_goal 58
set clock_sizes {
  BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
  ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC
}

proc slow_clock_drivers {goal} {
  set drivers {}
  set nets [lmap port {clk axi_aclk} {[$::block findBTerm $port] getNet}]
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      set worst 0.0
      set driver {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
          set driver $inst
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          lappend next [output_net $inst]
        }
      }
      if {$worst > $goal && $driver ne {}} {
        lappend drivers $driver
      }
    }
    set nets $next
  }
  return $drivers
}

set resizes {}
foreach inst [slow_clock_drivers $clock_slew_goal] {
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set step [lsearch $clock_sizes $size]
  if {$step < 0 || [lindex $clock_sizes [expr {$step + 1}]] in {{} ICGx5}} {
    continue
  }
  lappend resizes [$inst getName] [lindex $clock_sizes [expr {$step + 1}]]_ASAP7_75t_$flavour
}

# A leaf buffer whose latest register comes more than leaf_lateness after the
# register mean on extracted wires takes, among the buffer sizes from its own
# up in its own flavour, the one that brings the latest register below its
# branch net earliest. A larger leaf loads the branch net that drives its
# siblings, and a BUFx8 is slower than a BUFx6f behind a slow edge, so a
# change that does not bring that register at least 0.5 ps earlier, or that
# takes a clock pin over the slew goal, is not made. Each change stays in
# place while the later leaves are judged, and all are undone here to be made
# in the repair below.
set leaf_lateness 22
set leaf_gain     0.5
set register_mean [clock_mean clk SS]

# Latest register clock arrival at or below a clock net, through its buffers
# and gates, SRAMs left out
proc branch_latest {net} {
  set latest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set time [branch_latest [output_net $inst]]
    } elseif {[$master isSequential] && [$master getName] ne $::sram_master} {
      set time [arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    } else {
      continue
    }
    if {$time ne {} && ($latest eq {} || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

# Worst slew at the input pins of the nets given
proc worst_pin_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
      }
    }
  }
  return $worst
}

set late_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set latest {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal] && [$master isSequential] && [$master getName] ne $sram_master} {
      set time [arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$latest eq {} || $time > $latest} {
        set latest $time
      }
    }
  }
  if {$driver ne {} && $latest ne {} && $latest - $register_mean > $leaf_lateness
      && [$driver getName] ni $resizes
      && [regexp {^BUFx\w+_ASAP7_75t_\w+$} [[$driver getMaster] getName]]} {
    lappend late_leaves [list $latest $driver]
  }
}

# The latest leaves are judged first.
set leaf_changes {}
foreach entry [lsort -real -decreasing -index 0 $late_leaves] {
  set driver [lindex $entry 1]
  set name [$driver getName]
  set original [[$driver getMaster] getName]
  regexp {^(\w+?)_ASAP7_75t_(\w+)$} $original -> size flavour
  set step [lsearch $clock_sizes $size]
  if {$step < 0} {
    continue
  }
  set branch {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set branch [$iterm getNet]
    }
  }
  if {$branch eq {}} {
    continue
  }
  set nets [list $branch [output_net $driver]]
  set held [$driver isDoNotTouch]
  if {$held} {
    unset_dont_touch $name
  }
  set best $original
  set best_latest [branch_latest $branch]
  set slew_bound [expr {max($clock_slew_goal, [worst_pin_slew $nets])}]
  foreach bigger [lrange $clock_sizes [expr {$step + 1}] end] {
    if {![string match BUF* $bigger]} {
      break
    }
    set cell ${bigger}_ASAP7_75t_$flavour
    replace_cell $name $cell
    set latest [branch_latest $branch]
    if {$latest < $best_latest - $leaf_gain && [worst_pin_slew $nets] <= $slew_bound} {
      set best $cell
      set best_latest $latest
    }
  }
  replace_cell $name $best
  if {$held} {
    set_dont_touch $name
  }
  if {$best ne $original} {
    lappend leaf_changes $name $original $best
  }
}
foreach {name original best} $leaf_changes {
  lappend resizes $name $best
}
# Undone from the last change to the first
for {set i [expr {[llength $leaf_changes] - 3}]} {$i >= 0} {incr i -3} {
  set name [lindex $leaf_changes $i]
  set held [[$block findInst $name] isDoNotTouch]
  if {$held} {
    unset_dont_touch $name
  }
  replace_cell $name [lindex $leaf_changes [expr {$i + 1}]]
  if {$held} {
    set_dont_touch $name
  }
}
puts "ECO: [llength $late_leaves] leaf buffers more than $leaf_lateness ps after the register mean,\
      [expr {[llength $leaf_changes] / 3}] made larger"

# The tree stage sets each SRAM clock pin sram_lead before the register mean
# on placement estimates, and routing moves the pins by up to 7 ps. Each SRAM
# gate more than sram_tolerance off its target on extracted wires takes the
# cell, among the tree stage's gate cells, that comes nearest while the slew
# at the pin stays within the goal.
set sram_lead      20
set sram_tolerance 3
set sram_gate_cells {}
foreach size {ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
  foreach vt {SL L R} {
    lappend sram_gate_cells ${size}_ASAP7_75t_$vt
  }
}
set sram_target [expr {$register_mean - $sram_lead}]
set sram_trims 0
foreach entry [find_srams] {
  set sram [lindex $entry 2]
  set pin "[$sram getName]/clk"
  foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set name [$gate getName]
  set original [[$gate getMaster] getName]
  set best $original
  set best_miss [expr {abs([arrival $pin] - $sram_target)}]
  if {$best_miss <= $sram_tolerance} {
    continue
  }
  unset_dont_touch $name
  foreach cell $sram_gate_cells {
    replace_cell $name $cell
    set miss [expr {abs([arrival $pin] - $sram_target)}]
    if {$miss < $best_miss && [get_property [get_pins $pin] slew_max] <= $clock_slew_goal} {
      set best $cell
      set best_miss $miss
    }
  }
  replace_cell $name $original
  set_dont_touch $name
  if {$best ne $original} {
    lappend resizes $name $best
    incr sram_trims
  }
}
puts "ECO: $sram_trims SRAM clock gates resized toward $sram_lead ps before the register mean"
set clock_miss [expr {$resizes ne {}}]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every signal net as its pins and their places, to find the nets that the
# repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

if {$setup_miss || $hold_miss || $clock_miss} {
  set before [net_shapes]
  global_route -start_incremental
  foreach {name cell} $resizes {
    unset_dont_touch $name
    replace_cell $name $cell
    set_dont_touch $name
  }
  puts "ECO: [expr {[llength $resizes] / 2}] clock drivers made larger for clock-path slew over $clock_slew_goal ps"

  # The port budgets are set from the register mean when the constraints are
  # read, and the clock changes above move that mean, so the constraints are
  # read again before the repairs time the port paths.
  read_constraints
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement

  # The wires of each net whose pins changed or moved are taken up, so that
  # the router lays them anew along the new guides.
  set touched 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "ECO: $touched nets rerouted"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

  set drc_report $report_dir/eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  puts "Router violations: [drc_count $drc_report]"
} else {
  puts "ECO: setup and hold met on extracted wires, the routed design is kept"
}

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# The repairs leave many cells in SLVT and LVT on paths with slack to spare,
# and the cell power then exceeds its share of the power goal. Each such cell
# is moved one threshold voltage up, and moved back if a path through it falls
# under recovery_margin at SS; SLVT cells get a second step. The flavours of a
# cell share their LEF geometry, so the routed wires stay as they are. Clock
# cells, spare cells and cells kept from the repairs stay.
set recovery_margin 28

proc slack_through {cell} {
  set worst {}
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne {} && $slack ne "INF" && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# The rerouted clock nets move the register mean again.
read_constraints
extract_routed
set cells_before [lmap inst [$block getInsts] {list [$inst getName] [$inst getLocation] [$inst getOrient]}]
set raised 0
foreach step {1 2} {
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^(\w+)_ASAP7_75t_(SL|L)$} $master -> base flavour]
        || [dict exists $clock_cells $name] || [string match spare_* $name]
        || [$block findInst $name] eq "NULL" || [[$block findInst $name] isDoNotTouch]} {
      continue
    }
    set slack [slack_through $cell]
    if {$slack eq {} || $slack < $recovery_margin + 5} {
      continue
    }
    replace_cell $name ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
    set slack [slack_through $cell]
    if {$slack ne {} && $slack < $recovery_margin} {
      replace_cell $name $master
    } else {
      incr raised
    }
  }
}
set cells_after [lmap inst [$block getInsts] {list [$inst getName] [$inst getLocation] [$inst getOrient]}]
if {$cells_after ne $cells_before} {
  error "threshold recovery moved or added cells"
}
puts "ECO: $raised threshold steps up on cells with slack over $recovery_margin ps at SS"
write_stage 6_eco

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_routed
report_slack "ECO, extracted"
report_insertion clk "ECO, extracted" [sram_clock_pins]
report_insertion axi_aclk "ECO, extracted"
report_cell_count "ECO"
