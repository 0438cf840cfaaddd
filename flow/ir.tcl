# ==============================================================================
# ir.tcl          Static IR drop from the bump feed points
# ==============================================================================

source [file dirname [info script]]/tables.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "2_pdn"}]
read_stage $stage
set_thread_count $threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Resistance
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance. 0.4 ohm a square at the 40 nm
# minimum width is the rule deck's figure for both, and the one sign-off uses.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

# ------------------------------------------------------------------------------
# Load
# ------------------------------------------------------------------------------

# A study of the grid's margin may load the logic with another power.
if {[info exists ::env(IR_LOGIC_MW)] && $::env(IR_LOGIC_MW) ne ""} {
  set logic_power_mw $::env(IR_LOGIC_MW)
}

# Each SRAM draws its full power. The logic budget is shared by area over the
# placed cells. Before placement it is shared over the taps, which stand evenly
# over every row, each weighted by the length of row it stands for: half way to
# each neighbor, but no further than the spacing of taps along a row.
set logic_area 0.0
set logic_cells {}
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw * 1e-3}]
    incr srams
  } elseif {[$master getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y [list $x [$inst getName]]
  } elseif {[$inst isPlaced]} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend logic_cells [list [$inst getName] $area]
    set logic_area [expr {$logic_area + $area}]
  }
}
set load_model "placed cells"
if {$logic_cells eq {}} {
  set load_model "taps"
  set reach [expr {2 * $tap_distance * $dbu}]
  dict for {y row} $taps_by_row {
    set row [lsort -integer -index 0 $row]
    for {set i 0} {$i < [llength $row]} {incr i} {
      set x [lindex $row $i 0]
      set left  [expr {$i > 0 ? min($x - [lindex $row $i-1 0], $reach) : 0}]
      set right [expr {$i < [llength $row] - 1 ? min([lindex $row $i+1 0] - $x, $reach) : 0}]
      set length [expr {($left + $right) / 2.0 / $dbu}]
      lappend logic_cells [list [lindex $row $i 1] $length]
      set logic_area [expr {$logic_area + $length}]
    }
  }
} else {
  dict for {y row} $taps_by_row {
    foreach tap $row {
      set_pdnsim_inst_power -inst [lindex $tap 1] -power 0.0
    }
  }
}
foreach cell $logic_cells {
  lassign $cell name share
  set_pdnsim_inst_power -inst $name -power [expr {$logic_power_mw * 1e-3 * $share / $logic_area}]
}
set total_mw [expr {$srams * $sram_power_mw + $logic_power_mw}]

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $block_dir/ir
set report [open $block_dir/ir/$stage.rpt w]
puts $report "# $stage.rpt, written by flow/ir.tcl"
puts $report [format "load        %.1f mW (%d SRAMs at %.1f mW, logic %.1f mW over the %s)" \
                $total_mw $srams $sram_power_mw $logic_power_mw $load_model]
puts $report [format "supply      %.3f V" $supply_volts]
puts $report "sources     bumps_VDD.vsrc, bumps_VSS.vsrc"

set worst 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $block_dir/bumps_$net.vsrc \
    -voltage_file $block_dir/ir/$net.voltage.csv -error_file $block_dir/ir/$net.error.rpt

  # Worst node from the voltage file
  set csv [open $block_dir/ir/$net.voltage.csv]
  gets $csv
  set drop_mv -1.0
  set where {}
  set nodes 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - ($net eq "VDD" ? $supply_volts : 0.0)) * 1e3}]
    if {$drop > $drop_mv} {
      set drop_mv $drop
      set where [lrange $fields 0 4]
    }
    incr nodes
  }
  close $csv
  if {$nodes == 0} {
    error "no voltages for $net"
  }
  set percent [expr {100.0 * $drop_mv / ($supply_volts * 1e3)}]
  set worst [expr {max($worst, $percent)}]
  lassign $where inst pin layer x y
  puts $report [format "%-4s        %.2f mV, %.2f%% (%.2f%% at 1.25 times the load), worst at (%.1f, %.1f) um, %s/%s" \
                  $net $drop_mv $percent [expr {1.25 * $percent}] $x $y $inst $pin]
}
puts $report [format "limit       %.1f%% per rail" $ir_limit_pct]
puts $report [format "result      %s" [expr {$worst <= $ir_limit_pct ? "met" : "missed"}]]
close $report

set report [open $block_dir/ir/$stage.rpt]
puts [read $report]
close $report
if {$worst > $ir_limit_pct} {
  error [format "static IR drop %.2f%% is over the limit of %.1f%%" $worst $ir_limit_pct]
}
