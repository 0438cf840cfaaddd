# ==============================================================================
# port_slack.tcl          Worst slack at every port of one session
# ==============================================================================

source [file dirname [info script]]/../flow/budgets.tcl

set corner $::env(PORT_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Either the routed block, or the timing model in a one-instance wrapper. The
# wrapper also reads the SRAM's Liberty, so that the SRAM derate of the
# budgets finds its cell.
if {[info exists ::env(PORT_MODEL)]} {
  define_corners $corner
  read_liberty -corner $corner $::env(PORT_MODEL)
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
  read_verilog $::env(PORT_WRAPPER)
  link_design [file rootname [file tail $::env(PORT_WRAPPER)]]
} else {
  read_handoff_block $corner $::env(PORT_NETLIST) $::env(PORT_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning while the constraints are read is counted, since an unmatched
# name is only a warning.
set ::clock_tree_built 1
set sdc $::env(PORT_SDC)
if {[info exists ::env(PORT_UNDRIVEN)]} {
  set sdc [sdc_without_drivers $sdc [file dirname $::env(PORT_TABLE)]]
}
puts "port-slack: reading $::env(PORT_SDC)"
read_sdc $sdc
if {$sdc ne $::env(PORT_SDC)} {
  file delete $sdc
}
propagate_clocks
puts "port-slack: read"

# Budgets as plain numbers, for a model's wrapper
if {[info exists ::env(PORT_PLAIN)]} {
  write_plain_sdc $::env(PORT_PLAIN) "flat timing of [file tail $::env(PORT_SDC)] at $corner"
}

# ------------------------------------------------------------------------------
# Exceptions on the worst paths
# ------------------------------------------------------------------------------

# Whether each port's worst path ends on a set_max_delay bound (a crossing or
# a reset) rather than on a clock, from one search at each side
proc worst_bounds {side} {
  set found {}
  set ports {}
  foreach object [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $object] 1
  }
  # Each search frees the path ends of the one before, so each is read at once.
  foreach search {inputs outputs} {
    if {$search eq "inputs"} {
      set ends [find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach end $ends {
      set slack [get_property $end slack]
      set bound [expr {[$end is_path_delay] ? "exception" : "clock"}]
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        set port [get_full_name $pin]
        if {[dict exists $ports $port] && (![dict exists $found $port] || $slack < [lindex [dict get $found $port] 0])} {
          dict set found $port [list $slack $bound]
        }
      }
    }
  }
  return $found
}
set setup_bounds [worst_bounds max]
set hold_bounds  [worst_bounds min]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

set table [open $::env(PORT_TABLE).new w]
puts $table "port\tdirection\tsetup_ps\thold_ps\tsetup_bound\thold_bound"
puts $table [format "*\tall\t%.4f\t%.4f\t-\t-" [worst_slack -max] [worst_slack -min]]
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  set object [get_ports $port]
  set bounds {}
  foreach found [list $setup_bounds $hold_bounds] {
    lappend bounds [expr {[dict exists $found $port] ? [lindex [dict get $found $port] 1] : "-"}]
  }
  set direction [expr {[dict exists $clock_ports $port] ? "clock" : [get_property $object direction]}]
  puts $table [format "%s\t%s\t%s\t%s\t%s\t%s" $port $direction \
                 [get_property $object slack_max] [get_property $object slack_min] {*}$bounds]
}
close $table
file rename -force $::env(PORT_TABLE).new $::env(PORT_TABLE)
