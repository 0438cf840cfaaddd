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

if {$setup_miss || $hold_miss} {
  set before [net_shapes]
  global_route -start_incremental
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
  write_stage 6_eco
  puts "Router violations: [drc_count $drc_report]"
} else {
  puts "ECO: setup and hold met on extracted wires, the routed design is kept"
  write_stage 6_eco
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_routed
report_slack "ECO, extracted"
report_insertion clk "ECO, extracted" [sram_clock_pins]
report_insertion axi_aclk "ECO, extracted"
report_cell_count "ECO"
