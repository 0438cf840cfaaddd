# ==============================================================================
# final.tcl          Fill cells, final database and DEF
# ==============================================================================

source [file dirname [info script]]/tables.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stages.tcl

set ::clock_tree_built 1
read_tree_stage 6_eco
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $block_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Signal slew on extracted wires
# ------------------------------------------------------------------------------

# The ECO's hold repair sizes its buffers on global-route estimates. A hold
# buffer in the band that drives the write data of both SRAMs of a bank then
# broke the Liberty slew limit of 320 ps on extracted wires by up to 22 ps,
# where the repair had seen under 272 ps. Each buffer or inverter whose
# output lies over slew_share of that limit here is made larger, one size at
# a time in its own flavour, until it is under. The nets of every cell that
# changed or moved are then routed again.
set slew_share 0.95
set slew_limit [expr {$slew_share * 320.0}]
set drive_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# Output pins of signal nets over the limit, as instance and pin names
proc slow_outputs {limit} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew ne {} && $slew > $limit} {
        lappend found [list [$inst getName] $pin $slew]
      }
    }
  }
  return $found
}

# Each instance's master, place and orientation
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

extract_routed
set slew_resizes {}
foreach entry [slow_outputs $slew_limit] {
  lassign $entry name pin slew
  set original [[[$block findInst $name] getMaster] getName]
  if {![regexp {^(BUF|INV)(x\w+)_ASAP7_75t_(\w+)$} $original -> kind size flavour]} {
    puts [format "Final: %s (%s) at %.1f ps, not a buffer or inverter, stays" $pin $original $slew]
    continue
  }
  set ladder [dict get $drive_sizes $kind]
  set step [lsearch $ladder $kind$size]
  set cell $original
  while {$step >= 0 && $step + 1 < [llength $ladder]
         && [get_property [get_pins $pin] slew_max] > $slew_limit} {
    incr step
    set cell [lindex $ladder $step]_ASAP7_75t_$flavour
    replace_cell $name $cell
  }
  puts [format "Final: %s at %.1f ps, %s made %s, %.1f ps" $pin $slew $original $cell \
          [get_property [get_pins $pin] slew_max]]
  replace_cell $name $original
  if {$cell ne $original} {
    lappend slew_resizes $name $cell
  }
}
if {$slew_resizes ne {}} {
  set before [cell_places]
  global_route -start_incremental
  foreach {name cell} $slew_resizes {
    replace_cell $name $cell
  }
  detailed_placement
  check_placement
  set nets {}
  dict for {name place} [cell_places] {
    if {[dict get $before $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_final.rpt
  set drc_report $report_dir/final_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  puts "Router violations: [drc_count $drc_report]"
  extract_routed
  puts "Final: [dict size $nets] nets rerouted after the slew repair"
}
puts "Final: [expr {[llength $slew_resizes] / 2}] drivers made larger for slew over $slew_limit ps,\
      [llength [slow_outputs $slew_limit]] outputs over it after"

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
