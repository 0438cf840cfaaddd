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

# A power table of the instances (IR_POWER, as sign-off writes it for the
# workload) replaces the budgets, and IR_SCALE multiplies every power.
set power_table [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : ""}]
set scale       [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.0}]
set ir_dir      [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$block_dir/ir"}]
set source_dir  [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : $block_dir}]
set ir_limit_pct [expr {$scale * $ir_limit_pct}]

set srams 0
if {$power_table ne ""} {
  # Every instance takes its total from the table. An SRAM takes its own
  # Liberty power from the table plus sram_power_mw, as sign-off adds it. The
  # table names instances without the escapes of the database.
  if {![file readable $power_table]} {
    error "cannot read the power table $power_table"
  }
  set source [open $power_table]
  if {[gets $source] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$power_table is no power table of instances"
  }
  while {[gets $source line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set instance_power $name $total
  }
  close $source

  set sram_table_mw 0.0
  set logic_power_mw 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $instance_power $name]} {
      error "$power_table has no instance $name"
    }
    set power [expr {1e3 * [dict get $instance_power $name]}]
    if {[[$inst getMaster] getName] eq $sram_master} {
      set sram_table_mw [expr {$sram_table_mw + $power}]
      set power [expr {$power + $sram_power_mw}]
      incr srams
    } else {
      set logic_power_mw [expr {$logic_power_mw + $power}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power * 1e-3}]
  }
  set sram_mw [expr {$sram_table_mw + $srams * $sram_power_mw}]
  set load_text [format "%d SRAMs at %.2f mW from the table plus %.1f mW each, logic %.1f mW from %s" \
                   $srams [expr {$sram_table_mw / $srams}] $sram_power_mw $logic_power_mw \
                   [file tail $power_table]]
} else {
  # Each SRAM draws its full power. The logic budget is shared by area over
  # the placed cells. Before placement it is shared over the taps, which stand
  # evenly over every row, each weighted by the length of row it stands for:
  # half way to each neighbor, but no further than the spacing of taps along a
  # row.
  set logic_area 0.0
  set logic_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $sram_power_mw * 1e-3}]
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
    set_pdnsim_inst_power -inst $name \
      -power [expr {$scale * $logic_power_mw * 1e-3 * $share / $logic_area}]
  }
  set sram_mw [expr {$srams * $sram_power_mw}]
  set load_text [format "%d SRAMs at %.1f mW, logic %.1f mW over the %s" \
                   $srams $sram_power_mw $logic_power_mw $load_model]
}
set total_mw [expr {$sram_mw + $logic_power_mw}]

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $ir_dir
set report [open $ir_dir/$stage.rpt w]
puts $report "# $stage.rpt, written by flow/ir.tcl"
puts $report [format "load        %.1f mW (%s)" $total_mw $load_text]
if {$scale != 1.0} {
  puts $report [format "scale       %.2f, %.1f mW analyzed" $scale [expr {$scale * $total_mw}]]
}
puts $report [format "supply      %.3f V" $supply_volts]
foreach net {VDD VSS} {
  set file [open $source_dir/bumps_$net.vsrc]
  set points($net) [llength [split [string trim [read $file]] \n]]
  close $file
}
puts $report [format "sources     %d VDD and %d VSS feed points in %s" $points(VDD) $points(VSS) $source_dir]

set worst 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $source_dir/bumps_$net.vsrc \
    -voltage_file $ir_dir/$net.voltage.csv -error_file $ir_dir/$net.error.rpt

  # Worst node from the voltage file
  set csv [open $ir_dir/$net.voltage.csv]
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
  if {$scale == 1.0} {
    puts $report [format "%-4s        %.2f mV, %.2f%% (%.2f%% at 1.25 times the load), worst at (%.1f, %.1f) um, %s/%s" \
                    $net $drop_mv $percent [expr {1.25 * $percent}] $x $y $inst $pin]
  } else {
    puts $report [format "%-4s        %.2f mV, %.2f%%, worst at (%.1f, %.1f) um, %s/%s" \
                    $net $drop_mv $percent $x $y $inst $pin]
  }
}
puts $report [format "limit       %.1f%% per rail" $ir_limit_pct]
puts $report [format "result      %s" [expr {$worst <= $ir_limit_pct ? "met" : "missed"}]]
close $report

set report [open $ir_dir/$stage.rpt]
puts [read $report]
close $report
if {$worst > $ir_limit_pct} {
  error [format "static IR drop %.2f%% is over the limit of %.1f%%" $worst $ir_limit_pct]
}
