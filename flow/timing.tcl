# ==============================================================================
# timing.tcl          Two-corner timing, clock queries and reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup closes at SS. Hold is repaired at SS and FF together, since the SRAM's
# 50 ps input hold and the port inputs bind at FF.
set corners {SS FF}

proc read_timing_stage {name} {
  define_corners {*}$::corners
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner SS $lib
    read_liberty -corner FF [string map {_SS_ _FF_} $lib]
  }
  read_db $::block_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
}

# ------------------------------------------------------------------------------
# Clock queries
# ------------------------------------------------------------------------------

# Center of an instance or pin in um
proc location {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Rising clock arrival at a pin, midway between early and late, as the port
# budgets of the SDC read it
proc arrival {pin {corner SS}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrives at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Buffers of the ungated part of a clock, from the port down
proc clock_buffers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        lappend found $inst
        lappend next [output_net $inst]
      }
    }
    set nets $next
  }
  return $found
}

proc sram_clock_pins {} {
  return [lmap entry [find_srams] {expr {"[[lindex $entry 2] getName]/clk"}}]
}

# Arrivals at the register clock pins of a clock, SRAMs left out
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ne $::sram_master} {
      lappend times [arrival $pin $corner]
    }
  }
  return [lsort -real $times]
}

proc clock_mean {clock corner} {
  set times [register_arrivals $clock $corner]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Insertion and skew over the registers of a clock and the other sinks given,
# at each corner; returns the register mean at SS
proc report_insertion {clock title {sinks {}}} {
  foreach corner $::corners {
    set registers [register_arrivals $clock $corner]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set line [format "Clock %s, %s, %s: %d registers %.1f to %.1f ps, mean %.1f" $clock $title $corner \
                [llength $registers] [lindex $registers 0] [lindex $registers end] $mean]
    set all $registers
    if {$sinks ne {}} {
      set others [lsort -real [lmap pin $sinks {arrival $pin $corner}]]
      append line [format ", %d other sinks %+.1f to %+.1f ps from the mean" [llength $others] \
                     [expr {[lindex $others 0] - $mean}] [expr {[lindex $others end] - $mean}]]
      set all [lsort -real [concat $registers $others]]
    }
    puts [format "%s; insertion %.1f ps, skew %.1f ps" $line [lindex $all end] \
            [expr {[lindex $all end] - [lindex $all 0]}]]
    dict set means $corner $mean
  }
  return [dict get $means SS]
}

proc report_timing_summary {title} {
  foreach corner $::corners {
    puts [format "Timing, %s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $title $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
